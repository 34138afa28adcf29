.. ============================================================================
.. hold_repair.rst   Run record of hold repair that keeps setup
.. ============================================================================

=======================================
Run Record: Hold Repair and Setup Slack
=======================================

1  Cause
========

Every routed run so far lost its setup slack to hold buffers. The second
run reached -50 ps in the setup repair with global-route parasitics and
fell back to -309 ps during the hold repair that followed, on bank 3's
arbiter paths. On the port clock run the route stage's capture-mode hold
repair put HB4 delay cells on functional paths, and sign-off read -817 ps
at SS where global routing had left -169 ps (Run Record: Port Clock
Balancing). Both repairs check a hold buffer against the setup slack of
the constraints they have loaded. In the capture and shift modes the
clocks run at 100 and 400 MHz, so nothing stops a buffer there, and with
the flow constraints the buffer's delay was checked against slack that the
later stages did not keep.

The globally routed database of the grid run (commit 29e930b) was read with
the functional constraints before and after its capture repair, in the
project's own OpenSTA session with the run-time libraries of the test
modes:

============================== ============ ============== ============
Database                       Setup WNS    Setup TNS      Hold WNS
============================== ============ ============== ============
after global route             -337.1 ps    -63,934 ps     -63.1 ps
after capture repair, stock    -729.1 ps    -131,120 ps    +0.9 ps
after capture repair, guarded  -337.1 ps    -63,937 ps     -37.6 ps
============================== ============ ============== ============

2  Fix
======

The changes of commit 26bb5fc are:

- ``flow/mode_repair.tcl`` first runs in the functional mode, on the
  globally routed database, and writes every signal net whose driver has
  less than 150 ps of functional setup slack (14,844 nets on the grid run).
  The capture and shift repairs hold those nets untouched
  (``setDoNotTouch``) and release them afterwards. The guarded row above is
  this step.
- After the tree, setup is repaired first and hold then keeps 80 ps of
  setup slack (``repair_timing -hold -setup_margin 80``). The 80 ps is a
  share of the drop from the tree to global route, which read 238 ps on the
  port clock run and 459 ps on the grid run.
- At global route, hold keeps 30 ps of setup slack.
- Slew is repaired to 80% of its limit at global route and in the
  test-mode repairs (``repair_design -slew_margin 20``), because sign-off on
  the port clock run read up to 19% more on signal pins than the flow had
  left. The run below took it from ``SLEW_MARGIN = 20`` in
  ``flow/route.mk``, set after its placement and tree stages had started.
  Every stage reads that file, so the setting now stands in
  ``flow/grt.tcl`` and ``flow/mode_repair.tcl`` alone, which gives the run's
  settings stage by stage.

3  Result
=========

The flow of commit 26bb5fc ran from the placed database of the grid of
commit 29e930b (flow variant ``base``) to GDS. Detailed routing on 13
threads ended with no violation after nine rounds (71 minutes for the
route stage with the test-mode repairs). The flow's figures, with
the flow constraints, compare with the grid run of that commit as below.

=============================== ================= =================
Step                            Grid run          This run
=============================== ================= =================
after the tree, setup           -25.6 ps          -25.5 ps
after the tree, hold            +9.7 ps           -51.6 ps
hold buffers after the tree     1,358             83
global route overflow           191               152
before global-route repair      -484 ps           -408 ps
after global-route repair       -337 ps           -195 ps
setup TNS after that repair     -56.1 ns          -55.1 ns
hold after that repair          -63.1 ps          -73.5 ps
capture hold after its repair   +0.9 ps           -54.5 ps
=============================== ================= =================

The capture repair held 14,426 nets and inserted 281 hold buffers, and the
shift repair 1. The whole sign-off run, ``signoff run
signoff/l15_icache.toml --record`` (``runs/signoff.csv``), and the shift
configuration read the routed block as below, against the port clock run
(Run Record: Port Clock Balancing).

=============================== ======================= =======================
Check                           Port clock run          This run
=============================== ======================= =======================
setup, func SS                  -817 ps, 744 endpoints  -276 ps, 1,005 endpoints
setup, func TT and FF           -292 ps, -19 ps         met
hold, func FF                   -13.5 ps, 39 endpoints  -29.4 ps, 115 endpoints
hold, func SS                   met                     -14.9 ps, 4 endpoints
hold, shift FF                  -0.24 ps, 1 endpoint    -3.0 ps, 6 endpoints
port skew, func SS              180 ps, 23 over         279 ps, 675 over
clock slew, TT                  206 ps, 59 pins         157 ps, 32 pins
pins over the slew limit, SS    298, worst 456 ps       76, worst 824 ps
IR drop, functional, VDD / VSS  3.99% / 3.87%           1.85% / 2.84%
IR drop, shift, VDD / VSS       1.39% / 1.29%           0.64% / 0.69%
utilization                     51.98%                  52.19%
SLVT share of instances         15.87%                  16.19%
hold cells in cell area         9.25%                   9.28%
=============================== ======================= =======================

Every other check passes, and so do the staggered shift simulation (0
mismatches in 32 chains), the four-state reset simulation and the group and
chain balance.

The worst setup path now runs from bank 2's ``grant_refill`` to a miss
entry's clock gate enable. The worst hold is bank 0's tag SRAM read address,
whose launch from a miss entry set register meets the SRAM's 50 ps hold.
Hold repair may not take setup slack there, so it stays open, and a fix
needs delay on the short branch alone. The new grid
brings VDD under its bar. The VSS drop peaks at a clock leaf buffer under a
VDD bump (124.9, 32.4 um), 50 um from the nearest VSS bumps, where the early
estimate with placement power read 1.73%. Sign-off's node voltages show
that the drop is local: the 41 nodes over 16.8 mV (2.4%) all lie in the row
at y = 32.4 um between x = 124 and 127 um, and no other 25 um tile reads
more than 12.7 mV (1.8%). That rail bounds the top row below bank 1's data
SRAM and lies exactly on the edge of the macro grid's halo (2.16 um below
the macro at 34.56 um), where the power grid generator left out its via
stacks from M2 to M5. On the final database it has stacks at 27 of 55 M5
straps, with none across any data SRAM's width, so the row's VSS current
runs up to 30 um along M1 and M2 to the next stack.

The flow now gives the macro grid a halo one row narrower than the
placement halo (``flow/pdn.tcl``). A floorplan stage run with
it (flow variant ``halo``) has stacks at all 55 straps of that rail, and a
count of the stacks over each macro's width on the first row edge outside
its placement halo reads 6 for every data SRAM and 1 or 2 for every tag
SRAM on both sides, where the grid of this run had none on the bottom
side. It has not been routed or signed off.

The floorplan check (``scripts/check_floorplan``, run in CI on the placed
block) now counts those stacks. On the final database of this run it fails
at the lower edges of all eight SRAMs, and on the floorplan with the
narrower halo it passes; ``make check_grid_bad`` removes the stacks under
bank 1's data SRAM from a good database and passes only if the check then
fails there. Port skew grew from 81 port
registers over 50 ps in the flow's own reading after the tree to 675 at
sign-off. The clock arrivals of the port registers were read in the
project's own session on the database after the tree (placement
parasitics, clock wires as M5) and on the final database with sign-off's
SS parasitics. The mean arrival grows from 372 to 662 ps, and whole unit
branches move against it:

=============================== ========= ============ ============ ========
Unit                            Port regs After tree   Final        Over
=============================== ========= ============ ============ ========
``u_return_buffer_3``           268       -21 ps       -59 ps       266
``u_return_buffer_2``           266       -22 ps       -59 ps       264
``u_request_queue_7``           109       +20 ps       +86 ps       78
``u_binv_queue_5``              31        +68 ps       +43 ps       20
``u_request_queue_3``           109       -8 ps        -31 ps       18
=============================== ========= ============ ============ ========

The fill ports of cores 2 and 3 alone give 530 of the 675, so the port
clock step needs the routed branch delays (global-route parasitics at the
least) rather than the placement estimate.

4  Setup Drop at Global Route
=============================

Setup after the tree reads -25.5 ps and after global routing -407.8 ps on
the same database. The worst endpoints were read both ways in one session.
The worst, a crossbar beat from bank 0 into core 4's return buffer, has
+191.8 ps with placement parasitics and -407.8 ps with global-route ones.
Its data path holds an AO221x1 that drives 21 fF of detoured wire:

.. code-block:: text

     5   21.0  254.3  283.2 1201.7 ^ u_return_crossbar/_08885_/Y (INVx2_ASAP7_75t_R)
     4   62.1  358.9   94.3 1295.9 ^ u_return_crossbar/place13372/Y (BUFx2_ASAP7_75t_L)
     1   21.1  292.9  696.9 1992.8 ^ u_return_crossbar/_13885_/Y (AO221x1_ASAP7_75t_SL)

Its launch register is clocked 124 ps after its capture register (group 3
behind a crossbar gate, against group 2 behind a return buffer gate). The
other endpoints among the worst 30 are bank 3's result and retry registers,
its miss entry clock gate enables and its error counts, each 300 to 450 ps
worse with global-route parasitics. The repair at global route recovers
most of it, and the slew margin above buffers such wires there.

5  Trials Rejected
==================

Two other changes were tried side by side on the same placed database and
judged at the clock tree or at global route.

``clock_tree_synthesis -balance_levels`` gave exactly the figures of the
tree without it (setup -25.55 ps, hold -51.56 ps, 83 hold buffers), so it
changes nothing on this tree and was stopped.

A setup margin of 100 ps in the repair after the tree left the worst path
unchanged (-25.66 ps) and read worse at global route: -454 ps, -65.0 ns of
TNS and -180 ps of hold before repair, against -408 ps, -125.2 ns and
-150 ps without it. Its setup repair at global route stalled at -380 ps,
where the run without the margin reached -193 ps, and it was stopped.

6  Clock Slew Trial
===================

With global-route parasitics 13 clock buffer inputs of the tree above read
more than the 320 ps slew limit at SS, the worst 699 ps at
``clkbuf_leaf_25_group_clk[2]_regs/A``. The tree's upper nets between a
group root and its leaf buffers run 200 um and more on M4 and M5 (one such
net of group 0 on the port clock run held 87 um of M4, 145 um of M5 and
51 fF). A tree built with ``-distance_between_buffers 60
-sink_clustering_max_diameter 40`` left 2 clock buffer inputs over the
limit, both on leaves of bank 1's crossbar output gate (437 and 412 ps).
After the tree it read -16.9 ps of setup and -59.9 ps of hold (against
-25.5 and -51.6 ps), but at global route -512 ps of setup and -252 ps of
hold before repair (against -408 and -150 ps), and its setup repair there
ended at -258 ps (against -193 ps). It was stopped in the hold repair, to
leave memory for the detailed route of the run in section 3, and is not
in the flow.

7  Repair on the Routed Block
=============================

The routed database of the port clock run was read in the project's own
session with OpenRCX extraction and the flow constraints. It gives
sign-off's figures (setup -817.44 ps, hold -13.60 ps). ``repair_timing`` on
it stopped with an error in both forms that were tried, so the flow has no
repair after detailed routing:

.. code-block:: text

   with global_route -start_incremental:
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_request_queue_5.epoch\[0\]$_SDFFE_PN0P_/QN' and net
   'u_request_queue_5.epoch_next\[0\]' at grid (93765, 93765): found route
   to 1 pins, expected 7

   with the extracted parasitics alone: the process ended on a segmentation
   fault (make: Error 139) after "Found 735 endpoints with setup violations"
