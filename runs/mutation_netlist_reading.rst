.. ============================================================================
.. mutation_netlist_reading.rst   Run record of the mutation netlist failure
.. ============================================================================

====================================
Run Record: Mutation Netlist Reading
====================================

1  Cause
========

The first ``signoff mutants`` run failed before any mutant was tried. The
mutation check simulates the netlist that Yosys writes from the RTL, and with
no mutant switched on the bench ``workload`` run failed:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 28 s
           error run: with no mutant on, run test=workload of l15_icache_tb
           does not pass on the RTL as Yosys reads it: BENCH FAIL hit latency
           27 cycles, specified 6

The tag write mask of ``cache_bank`` was written with part-selects whose start
depended on the way, for example
``tag_write_mask[hit_way*TAG_WORD_WIDTH + PRESENCE_LSB +: CORES]``. In the
netlist that Yosys writes, such a select becomes a part-select whose range
starts below zero for one of the two ways. Verilator 5.046 reads that select
as all zeros, whereas the Verilog standard gives X only to the bits outside
the range and keeps the bits inside it. In the mutation build the presence
bits were therefore never set and way 1 was never installed, so lines meant
for way 1 missed again and the hit latency grew to 27 cycles. The netlist
from synthesis was never wrong, since it does not pass through that reading.

2  Fix
======

The three mask writes were rewritten with fixed part-select starts: a loop
over the ways for the presence bits, and whole-word masks built from the way
bit for the allocate and install writes. A Yosys equivalence check proved the
old and new ``cache_bank`` equal on all 5,943 points. The results before and
after are compared below, the latter with the current bench at the default
draw of mutants.

========================== ======================== ========================
Figure                     Before                   After
========================== ======================== ========================
run with no mutant         fails, hit latency 27    passes, hit latency 6
all mutants                not drawn                30 of 30
control mutants            not drawn                20 of 20
========================== ======================== ========================

3  Not Checked
==============

The equivalence check covered ``cache_bank`` only, the one module that
changed. Yosys's written netlist is read by Verilator only in the mutation
check, and no other construct was searched for that the two tools read
differently.
