.. ============================================================================
.. port_faults.rst   Run record of the four port faults and their mends
.. ============================================================================

=======================
Run Record: Port Faults
=======================

1  Faults
=========

Four behaviours at the ports broke rules of the L1.5 Instruction Cache
Interface. Each was traced to one cause in the RTL of commit ``e097528``
and mended in commit ``2369a08``. They are listed below.

====================== ===================================== ====================================
Fault                  Cause                                 Mend
====================== ===================================== ====================================
a back-invalidation    ``binv_queue`` tested eligibility in  each entry and the invalidate-all
waiting behind a held  every cycle as (sent - wait_for)      flag keep a reached bit from the
port is never sent     modulo 32 below 16, and the sent      first cycle the comparison holds
(section 3.3, 7.9)     count ran on while the port held an   until they are loaded or requested
                       earlier one, so after 16 more lines   again
                       the entry looked unreached
a second start or      ``ring_node`` cleared                 the write sets the bit ahead of the
injection written in   ``inv_all_wanted`` and each           launch's clear
the next ring cycle    ``inject_wanted`` bit at launch after
is lost (5.2)          setting them by a write, and the
                       launch fell in the cycle after the
                       first write
misses to one set      ``cache_bank``: a miss retried        such a retry takes the owner when
starve some cores      because both ways were reserved did   it is free, as the other retries do
(7.9)                  not take the retry owner, and the
                       arbiter's order moves only on grants
``axi_arvalid`` high   the AR register was reset only        it also clears at every edge that
for two cycles of      through the two-stage reset pipeline  samples ``rst_n`` low
``rst_n`` (4, 6)
====================== ===================================== ====================================

2  Tests
========

Each fault has a bench sequence, run in the twelfth bench run and also
alone by name (L1.5 Instruction Cache Specification, section 10.1). Each
sequence was run on the RTL of commit ``52a9d65`` (before the mends), on
the mended RTL with only its own mend undone, and on the mended RTL. The
results are listed below, with the first failure line of each.

=============== ====================== ======================= =========
Sequence        Before (52a9d65)       Own mend undone         Mended
=============== ====================== ======================= =========
binv_backlog    fail                   fail                    pass
control_pairs   fail                   fail                    pass
set_contention  fail                   fail                    pass
reset_ar        fail                   fail                    pass
=============== ====================== ======================= =========

.. code-block:: text

   core 4, binv behind a held binv, 10 cycles after raising binv_ready: core 4 accepted binv of { 01a0030 }, expected { 01a0030 01a0035 }
   two starts in consecutive ring cycles: core 0 received 1 binv_all, expected 2
   core 3 fetch of line 04f0485 accepted at cycle 286 still unanswered after 2000 cycles
   axi_arvalid high in the cycle after an edge that sampled rst_n low

In each run with one mend undone, the other three sequences passed, so
each sequence fails on its own fault alone. The first ``binv_backlog``
exercised core 4's bank 1 entry and core 6's flag only, and ``signoff
mutants`` then caught 25 of 30: core 4's bank 0 entry and core 7's bank 3
entry, each with its reached bit stuck, survived. The sequence now holds
every entry and flag of every core past the wrap, fails on the
``binv_queue`` of ``52a9d65`` with every core missing its ``binv_all``,
and the mutants check catches 28 of 30. On the mended RTL the longest
wait of ``set_contention`` was 317, 269, 279, 243 and 739 cycles at fixed
L2 latencies of 5, 1, 2, 6 and 60 cycles, against its bound of 2,000.

The reset run's pulses under hits lasted one edge until the interface
named three edges as the least, and they last three edges now.
The two mutants that survive at the default draw (the reset taken off
bank 1's arbiter and off the crossbar's bank 0 output stage) were caught
by the one-edge pulses and are not by the three-edge ones, in a run of
``signoff mutants`` with each.

3  Not Checked
==============

The sequences run one after another in one bench run, so a failure hides
the sequences after it. ``binv_backlog`` holds its entries 16 to 19
counts past their fill numbers, not up to 31, and raises the flag only by
a parity error. ``control_pairs`` repeats one bit per pair, not a start
followed by an injection. ``set_contention`` runs one seed. ``reset_ar``
drops ``rst_n`` while an AR is already held, not one loaded at edge e
itself. The gate-level simulation of the bench has not run on a netlist
of the mended RTL.
