.. ============================================================================
.. model_checking.rst   Run record of the Murphi models
.. ============================================================================

==========================
Run Record: Model Checking
==========================

1  Runs
=======

``make model`` checks nine configurations of the message model and the
pipeline model with rumur 2025.02.02. Each verifier is compiled as C at -O2
with -mcx16, runs on 4 threads and has a limit of 300 s, and a time-out
counts as a failure. The whole target took 12 min 47 s of wall time, outside
CI. Every configuration has 2 cores, and the results are listed below.

================= ============================== ========== ====== ===========
Configuration     Settings                       States     Time   Progress
================= ============================== ========== ====== ===========
messages_refill   1 bank, one-entry              2,850,508  61 s   checked
                  back-invalidation queues, 3
                  lines in one set, 2 miss
                  entries, 1 fetch per core,
                  AXI errors
messages_order    as refill with 2 fetches per   15,552,088 139 s  not checked
                  core, no AXI errors
messages_reset    as refill with ``rst_n`` at    815,463    21 s   weak
                  any time, no AXI errors
messages_clear    as refill with invalidate-all  2,371,448  72 s   checked
messages_parity   2 lines, up to 2 tag upsets,   1,026,530  22 s   checked
                  invalidate-all
pipeline_single   1 core fetching, 3 lines,      29,356     2 s    checked
                  2 entries, 2 fetches queued
pipeline_merge    2 cores, 2 lines               135,225    12 s   checked
pipeline_banks    2 banks, 1 line each           201,059    40 s   checked
pipeline_victim   2 cores, 3 lines, 1 fetch      5,985,517  112 s  not checked
                  queued
================= ============================== ========== ====== ===========

Progress is the check that the idle state stays reachable. In
messages_order and pipeline_victim it did not finish within 5 minutes and is
switched off. In messages_reset it passes only weakly, because a reset leads
every state to idle.

``make model-mutants`` seeds seven known faults, and each
was caught by the property named for it, in 3 min 17 s:

.. code-block:: text

   CAUGHT mutant_binv_wait (inclusion)
   CAUGHT mutant_flag_lost (inclusion)
   CAUGHT mutant_grant_epoch (live request is not the queue head)
   CAUGHT mutant_grant_spacing (slot taken twice|stale tag row|empty queue)
   CAUGHT mutant_hit_presence (inclusion)
   CAUGHT mutant_reserved_way (one way or one miss entry)
   CAUGHT mutant_slave_reset (R burst with no AR open)

2  Counterexample
=================

The first run of pipeline_victim failed:

.. code-block:: text

   FAIL pipeline_victim status 1 after 113 s
   Assertion failed: live request is not the queue head

A core fetches line X, which misses cold, and a second line one edge later.
The second request is granted before the queue has reacted to the miss, so it
carries the old epoch and is dropped at compare. Its grant had advanced the
issue pointer after the rewind, however, so the reissued entry was skipped.
The core then hangs, or takes a later line in place of the second one.

3  Fix
======

A grant carries its request's epoch, and the queue advances its issue pointer
only on a grant of its current epoch. The RTL holds the same rule, and the
bench run ``grant_epoch`` replays the sequence against it. The results before
and after are compared below.

================= ============================ ===========================
Check             Before                       After
================= ============================ ===========================
pipeline_victim   fails after 113 s            passes, 5,985,517 states
bench grant_epoch not written                  passes
================= ============================ ===========================

With the rule switched off the fault is now kept as mutant_grant_epoch.

4  Not Checked
==============

The models leave out what is listed in the L1.5 Instruction Cache
Specification, section 10.2, and progress is not checked in two
configurations. No model checks starvation, only that progress is possible.

5  Retry Owner for Both Ways Reserved
=====================================

Commit ``2369a08`` lets a miss retried because both ways of its set are
reserved take the retry owner (Run Record: Port Faults). Both models take
the owner in that case too, and ``make model`` and ``make model-mutants``
ran before and after the change on 4 threads. The state counts, rules fired
and cover counts of all nine configurations are the same to the digit
(12 min 2 s before, 12 min 26 s after), and all seven mutants are caught
(3 min 6 s and 3 min 22 s).

The counts do not move because no configuration reaches the new branch.
With two cores every valid miss entry has a blocked requester, so a compare
meets at most one valid entry, and an ``error`` statement put in the branch
of a scratch copy was never reached. A message configuration of three cores,
three entries and three lines, with reset, upsets, clear and AXI4 errors off,
reaches it in six steps. The full search of that configuration was stopped
at 134 million states after 27 minutes and 9.7 GB, with its queue still
growing, and one with symmetry reduction at 20 million states after 1,005 s,
neither with an error. Bounded at 30 steps on one thread it found no error,
with 9,851,763 states before the change and 9,904,699 after. None of these
three-core runs is in the Makefile.
