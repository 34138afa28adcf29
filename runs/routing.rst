.. ============================================================================
.. routing.rst   Run record of the first global routes after the tree
.. ============================================================================

=============================
Run Record: First Global Route
=============================

1  Run
======

The block with chains stitched by clock leaf (commit 6c6d6ec) was taken from
its clock tree into ``make grt`` with the flow's stock settings: 30 rounds of
congestion iterations, an error on any overflow left, and repair with
global-route parasitics afterwards.

2  Clock Net Rules
==================

After 30 rounds the router still had overflow. It then took the spacing
rule off one clock net and began another 30 rounds:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_return_buffer_5.beat_stage\[0\].stage_clk
   [INFO GRT-0102] Start extra iteration 1/30

The overflow, counted from the congestion reports, fell from 696 after 5
rounds to 119 after 25. At about 1.2 minutes a round, one clock net per 30
rounds would not finish. The tree's double-spacing rule is now taken off all
418 nets that carry it before global routing, and overflow left after the
last round goes on to the detailed router.

3  Global Route Without the Rules
=================================

With the rules off and 30 rounds, the router finished in 40 minutes:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        869277   360209     41.44%       1 / 0 / 15
   M4        897863   361149     40.22%       1 / 0 / 38
   M5        988851   299555     30.29%       1 / 2 / 28
   M6        749890   235971     31.47%       2 / 0 / 78
   Total    5194530  1834592     35.32%       5 / 4 / 172
   [WARNING GRT-0115] Global routing finished with congestion.

The overflow lies in the crossbar spine south of the middle, in the columns
of banks 1 and 2 (x from 120 to 210 um, y from 30 to 60 um), where the bank
output beats and the data SRAM read data cross horizontally. The repair that
follows global routing then took 35 minutes for the slew pass, and its
incremental route ran for over 15 minutes more before the run was stopped.

4  Fix
======

Global routing now stops after 10 rounds, with the overflow left for the
detailed router. With 10 rounds the stock stage left 272 overflows and then
failed in its incremental route after the power recovery, which ends on an
error whenever overflow remains:

.. code-block:: text

   Total          5194530       1752165           33.73%            11 /  7 / 272
   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

The stage is therefore the project's own (``flow/grt.tcl``): it clears the
clock net rules, routes once and writes the guides, with no repair after
global routing. Setup and hold stand as repaired after the tree, with
placement parasitics, and are judged at sign-off on the routed block.

5  Detailed Route
=================

The detailed router took the 10-round global route on 14 threads, in up to
34 GB. Its first rounds ended as below. The third round removed only an
eighth of the violations, but the run went on and finished in its eighth
round with none (Run Record: First Routed Block).

=========== ============ =========
Round       Violations   Minutes
=========== ============ =========
0           24,863       18
1           7,492        16
2           6,528        10
=========== ============ =========

6  Not Checked
==============

Whether more routing room in the spine would route without overflow was not
tried: it needs a new placement. Skipping the repair with global-route
parasitics cost 315 ps of setup on the routed block (Run Record: First
Routed Block), so the stage repairs again.
