.. ============================================================================
.. clock_tree.rst   Run record of the first clock trees
.. ============================================================================

===========================
Run Record: First Clock Tree
===========================

1  Run
======

The stitched placement of commit 97ca3cc (61,826 instances, WNS 0 at the
slow corner with placement parasitics) was taken through ``make cts`` with
the corners slow and fast loaded. The SRAM clock pins are taken off their
nets before the tree and joined to the nearest register leaf after it, and
repair runs in the post-tree hook after the flow constraints are read again
with the built tree.

2  First Tree
=============

Repair stopped on the buffer limit, with setup and hold both missed:

.. code-block:: text

   final |  4 | 376 | 100 | 33 | 15 | +0.1% | -209.430 | -320.3 | ... | u_clock_control/u_root_gate_0/u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 16992 endpoints with hold violations.
   final | 99 | 12968 | 0 | +7.1% | -56.129 | -1770.472 | u_bank_0/u_data_sram/u_macro/wd_in[253]
   [ERROR RSZ-0060] Max buffer count reached.

A probe of the same tree before repair showed three causes.

- The tree builder treats the clock gates as macros and delays the register
  branches by its estimate of their insertion delay. Flops behind a small
  gated branch were clocked at 300 ps at the fast corner, and the ungated
  flops and SRAM clock pins of the same group at 424 ps, so an SRAM write
  from a line buffer missed hold by 122 ps.
- The rotation counter and its reset stages sit on ``clk`` beside the root
  gates, and were delayed like the group flops: 656 ps against 174 ps at
  the root gates they enable (a hold skew of 472 ps, a setup skew of 613 ps).
- ``test_mode`` and ``scan_en`` were timed from the mean clock arrival
  (660 ps at the slow corner), which puts them 400 ps late at the root
  gates, the only registers clocked at the root of the tree. Their setup
  missed by 387 ps.

3  Fixes
========

A second tree without the insertion delay estimate (``-no_insertion_delay``)
spread the register arrivals from 318 to 640 ps, with setup at -304 ps and
hold at -211 ps, so the estimate stays on. The counter and its reset stages
are moved to the root gates' clock net after the tree, and the delay
buffers left without a load are removed. In the flow constraints the setup
of ``test_mode`` and ``scan_en`` counts from the pin, since sign-off holds
both by case analysis and the root gates are clocked at the pin. Their hold
still counts from the mean arrival: counting it from the pin put 13,249
scan enable pins on the hold list of the next run.

============================ ============= ============= ===================
Figure                       First tree    Second tree   After the fixes
============================ ============= ============= ===================
Setup WNS after repair       -209 ps       not repaired  -36 ps
Worst hold before repair     -135 ps       -211 ps       -144 ps
Hold endpoints before repair 16,992        not counted   9,607
Hold WNS after repair        -56 ps, stop  not repaired  -11 ps
Hold cells                   12,968, stop  not repaired  10,950 (10.45%)
============================ ============= ============= ===================

4  Chain Order
==============

The hold cells of the tree after the fixes were sorted by the pins that they
finally drive, through any chain of hold cells (a script on 4_cts.odb):

.. code-block:: text

   4122 SI       1703 A,SI     259 B,SI     889 sram:wd_in
   2077 A         863 A1       276 C        266 D

About 6,200 of the 10,950 served scan inputs. The chains were stitched by
location alone, so neighbours in a chain often hang on a gated and an
ungated branch, whose arrivals differ by up to 120 ps at the fast corner.
The chains are now stitched again after the tree, in the same slices, with
the flops of each clock leaf kept together and the leaves taken in the
lane's direction by their mean x. Restitching that database removed 4,132
hold cells left without a load, and the scan inputs that missed hold before
repair fell from 2,569 to 693. The whole flow was then run again from the
placement.

============================ ======================= =======================
Figure after the tree        Chains by location      Chains by clock leaf
============================ ======================= =======================
Hold endpoints before repair 9,607                   5,246
Setup WNS after repair       -36 ps                  -16 ps
Hold WNS after repair        -11 ps                  -12 ps
Hold cells                   10,950                  7,660
Hold cell share of area      10.45%                  7.54%
Utilization                  52.00%                  51.24%
============================ ======================= =======================

5  Not Checked
==============

The capture and shift modes are not repaired by the flow, which reads its
own constraints alone. Their hold at the fast corner is left to the
sign-off run.
