.. ============================================================================
.. ir_estimate.rst   Run record of the early static IR drop estimate
.. ============================================================================

=======================
Run Record: IR Estimate
=======================

1  Run
======

``make ir-estimate`` ran ``flow/ir_estimate.tcl`` in OpenROAD on the placed
database of the density 0.42 run (61,813 instances, no clock tree), once for
the workload and once for shift, on 8 threads in 7 minutes. It reads the
typical-corner Liberty (0.7 V), gives M8 and M9 the extraction rules'
resistance, feeds each rail at the 18 bump points that the flow writes, and
reports the worst drop at the cells' supply pins. It is an estimate for the
grid, not the sign-off's ``ir`` check, which needs the routed database and
the bench's activity.

The activity is uniform: 0.15 toggles per cycle on every data net at 1 GHz
for the workload, whose banks read every cycle, and 0.05 per ns at the
400 MHz shift clock with the group clocks at 100 MHz. The SRAMs draw the
planned 4.0 mW per data macro and 1.5 mW per tag macro in the workload, and
nothing in shift, where they are disabled.

2  Results
==========

The power and drop of each case are listed below. Percentages are of 0.7 V.

=============================== ======== ========== ========== =========
Case                            Power    VDD drop   VSS drop   Limit
=============================== ======== ========== ========== =========
workload, as placed             57.0 mW  2.86%      3.67%      2.4%
workload, clock power spread    57.0 mW  1.89%      2.05%      2.4%
1.25 x workload, as placed      71.3 mW  3.58%      4.59%      3.0%
shift, as placed                7.4 mW   0.33%      0.39%      2.4%
one bump per rail (check)       57.0 mW  12.5%      21.6%
=============================== ======== ========== ========== =========

The drop over the limit lies at one spot about 5 um across at (236, 76) um,
where the four root clock gates stand between bank 3's tag and data SRAMs.
Before the clock tree exists each gate carries the switching power of its
whole gated net, 0.65 mW together. With that power moved onto the loads, as
the tree will spread it, both rails pass at 0.7 V. At the slow corner's
0.63 V, with the same power, VSS would read 2.53% and miss by 0.13 points,
and VSS has less margin than VDD in every case. Elsewhere the drop is 8 to
15 mV.

The drop scaled by exactly 1.25 with the power (20.05 to 25.06 mV on VDD),
and a single bump per rail raised it five- to sixfold, as expected. An empty
feed-point file stops the script with an error.

3  Follow-up
============

The root clock gates are spread apart, or that channel gets more straps,
before the clock tree is built, and the estimate is repeated on the tree.
The pads are fed here at one point per strap; feeding over the whole 16 um
pad, current density and the sign-off's own resistances are not checked.
