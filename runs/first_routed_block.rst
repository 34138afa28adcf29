.. ============================================================================
.. first_routed_block.rst   Run record of the first routed block
.. ============================================================================

=================================
Run Record: First Routed Block
=================================

1  Run
======

The detailed route of commit b2f9b36 (Run Record: First Global Route,
section 5) ran on after its third round and finished on 14 threads in 52
minutes, with no violation left. The final stage then wrote the GDS. The
rounds went as below.

=========== ============
Round       Violations
=========== ============
0           34,226
1           8,108
2           6,942
3           584
4           94
5 to 7      2, 2, 0
=========== ============

The sign-off command then ran on this block in parts (timing, layout,
decks, logic), each with an output folder of its own. Timing was also read
with the project's own OpenSTA sessions on the routed database and its
extracted parasitics, which gave the same worst slacks as sign-off to
0.1 ps in every mode where the library allows it (section 4).

2  Findings
===========

The runs found the faults below. Each row gives the tool's figure, the
cause and the fix that the next run carries.

============================== ============================== ===============================================
Finding                        Cause                          Fix
============================== ============================== ===============================================
equiv: ``u_bank_3.u_data_sram  The restitch after the tree    A port buffer is reused only while it drives the
.u_macro/addr_in[4]`` differs  reused the ``scan_out[4]``     port alone (``flow/scan_stitch.tcl``)
from the synthesized netlist;  buffer, which placement repair
the workload fails on the      had also given functional
final netlist (core 7, beat 1) loads of the old chain end, so
                               an address input moved from
                               ``data_set[2]`` to
                               ``data_set[1]``
rtl: 32 registers differ from  The bank bits of each bank's   The bank bits are assigned, not registered
the RTL, 4 RTL registers       back-invalidation line were    (``cache_bank``)
without partner                registered without reset, and
                               synthesis made them constants
setup -315 ps (func, SS),      The placement wire model       Repair with global-route parasitics in
1,378 pins over the 320 ps     missed long M2 and M3 nets of  ``flow/grt.tcl``, and a post-route ECO
slew limit                     bank 3 (a 47 fF net gave 280   (``flow/eco_repair.tcl``) in every mode
                               ps of wire delay)
hold -736 ps (capture)         The tree builder put 23 delay  The chain is removed before global routing
                               buffers (540 ps) ahead of the  (``flow/pre_grt.tcl``), and capture hold is
                               ring clock mux, so the ring    repaired by the ECO
                               registers took the test clock
                               1.3 ns after the clk root
hold -970 ps (shift), 1,714    Ports were timed against the   Each port is timed against its registers'
endpoints                      mean arrival of ``clk``, which group clock, and both resets are held by case
                               reaches only the rotation      analysis in shift (``l15_icache_shift.sdc``)
                               counter in shift, 400 ps ahead
                               of every port register
clock slew 147 ps at TT        The rotation counter sat 120   The counter flops move beside the root gates
(limit 60) on the rotation     um east of the root gates on   (``flow/post_cts.tcl``)
counter                        their net
port skew 431 ps (func, SS),   The first reset stage of the   The stage stays on the tree; the group offsets
1,502 of 3,870 port registers  counter sat on the root net    are open (section 3)
over 50 ps                     (261 ps against a mean of 692
                               ps), and group 1's tree is
                               about 92 ps later than the
                               other three
drc: V7.M7.EN.1, 5 markers in  The grid ends each M7 landing  Each such end is lengthened by 50 nm
100 of 496 windows at y =      flush with the last M8 strap,  (``flow/post_pdn.tcl``)
149.25 um                      4 nm past the last row of cuts
structure: 33 constant         AR fields fixed by the         Listed under ``[[allow]]`` with the interface's
outputs, 3 unread inputs       interface description          reasons
crossings: 59 unlisted         No ``[[crossing]]`` entries    Entries for the handshake synchronizers and the
                               yet                            two held words
============================== ============================== ===============================================

LVS, placement, macros, grid, routing and antennas passed. Power and IR
drop did not run, since the workload failed on the final netlist.

3  Port Register Skew
=====================

Port registers sit in clusters by unit, each within about 30 ps, but the
clusters spread from -80 to +137 ps around the mean at the slow corner.
Grouped by shift group, the mean register arrivals read 626, 718, 616 and
628 ps. Aligning the groups by delay at the root gates would leave about
840 port registers beyond 40 ps, mostly the AXI4 master (-80 ps) and the
return buffers of cores 3 and 4 (-60 ps), so a fix needs delay per unit
branch as well. It is not in the next run.

4  Timing Reads
===============

The project's OpenSTA sessions read the flow constraints and the capture
and shift constraints on the routed database with the same extraction
rules. In capture mode the ICG cells' clock arc carries a when condition
that stops every edge behind a root gate whose enable case analysis holds
at 1. Sign-off drops that condition; the ECO reads run-time copies of the
sequential libraries without it and then agrees with sign-off (capture hold
-736.5 ps in both).

5  Second Run
=============

The flow with these fixes (commit 08d8ebb, RTL of commit e097528) was run
again from synthesis. Synthesis gives 52,248 instances (67 fewer than before
the bank-bit change), and the groups and chains are as before. The ring
test clock was taken from a delay node of group 3's tree:

.. code-block:: text

   [INFO FLW-0945] Removed 23 delay buffers ahead of the ring clock mux.
   [INFO FLW-0946] Ring test clock from delaynet_112_clk: group 3 mean 587 ps, mux to ring registers 185 ps, off by 8 ps.

Global routing left 127 overflows after 10 rounds (272 before). With its
parasitics the flow constraints then read as below.

============================== =========== =========== ======== ==========
Step                           Setup WNS   Setup TNS   Hold WNS Minutes
============================== =========== =========== ======== ==========
after global route             -329 ps     -38,831 ps  -187 ps  12
slew repair (429 buffers)      not read    not read    not read 7
setup repair                   -50 ps      -778 ps     -110 ps  7
hold repair (2,251 endpoints)  -309 ps     -5,956 ps   -72 ps   94
============================== =========== =========== ======== ==========

Hold repair with global-route parasitics took 94 minutes, since each
inserted buffer routes its nets again for the estimate, and it gave back the
setup won before. The worst path after it runs from bank 3's arbiter to the
retry result register, with 252 ps of clock skew against it (launch at 859
ps on the arbiter's gated branch, capture at 607 ps), a hold cell of 98 ps
and a long net in which one AND3 input sees 370 ps of wire delay:

.. code-block:: text

   u_bank_3/u_arbiter/grant_set[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)     859.4
   u_bank_3/hold26775/Y (HB4xp67_ASAP7_75t_R)                   97.8   1202.3
   u_bank_3/place10539/Y (BUFx5_ASAP7_75t_SL)       59.3 fF     32.9   1471.6
   u_bank_3/_3799_/Y (AND3x1_ASAP7_75t_SL)                     402.9   1874.6
   u_bank_3/result_retry[2]$_SDFF_PN0_/CLK                             1607.0
   slack (VIOLATED)                                                    -308.7

In capture, the hold repair of the route stage found 239 endpoints, worst
-72 ps (against -736 ps on the first block), and inserted 164 hold cells,
leaving -16 ps. Shift started at -16 ps (against -970 ps).

The bank 3 paths need the skew between its gated and ungated branches
reduced, and the retry result registers placed beside their logic, before
the next run. Both are open.

6  Second Routed Block
======================

The route stage of the second run (hold repair in capture and shift, then
detailed routing on 14 threads) finished with no violation after 8 rounds
in 66 minutes, and the final stage wrote the GDS. Sign-off ran on it in
parts. The table gives the figures against those of the first block.

=============================== ======================= =======================
Check                           First routed block      Second routed block
=============================== ======================= =======================
setup, func, SS                 -315 ps, 1,077          -313 ps, 730 endpoints
                                endpoints
hold, func, FF                  -167 ps, 907 endpoints  -14 ps, 33 endpoints
hold, capture, SS               -736 ps, 792 endpoints  -10 ps, 5 endpoints
hold, shift, SS                 -970 ps, 1,714          met
                                endpoints
slew, func, SS                  1,378 pins over         285 pins over
DRC                             V7.M7.EN.1, 5 markers   pass
LVS, placement, grid, macros    pass                    pass
power and IR, shift workload    not run                 38.3 mW, 1.84% VDD,
                                                        1.85% VSS (pass)
crossings                       59 unlisted             pass
port skew, func, SS             431 ps, 1,502 of 3,870  140 ps, 1,146 of 3,868
clock slew, TT                  147 ps (counter)        239 ps (bank 3 arbiter)
utilization                     51.24%                  52.23%
SLVT share of instances         17.61%                  15.63%
hold cells, share of area       7.54%                   10.23% (limit 10%)
=============================== ======================= =======================

The worst slew is on the new wire from the group 3 tree node to the ring
clock mux (443 ps at the mux's wire buffer), which the tap left unbuffered,
and on one leaf of group 1's tree.

Equivalence, the RTL comparison, structure and gate simulation failed, and
so did the staggered shift simulation (636 mismatches on chain 12). The
restitch moved three ``scan_out`` ports off nets that kept functional loads,
and those nets kept the ports' names, so the written netlist joined them to
the ports again: sign-off read three ports with two drivers and a loop, and
two ``fill_data`` outputs differing. The layout itself is right, since the
database's nets are apart and LVS passes. The restitch now renames such a
net (``flow/scan_stitch.tcl``). As a probe on a copy of the final database
with the three nets renamed by hand, outside the flow, equivalence, the RTL
comparison, structure, crossings, gate simulation and the staggered shift
simulation all passed. The flow's own run of the fix needs a new run from
placement, which was not made.

On the renamed copy the functional workload reads 86.1 mW, and the static
drop is 5.02% on VDD (at bank 2's tag SRAM) and 5.20% on VSS (in the
crossbar), against 2.4%. The shift workload passes at 1.85%. The grid and
its 18 bump feed points, which the plan estimated near the bar (Design
Review, R8), carry about twice the budgeted drop at this power. Widening
the M8 and M9 straps or adding feed points is open.

7  Not Checked
==============

A whole sign-off run with ``--record``, the hand-off views from a routed
block and the flow's own run of the naming fix were not made.
