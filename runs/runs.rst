.. ============================================================================
.. runs.rst   Implementation runs of the cache
.. ============================================================================

===========================
L1.5 Instruction Cache Runs
===========================

1  Runs
=======

The implementation runs made so far are listed below, with the ORFS engine
and the project's Tcl on 8 threads (detailed routing on 14), at
``RETURN_DEPTH`` 2. The second column names the commit or working state of
each run. The first five stop at placement or global route, and the later
ones, with the RTL of commit 8ce8862, run on to the clock tree and beyond.
Timing is with the flow
constraints, setup at the slow corner and, from the clock tree on, hold at
the fast one.

==================== ================= ============ =========== =========== ======== ========= ======= =====================
Run                  Commit or state   Stage        WNS         TNS         Hold     Overflow  DRC     Area
==================== ================= ============ =========== =========== ======== ========= ======= =====================
first synthesis      4df8ed1           synthesis    not timed   not timed   not run  not run   not run 7,446 um2 of cells,
                                                                                                       12,108 um2 of macros
placement at 0.50    4df8ed1,          global route not         not         not run  93        not run not recorded
                     PLACE_DENSITY                  recorded    recorded
                     0.50
placement at 0.42    4df8ed1,          global route 0 ps placed 0 placed    not run  0         not run 21,030 um2 in a
                     PLACE_DENSITY                  -136 ps     -333 ns                                43,856 um2 core
                     0.42, ``scan_en``              routed      routed                                 (47.95%)
                     at 400 ps
groups retuned       working tree      global route 0 ps placed 0 placed    not run  0         not run 21,024 um2 in a
                     after 0afd157,                 -84 ps      -201 ps                                43,856 um2 core
                     ``scan_en`` at                 routed      routed                                 (47.94%)
                     0 ps
grant stage and      arbiter and       global route 0 ps placed 0 placed    not run  0         not run 21,119 um2 in a
beat parity          parity select                  -279 ps     -9,475 ps                              43,856 um2 core
restructured         restructured                   routed      routed                                 (48.16%)
first clock tree     97ca3cc           clock tree   -209 ps     -320 ps     -56 ps,  not run   not run not recorded,
                                                                            buffer                     12,968 hold
                                                                            limit                      buffers
clock tree, counter  f62e91a           clock tree   -36 ps      -34 ps      -11 ps   not run   not run 22,804 um2
moved, test ports                                                                                      (52.00%), hold
from the pin                                                                                           cells 10.45%
chains by clock leaf 6c6d6ec           global route -16 ps CTS  -23 ps CTS  -12 ps   172       not run 22,470 um2
                                                                            CTS                        (51.24%) at CTS,
                                                                                                       hold cells 7.54%
own global route     b2f9b36           detailed     -304 ps     -43,402 ps  -165 ps  272       24,863  as above
stage, 10 rounds                       route,       routed      routed      routed             round 0
                                       first three
                                       rounds
first routed block   b2f9b36           GDS          -315 ps     -69,650 ps  -159 ps  272       0       22,470 um2 (51%)
                                                    sign-off,   sign-off,   func,              routed,
                                                    func SS     func SS     -736 ps            5 V7
                                                                            capture,           markers
                                                                            -970 ps            in the
                                                                            shift              deck's
                                                                                               sample
second run, fixes    08d8ebb           GDS          -313 ps     -78,210 ps  -14 ps   127       0       52.23%
of the first routed                                 sign-off,   sign-off,   func                       utilization,
block                                               func SS     func SS     FF,                routed, hold cells
                                                                            -10 ps             deck    10.23% of
                                                                            capture,           passes  cell area
                                                                            shift
                                                                            met
third run, scan_out  f34be18           global route -311 ps     -55,413 ps  -226 ps  116       not run not recorded
buffers, ring tap                      repair,      routed      routed      routed
repeater, pad feed                     stopped
points
port clock balancing 8724238           GDS          -817 ps     -237.2 ns   -13 ps   142       0       51.98%
(``balanced``)                                      sign-off,   sign-off,   func FF            routed, utilization,
                                                    func SS     func SS                        deck    hold cells
                                                                                               passes  9.25% of
                                                                                                       cell area
grid of M5 0.216,    29e930b           detailed     -337 ps     -56,129 ps  -63 ps   191       not run not recorded
M8 and M9 2.0 um                       route round  routed      routed      routed
(``grid``)                             0, stopped
hold repair keeps    26bb5fc           GDS          -276 ps     -84.2 ns    -29 ps   152       0       52.19%
setup, guarded test                    sign-off,    sign-off,   sign-off,   func FF            routed, utilization,
modes, slew margin                     whole        func SS     func SS                        deck    hold cells
(``base``)                                                                                     passes  9.28% of
                                                                                                       cell area
setup margin 100 ps  26bb5fc with      global route -380 ps     not         -180 ps  not       not run not recorded
after the tree       a 100 ps setup    setup        routed,     recorded    routed,  recorded
(``margin``)         margin after the  repair,      stalled                 before
                     tree              stopped                              repair
tree with buffer     26bb5fc with      global route -258 ps     not         -252 ps  not       not run not recorded
distance 60 um,      those tree        hold repair, routed      recorded    routed,  recorded
clusters 40 um       settings          stopped                              before
(``slew``)                                                                  repair
ECO on the routed    working tree      routed block -188 ps     -19.2 ns    not      not run   not run not recorded
block, delay cells   after 1da17ec     ECO, stopped routed,     routed,     recorded
taken off, on                          in detailed  before      before
``base``                               route        routing     routing
hold rebalance,      0e891d5           GDS          -226 ps     -17.96 ns   -23 ps   175       0       52.03%
narrower macro grid                                 sign-off,   sign-off,   func FF            routed, utilization,
halo (``halo``)                                     func SS     func SS                        deck    hold cells
                                                                                               passes  8.85% of
                                                                                                       cell area
trunk nets kept free 047959d           global route -356 ps     -43.7 ns    -242 ps  not       not run not recorded
of port registers,                     repair,      routed      routed      routed   recorded
taken back                             stopped
(``leaf``)
release of 8e68d06   8e68d06           global route -258 ps     -58.2 ns    -10 ps   175       not run not recorded
(``base``)                             repair,      routed      routed      routed
                                       failed on
                                       an edited
                                       script
clock balance at     a01b573           GDS          -136 ps     -5.13 ns    -22 ps   175       0       52.12%
global route,                                       sign-off,   sign-off,   func FF            routed, utilization,
clock leaves                                        func SS     func SS                        deck    hold cells
(``bal``)                                                                                      passes  9.44% of
                                                                                                       cell area
routed repair, one    working tree      GDS          -43.6 ps    -1.02 ns    -2.1 ps  175       0       52.20%
pass (``bal2``)      after a01b573                  sign-off,   sign-off,   func FF            routed, utilization,
                                                    func SS     func SS                        deck    hold cells
                                                                                               passes  9.73% of
                                                                                                       cell area
routed repair, two    8641ec3 on        GDS          -24.8 ps    -0.50 ns    met      175       0       52.21%
passes (``bal3``)    ``bal2``                       sign-off,   sign-off,                      routed, utilization,
                                                    func SS     func SS                        deck    hold cells
                                                                                               passes  9.78% of
                                                                                                       cell area
release of 56959b9   56959b9           global route -41.2 ps    -1.24 ns    -6.1 ps  not       not run not recorded
(``base``)                             repair,      routed      routed      routed   recorded
                                       stopped at
                                       the route
                                       stage
ECO stage, first     working tree      GDS          -18.6 ps    -0.12 ns    met      175       0       not recorded
pass only, on        after 56959b9                  sign-off,   sign-off,                      routed,
``bal3`` (``eco4``)                                 func SS     func SS                        deck
                                                                                               passes
ECO stage, two       c0b3595 on        GDS          -20.8 ps    -0.076 ns   met      175       0       52.24%
passes, on ``bal3``  ``bal3``                       sign-off,   sign-off,                      routed, utilization,
(``eco6``)                                          func SS     func SS                        deck    hold cells
                                                                                               passes  9.80% of
                                                                                                       cell area
release of 65c4c5a   65c4c5a           ECO pass 1,  -43.1 ps    -0.34 ns    -7.6 ps  not       not run not recorded
(``base``)                             stopped in   flow        flow        flow     recorded
                                       pass 2 by    extraction  extraction  extr.
                                       EST-0104
ECO pass of the new  working tree      GDS          -10.79 ps   not         +10.1 ps not       not run 52.25%
steps on ``eco6``    after 2670a50                  predicted,  recorded    decision recorded          utilization,
(``eco7``)                                          sign-off                                           hold cells
                                                    not run                                            9.83% of
                                                                                                       cell area
release of 765f0af   765f0af           GDS          -17.7 ps    -0.074 ns   +8.3 ps  not       0       52.22%
(``base``)           (documents of                  sign-off,   sign-off,            recorded  routed, utilization,
                     d62d1e6)                       func SS     func SS                        deck    hold cells
                                                                                               passes  9.74% of
                                                                                                       cell area
release of 3e082f6   3e082f6           ECO pass 1   -2.35 ps    -3.70 ps    +10.01   not       0 after not recorded
(``base``)                             edits        predicted   predicted   ps pred. recorded  route
                                                    (route      (route                         stage
                                                    stage       stage
                                                    -167.40 ps) -4.19 ns)
release of 1e63e2f   1e63e2f (flow     ECO pass 1   as 3e082f6  as 3e082f6  as       not       0 after not recorded
(``base``)           files of          route, lost  to the      to the      3e082f6  recorded  route
                     3e082f6)          with its     digit       digit                          stage
                                       machine
release of 2369a08   2369a08, RTL      GDS          -11.5 ps    -0.021 ns   +0.15 ps not       0 after 53.00%
(``base``)           mended (flow of                sign-off,   sign-off,   sign-off recorded  each    utilization,
                     e71be1e)                       func SS     func SS                        route   hold cells
                                                                                                       11.50% of
                                                                                                       cell area
new ECO steps        2369a08, ECO      GDS          -24.5 ps    -0.028 ns   +7.1 ps  not       0 after 52.33%
(``base``)           flow of 6498afc                sign-off,   sign-off,   sign-off recorded  each    utilization,
                                                    func SS     func SS                        route   hold cells
                                                                                                       9.09% of
                                                                                                       cell area
old RTL again        765f0af           global route -41.23 ps   -1.244 ns   -6.10 ps not       not run hold cells
(``base``)                                                                           recorded          9.26% of
                                                                                                       cell area
clean build of       8f434d2 (route    ECO pass 1   -22.98 ps   -0.131 ns   +5.74 ps not       0 after not recorded
8f434d2 (``base``)   stage as          decision     predicted   predicted   pred.    recorded  route
                     779f061)                       (routed                                    stage
                                                    -149.53 ps)
==================== ================= ============ =========== =========== ======== ========= ======= =====================

WNS and TNS marked placed or CTS use placement parasitics, and those marked
routed use global-route parasitics. In the run at 0.42 the routed figures come from
``scan_en`` paths only (Run Record: Placement Density, section 3), and in the
last run from nets in bank 3 that global routing detoured (Run Record: Grant
Stage and Beat Parity).

The last three rows ran side by side as flow variants (``make VARIANT=``),
each from the placed database of its commit. The run of commit f34be18 was
stopped in its global-route repair once the port clock step was ready, and
the run of the new grid was stopped in the first round of detailed routing,
which it could not finish in the time left for its sign-off. Their figures
after global route are those of ``flow/grt.tcl`` (Run Record: Port Clock
Balancing, Run Record: Power Grid). The run ``balanced`` was read by one
whole sign-off run, ``signoff run signoff/l15_icache.toml -D
variant=balanced --record``, from a checkout of its commit. That command
writes ``runs/signoff.csv``, which now holds the figures of the later run
``base``.

The last three rows ran side by side from one placed database of the grid
of commit 29e930b (Run Record: Hold Repair and Setup Slack). The run
``base`` was read by one whole sign-off run from the working tree of commit
26bb5fc, whose figures are in ``runs/signoff.csv``. The other two were
stopped at global route. A fourth, with ``clock_tree_synthesis
-balance_levels``, gave the same tree as ``base`` and was stopped after it.

The ECO on the routed block ran on the final database of ``base`` and was
stopped in its detailed route, which routed the whole block again (Run
Record: Hold Rebalance and Clock Trunk Layers, section 2); its figures are
the script's own, with parasitics extracted before the change. The run
``halo`` started from the floorplan with the narrower macro grid halo and
was read by one whole sign-off run from the working tree of commit
0e891d5, ``signoff run signoff/l15_icache.toml -D variant=halo --record``,
whose figures are now in ``runs/signoff.csv``. The run ``leaf`` started
from the placed database of ``halo`` and was stopped after its global
route, whose port skew and hold read worse (Run Record: Hold Rebalance and
Clock Trunk Layers, section 6).

The release of commit 8e68d06 ran ``make signoff`` from an empty build
folder and stopped at the end of its global-route stage, on its own script
edited during the run; its figures are that stage's own. The run ``bal``
started from its clock tree database and was read by one whole sign-off run
from a checkout of commit a01b573, ``signoff run signoff/l15_icache.toml -D
variant=bal --record``, whose figures are now in ``runs/signoff.csv`` (Run
Record: Clock Balance at Global Route).

The run ``bal2`` started from the routed block of ``bal``: its block was
extracted, the repair decided from those parasitics on the database before
its detailed route, and the block routed again (Run Record: Repair with
Routed Parasitics). It was read by one whole sign-off run, ``signoff run
signoff/l15_icache.toml -D variant=bal2 --record``. Its overflow is that
of the global route of ``bal``, which it kept. The run ``bal3`` made a
second such pass on the routed block of ``bal2``, with the code of commit
8641ec3, and was read by one whole sign-off run, ``signoff run
signoff/l15_icache.toml -D variant=bal3 --record``, whose figures are now
in ``runs/signoff.csv``.

The release of commit 56959b9 ran ``make signoff`` from an empty build
folder through synthesis, floorplan, placement, the clock tree and the
global-route stage (85 s, 60 s, 5, 6 and 26 minutes), whose repair
ended at -41.23 ps of setup, -6.10 ps of hold and -1.24 ns of TNS, the
same figures to the hundredth as the clock balance run ``bal`` gave from
the same scripts. It was stopped at the start of the route stage, before
its first detailed route, to give the machine's memory to the detailed
routes of the ECO stage, since two detailed routes do not fit side by side
(about 37 GB each). The run ``eco4`` tried the first pass of the ECO stage
on the routed block of ``bal3`` (Run Record: Change on the Routed Block)
and was read by one whole sign-off run without ``--record``. The run
``eco6`` made both passes of the committed stage on that block, and was
read by one whole sign-off run, ``signoff run signoff/l15_icache.toml -D
variant=eco6 --record``, whose figures are now in ``runs/signoff.csv``.

The release of commit 65c4c5a ran ``make signoff`` from an empty build
folder and stopped in the decision session of its second ECO pass with
EST-0104 (Run Record: Release of the Three-Pass ECO Flow). The run
``eco7`` applied one decision session of commit 2670a50's steps to the
final block of ``eco6`` and routed it (Run Record: Change on the Routed
Block, section 6); its own checks passed, and its whole sign-off run was
cut off when the machine stopped, so it has no sign-off figures and no
row in ``runs/signoff.csv``.

The release of commit 3e082f6 stopped in the route of its first ECO pass
when its machine was replaced, and the release of commit 1e63e2f, with
the same flow files, started again from an empty build folder on the new
machine and repeated its figures to the digit up to that route (Run
Record: Release of the Three-Pass ECO Flow, sections 10 and 11). It was
lost with its machine in the same route.

The release of commit 2369a08, the first with the mended RTL, ran from an
empty build folder on a faster machine through the route stage and the
first ECO pass, each routed with no violation, and its second pass's
decision session stopped twice at the same sizing move with a segmentation
fault in OpenROAD's global router callback (Run Record: Release of the
Three-Pass ECO Flow, section 12). The row gives the first pass's routed
result as that session read it.

The clean build of commit 8f434d2 ran ``make signoff`` from an empty
build folder, after ``make signoff`` from a clean checkout of 779f061 had
failed sign-off on slew in bank 2. It repeated the release of 2369a08 to
the global route, routed in 22 rounds where that release took 34, and its
first ECO pass's decision read the routed block at -149.53 ps (Run
Record: Release of the Three-Pass ECO Flow, section 17). The row gives
that decision's prediction. ``make signoff`` of commit a82634c then ran on
from its route stage with the new port register and leaf drive steps; its
first ECO pass routed with no violation, and the second pass's decision
read that block at -16.93 ps of setup and -36.71 ps of hold in func
(section 18). It stopped after the second pass's edits.

The release of commit 765f0af ran ``make signoff`` from an empty build
folder on a slower machine, through the route stage (no detailed-route
violation), and was stopped in the detailed route of its first ECO pass
to end the working session. The same build folder then resumed at that
pass and ran to the end of sign-off (SIGNOFF FAIL: setup open, slew at six
repeater pins failed, clocks failed only on its pending row), and the row
gives that sign-off run (Run Record: Release of the Three-Pass ECO Flow,
sections 8 and 9).

The detailed route of the global-route run went on to finish with no
violation, and sign-off then ran on the routed block in parts (Run Record:
First Routed Block). The static IR drop was estimated on
the placed database of the density 0.42 run (Run Record: IR Estimate). ``signoff --early`` on the
placed database passes lock, placement (taps), exceptions, constrained and
sdc, with the verdict SIGNOFF PARTIAL and 13,244 scan-in pins not yet driven.

The last run gives ``scan_en`` a zero input delay against ``clk`` in the
flow constraints and places the netlist with the shift group table retuned
per unit. Synthesis then gives 52,751 instances, the groups hold 25.27,
25.39, 24.75 and 24.58% of the 13,244 scan flops, each with all four banks,
and global route has no overflow. With global-route parasitics the worst
path runs from bank 3's arbiter to its tag SRAM read address:

.. code-block:: text

   u_bank_3/u_arbiter.next_core[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)   118.7
   ...  eleven gates and four repeaters of the round-robin and set select
   u_bank_3/u_tag_sram/u_macro/raddr_in[1] (fakeregfile_64x64)           1004.4
   data required time                                                    920.0
   slack (VIOLATED)                                                      -84.4

The ``scan_en`` paths now keep 144 ps. The three worst endpoints of the clk
group (-84.4, -55.2 and -26.3 ps) all lie in bank 3's grant stage, and the
TNS is -201 ps.

2  Records
==========

The records below hold the runs that decided something.

============================== ==============================================
Record                         Decision
============================== ==============================================
Run Record: Sizing             ``RETURN_DEPTH`` stays 2
Run Record: Placement Density  ``PLACE_DENSITY`` 0.42
Run Record: Mutation Netlist   tag write masks written with fixed
Reading                        part-select starts
Run Record: Model Checking     grants carry their request's epoch
Run Record: First Clock Tree   insertion delay kept, counter beside the root
                               gates, test ports timed from the pin, chains
                               stitched again by clock leaf
Run Record: First Global Route clock net rules cleared, own global route
                               stage leaving overflow to the detailed router
Run Record: First Routed Block chain-end port buffers kept to the port, repair
                               at global route and in the test modes, shift
                               ports on their group clocks, ring test clock
                               tap, counter beside the root gates, M7 landing
                               ends, constant bank bits out of registers
Run Record: Power Grid         feed points along each pad, M5 straps of
                               0.216 um, M7 landings every 5.376 um, M8 and
                               M9 at 2.0 um, estimate counting SRAM power as
                               sign-off does
Run Record: Port Clock         unit gates and port registers moved onto the
Balancing                      mean clock arrival after the tree
Run Record: Hold Repair and    hold buffers keep setup slack, test modes
Setup Slack                    leave nets with functional setup under 150 ps
                               untouched, slew repaired to 80% of its limit
Run Record: Hold Rebalance and delay cells taken off failing setup paths
Clock Trunk Layers             before detailed routing, narrower macro grid
                               halo
Run Record: Clock Balance at   port registers balanced with global-route
Global Route                   parasitics, registers off upper tree nets,
                               SRAM clock pins on leaf buffers of their own
Run Record: Repair with        each detailed route extracted and the repair
Routed Parasitics              decided again from it before routing again,
                               constraints read after the parasitics
Run Record: Change on the      ECO stage on the routed database, clock
Routed Block                   buffers at far sinks, port registers and gates
                               moved onto earlier clock nets, repeaters;
                               threshold swaps after the incremental global
                               route, later clock at failing registers
Run Record: Release of the     route stage ends with the first detailed
Three-Pass ECO Flow            route; a resizer command before any direct
                               edit in the ECO sessions (EST-0104)
============================== ==============================================
