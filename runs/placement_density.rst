.. ============================================================================
.. placement_density.rst   Run record of the placement density choice
.. ============================================================================

=============================
Run Record: Placement Density
=============================

1  Cause
========

The first placement ran at ``PLACE_DENSITY`` 0.50 with timing- and
routability-driven global placement. The placer packed the return crossbar
into the two middle bank columns, and global route could not clear the
congestion at the west edges of the middle data SRAMs. After 50 extra
iterations it stopped with 93 overflows, having run for 41 min 53 s. One
``scan_en`` net was detoured by 1.5 ns.

2  Fix
======

At ``PLACE_DENSITY`` 0.42 the same netlist spreads over all four columns and
routes without overflow. The global route report reads:

.. code-block:: text

   Layer    Resource   Demand   Usage (%)  Max H / Max V / Total Overflow
   M2         871944   293022     33.61%       0 /  0 /  0
   M3        1165506   423256     36.32%       0 /  0 /  0
   M4         897863   289025     32.19%       0 /  0 /  0
   M5         988851   247317     25.01%       0 /  0 /  0
   M6         749890   235654     31.43%       0 /  0 /  0
   M7         523143    36679      7.01%       0 /  0 /  0
   Total     5197197  1524953     29.34%       0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 994355 um

The two runs are compared below.

========================= ================== ===================
Figure                    Density 0.50       Density 0.42
========================= ================== ===================
global route overflow     93                 0
global route time         41 min 53 s        184 s
wirelength                not recorded       0.994 m
placed instances          not recorded       61,813
utilization               not recorded       47.95%
WNS and TNS, placed       not recorded       0 ps and 0 ps
========================= ================== ===================

Placement at 0.42 took 456 s. The SLVT share is 15.1% of instances, with no
SLVT flops or clock gates. The worst register-to-register path has +4.0 ps of
slack, from the bank 3 arbiter to the tag SRAM read address.

Exclusive fences that held each core's units in its band were also tried.
Global placement stopped with GPL-0302 warnings (target density too low for
the free area) and then a GPL-0307 divergence error, so fences were not
adopted.

3  Timing With Route Parasitics
===============================

With global-route parasitics the worst slack was -136 ps and the TNS -333 ns,
all on paths from ``scan_en`` to scan-enable pins:

.. code-block:: text

   wns max -136.13
   tns max -333207.56
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ring_node.in_data[9]$_SDFF_PN0_
    400.0  400.0 v input external delay
     29.2  429.2 v scan_en (in)
     ...
     61.3  974.6 v u_ring_node.in_data[9]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L)

The flow constraints had timed ``scan_en`` at a 400 ps input delay against the
1 ns clock. ``scan_en`` changes only in the test modes, where the 2.5 ns shift
clock leaves it 1.5 ns, so the flow constraints now give it a zero input delay
against ``clk``, which asks for 1 ns and is still the stricter. The run with
that change is the next one and is not recorded yet.

4  Not Checked
==============

Clock tree, detailed route, hold, DRC and IR drop have not been run. At the
first placement the shift groups held 29.29, 23.18, 22.95 and 24.58% of the
13,244 scan flops, each group spanning all four banks, which misses the 25 +/-
2 point bar. The group table has been retuned per unit, and the placement of
the retuned netlist is not recorded yet. ``signoff --early`` on the placed
database passed lock, placement (taps), exceptions, constrained and sdc
(SIGNOFF PARTIAL), with 13,244 scan-in pins not yet driven.
