.. ============================================================================
.. hold_rebalance.rst   Run record of hold delay moved off setup paths
.. ============================================================================

==================================================
Run Record: Hold Rebalance and Clock Trunk Layers
==================================================

1  Cause
========

The hold repair run (commit 26bb5fc, flow variant ``base``) missed setup at
SS by 276 ps on 1,005 endpoints. Its final database was read in the
project's own OpenSTA session with sign-off's SS parasitics and the
functional constraints, which gave sign-off's figures exactly (-275.90 ps,
-84.7 ns). The 1,031 failing paths of that report were split by the delay
cells (HB1 to HB4) on them:

=========================================== ===========
Failing setup paths, func SS                Count
=========================================== ===========
in all                                      1,031
through one or more delay cells             583
of those, passing without the cells' delay  484
mean delay of the cells on such a path      188 ps
=========================================== ===========

Twenty-four delay cells carry all of them. The worst,
``hold25682`` (HB4xp67 driving 12.6 fF), sits on the stem of bank 2's
``grant_refill`` and adds 203 ps at SS to 301 failing paths, while the hold
slack behind it at FF is +78 ps. Three more in series on bank 0's tag write
path add 160 ps to 94 paths. The repair after the tree put them there with
placement parasitics and 80 ps of setup margin; with routed parasitics the
paths through them fail and their hold slack is no longer needed.

The other failing paths carry no delay cell. Among them 265 end in the
return buffers of cores 2 and 3 and are launched up to 300 ps late (section
6), and the rest are bank control paths into clock gate enables, whose
capture clock arrives 200 ps before the registers' (the gate's own branch
delay).

2  ECO on the Routed Block
==========================

A script that removes such cells on the routed block, with parasitics
extracted there, was tried first. Before routing its changes it read:

=============================== ============== ==============
Step                            Setup WNS      Setup TNS
=============================== ============== ==============
routed block, extracted         -275.9 ps      -85.1 ns
``hold25682`` alone removed     -188.1 ps      -42.2 ns
70 delay cells removed          -188.1 ps      -19.2 ns
=============================== ============== ==============

It could not be routed with the installed OpenROAD, for the reasons below,
so it is not part of the flow.

- ``global_route -start_incremental`` on the routed block read back stops
  with GRT-0703 (no segment connects to a pin position), before any change
  and also after a full global route.
- Any cell resize (``repair_timing`` sizing or Vt swap) ends in a
  segmentation fault in ``grt::GlobalRouter::addDirtyNet``, called from
  ``dbInst::swapMaster``, when no global route is loaded.
- After ``remove_buffers``, OpenSTA aborts when it expands a path found by
  ``find_timing_paths`` (``sta::Path::prevArc``). The script was rewritten to
  walk pins by their slack properties alone, which works.
- With a fresh global route for the changed nets, ``detailed_route`` routed
  the whole block again: 30% of its first round after 9 minutes on 4
  threads with 1,257 violations and 32.8 GB in use. It was stopped, since
  the block's own detailed route (37 GB on 13 threads) was due to run
  beside it.

3  Fix
======

The same change runs before detailed routing instead, in
``flow/hold_rebalance.tcl``, on the database that the test-mode hold
repairs leave (``5_1_modes.odb``), with global-route parasitics and the
functional constraints. Every delay cell whose output has negative setup
slack is a candidate, worst first, in up to five rounds:

- It is removed when the hold slack behind it, less its own fast delay,
  stays above 10 ps.
- Otherwise, when that figure is above -60 ps, it is removed on trial. For
  every load left with less than 5 ps of hold slack, the endpoint with the
  least hold slack behind it is found by following the worst load forward.
  From there the script goes back along the hold path, cell by cell through
  the input with the least hold slack, to the first input pin with at least
  90 ps of setup slack. If each endpoint has such a pin, an HB1 cell goes
  on that pin alone (``insert_buffer -load_pins``). If one has none, the
  delay cell is put back.
- Every register and SRAM data pin still under 5 ps of hold then gets an
  HB1 cell on its own short branch in the same way, in up to six rounds.

The new cells are legalized with every other cell locked, and their nets
are routed globally by ``global_route -end_incremental`` in the same
session. The detailed route then starts from this database.

4  Result on the Hold Repair Run
================================

The script was run on the ``5_1_modes.odb`` of the hold repair run. Its own
report, with global-route parasitics and the functional constraints, reads:

=============================== ============== ============== ==============
Step                            Setup WNS      Setup TNS      Hold WNS
=============================== ============== ============== ==============
before                          -215.7 ps      -59.9 ns       -54.5 ps
after the removals              see below      -19.6 ns       -54.5 ps
after the short-branch cells    -222.8 ps      -17.8 ns       -11.2 ps
after the global route          -224.3 ps      -17.8 ns       -9.7 ps
=============================== ============== ============== ==============

It removed 73 delay cells, put 18 back and inserted 535 HB1 cells (31 um2).
Right after the removals the worst path read -2,025 ps, on a joined net
whose parasitics had not yet been estimated; the next report had it back.
The worst setup paths here are the reset input paths from ``rst_n``
through two HB4 cells that hold needs, which it leaves alone, and bank 3's
result registers. The rebalanced database was not routed.

5  Result: Hold Rebalance Run
=============================

The flow of commit 0e891d5 ran from the floorplan with the narrower macro
grid halo to GDS (flow variant ``halo``). Its own figures, with the flow
constraints (setup at SS, hold at FF), are below.

=============================== ==================
Step                            This run
=============================== ==================
after the tree, setup / hold    -24.1 ps / -18.2 ps
global route overflow           175
before global-route repair      -282 ps, -70.8 ns
after global-route repair       -258 ps, -58.2 ns
capture and shift hold buffers  411 and 10
before the rebalance (func)     -313 ps, -73.2 ns, hold -9.5 ps
after the rebalance (func)      -258 ps, -26.0 ns, hold -10.7 ps
detailed route                  0 violations after 9 rounds
=============================== ==================

The rebalance removed 243 delay cells, put 7 back and inserted 127 HB1
cells. The route stage took 63 minutes on 13 threads. The whole sign-off
run (``runs/signoff.csv``) and the shift configuration read the routed
block as below, against the hold repair run.

=============================== ======================= =======================
Check                           Hold repair run         This run
=============================== ======================= =======================
setup, func SS                  -276 ps, 1,005 endpts,  -226 ps, 421 endpts,
                                84.2 ns                 17.96 ns
setup, func TT                  met                     -53 ps, 8 endpoints
hold, func FF                   -29.4 ps, 115 endpoints -23.1 ps, 140 endpoints
hold, func SS                   -14.9 ps, 4 endpoints   met
hold, every mode at TT          met                     -6.7 ps, 1 endpoint
hold, shift FF                  -3.0 ps, 6 endpoints    -17.1 ps, 8 endpoints
port skew, func SS              279 ps, 675 over        137 ps, 288 over
clock slew, TT                  157 ps, 32 pins         232 ps, 34 pins
pins over the slew limit, SS    76, worst 824 ps        48, worst 802 ps
IR drop, functional, VDD / VSS  1.85% / 2.84%           1.85% / 1.81%
IR drop, shift, VDD / VSS       0.64% / 0.69%           0.64% / 0.61%
utilization                     52.19%                  52.03%
SLVT share of instances         16.19%                  15.97%
hold cells in cell area         9.28%                   8.85%
=============================== ======================= =======================

The narrower macro grid halo closes the functional IR drop on VSS. Every
other check passes except that sign-off's IR check failed on the pending
row for the VSS drop, which no longer failed; the row has been removed. The
staggered shift simulation (0 mismatches in 32 chains), the four-state
reset simulation and the group and chain balance pass.

The worst setup path now runs from bank 3's ``grant_valid`` to its
``result_retry`` registers. Its launch register is clocked from group 3's
register tree at 797 ps and the capture register from group 0's at 630 ps,
so 167 ps of the miss is skew between the groups' trees, with 1.03 ns of
data path through OR4x1, OR5x1 and AND3x1 cells that take 180 to 250 ps
each. The hold misses at FF are bank 0's tag SRAM write address, whose
setup paths left no pin with 90 ps of slack for a delay cell, and at shift
FF eight scan paths in back-invalidation queue 4 that the rebalance, which
reads the functional constraints only, left 17 ps short.

6  Clock Trunks on M2 and M3
============================

The launch clock of ``u_return_crossbar/out_valid[3]`` arrives at 1,001 ps
on the routed block, 300 ps after its neighbours, and its path fails by
89 ps. One net of group 2's register tree, ``clknet_2_3_0_group_clk[2]_regs``
(a BUFx8 driving 10 leaf buffers, 69.6 fF), reaches the leaf buffer at
x = 233 um, 130 um from the others, through 309 ps of wire. Its global
route guides lie mostly on M2 (116) and M3 (60), with 13 on M4 and 3 on M5,
although the flow sets the clock layers to M4 to M7. A fresh global route
of the tree's database gave the same guides, and 14 clock nets in all are
routed so.

The global router keeps the clock layers only for the tree's nets that
clock no register, and routes a net with a register on it as a signal.
That net also clocks ``u_bank_2/u_arbiter/u_reset_pipeline.first_stage`` and
``u_binv_queue_5.u_reset_pipeline.first_stage``, two port registers that the
port clock step (``flow/port_clock.tcl``) had moved onto it for their
arrival. A change that let the step move a port register only to a net
that clocks flops already, so that trunk nets keep M4 and above, was tried
and taken back, as below.

The port register arrivals of this run's globally routed database were
read in the project's own session with global-route parasitics: 3,869 port
registers, a mean of 702 ps, from -112 to +89 ps, and 137 over 50 ps, where
the port clock step's own placement estimate after the tree read 36 over.
The changed step was run through the tree on this run's placed database
(flow variant ``leaf``):

=============================== ================== ==================
After the tree                  This run           ``leaf``
=============================== ================== ==================
trunk nets that clock a flop    34                 1
port registers over 50 ps       36                 10
latest port register            +59 ps             +105 ps
setup / hold, flow constraints  -24.1 / -18.2 ps   -18.5 / -11.1 ps
=============================== ================== ==================

Its global route was read the same way. The trunks stayed off the low
layers, but the late port registers had no earlier net left to move to,
and the run read worse than this one:

=============================== ================== ==================
After global route and repair   This run           ``leaf``
=============================== ================== ==================
port registers from the mean    -112 to +89 ps     -58 to +268 ps
port registers over 50 ps       137                264
setup WNS, TNS                  -258 ps, -58.2 ns  -356 ps, -43.7 ns
hold WNS                        -9.9 ps            -242 ps
=============================== ================== ==================

The latest registers are bank 3's LRU and error registers at +268 ps, and
the hold miss is at bank 3's tag SRAM write mask. The change was taken
back before any detailed route. The trunks need a fix that keeps both, for
example a leaf buffer of their own for the registers moved onto a trunk.

7  Changes After the Run
========================

Two changes to the route stage follow from the sign-off of this run. Both
have been run on this run's globally routed database up to the rebalanced
database only (1,228 HB1 cells inserted, setup TNS -58.1 to -25.9 ns with
global-route parasitics).

- The rebalance now runs on the globally routed database, before the
  functional guard list is written and before the capture and shift hold
  repairs. It reads the functional constraints only, and after the test
  mode repairs it left shift hold at -17.1 ps at FF where the hold repair
  run, without it, read -3.0 ps. The test-mode repairs now see what it
  removed.
- SRAM data pins get a hold goal of 30 ps in the rebalance, and registers
  keep 5 ps. The SRAM clock pins hang on leaves of the register tree, and
  their routed wires run later than the global-route estimate: bank 0's
  tag SRAM write address read +3.6 ps of hold on the rebalanced database
  and -23.1 ps at sign-off, and 311 SRAM input pins read under 20 ps there.
