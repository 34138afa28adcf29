.. ============================================================================
.. release.rst   Run record of the release of the three-pass ECO flow
.. ============================================================================

=====================================================
Run Record: Release of the Three-Pass ECO Flow
=====================================================

1  Cause
========

No commit had yet been rebuilt from a clean checkout through routing,
the ECO stage and sign-off. With the route stage's two routed passes, each
a full detailed route of about 75 minutes, and the two ECO passes after
them, such a rebuild took about seven hours, longer than a working
session.

2  Fix
======

Commit 65c4c5a ends the route stage with the first detailed route and
moves the repair with routed parasitics into the ECO stage, now three
passes that keep the wiring of untouched nets in place of the two full
reroutes. The parts of ``make signoff`` after the final stage (both
sign-off configurations, the own checks and the views) run side by side.

3  Run
======

``make signoff`` ran in a clean clone of commit 65c4c5a with an empty
build folder (release of 65c4c5a). The stages took the times below.

=============== ============ ==============================================
Stage           Time         Result
=============== ============ ==============================================
synth           123 s        as before
floorplan       86 s
place           356 s
cts             413 s
grt             1,764 s
route           3,783 s      first detailed route 51 minutes on 14 threads,
                             no violation, 37.4 GB peak
eco, pass 1     60 minutes   1,021 edits; routed at the third attempt
eco, pass 2     stopped      decision session stopped with EST-0104
=============== ============ ==============================================

The first ECO pass read the routed block with the flow's own extraction at
setup -167.4 ps (TNS 4.19 ns), hold -20.8 ps and 73 of 3,869 port
registers over 50 ps, and wrote 1,021 edits: 6 clock buffers at far
sinks, 6 port registers moved and one delayed, 85 hold buffers taken off
failing setup paths, 92 cells sized (78 of them threshold swaps), 26
drivers upsized, 16 repeaters and 789 HB1 cells, for a predicted setup of
-21.1 ps and hold of +10.0 ps. Its detailed route stopped twice with
DRT-1231, on ``u_binv_queue_7.binv_valid`` and on
``u_request_queue_4.queue_entry[1].line[5]`` (scan enable pins), and
finished at the third attempt in 30 minutes, with no violation.

The second pass then read the routed result at setup -43.1 ps (TNS 338
ps), hold -7.6 ps and 26 port registers over 50 ps, the worst at +53.7
ps. Its port register step moved the clock pin of
``u_binv_queue_7.u_port_gate`` to an earlier net, and the hold buffer step
after it stopped the session:

.. code-block:: text

   [INFO FLW-0985] 3869 port registers, 0 over 50 ps from the mean, worst +43.0 ps.
   worst slack max -43.14
   worst slack min -31.99
   [ERROR EST-0104] inconsistent parasitics state
   Error: hold_rebalance.tcl, 811 EST-0104

The parasitics estimator refuses a resizer command while it holds nets
whose parasitics were made invalid outside such a command, as the clock
pin move (``connect_pin`` and ``disconnect_pin``) makes them. In the
earlier ECO runs the clock step had inserted buffers before the first
move, and no session stopped. The decision session of commit 2670a50,
run again on the same routed block and parasitics, inserted three clock
buffers first and ran to the end. 
OpenROAD's parasitics estimator explains the order. Its first estimate
registers a database callback that records every net a netlist edit
touches; the incremental parasitics guard, which every resizer command
(``insert_buffer``, ``remove_buffers``, ``repair_timing``) opens, refuses
to start while such nets are recorded (EST-0104), and it takes the
callback off when it closes. A direct edit before the first resizer
command therefore stops the next one; after any resizer command, direct
edits pass unrecorded. A probe on the flow's own ``gcd`` design, placed
for ASAP7, showed both: a ``disconnect_pin`` and ``connect_pin`` after
``estimate_parasitics -placement`` made the following ``insert_buffer``
stop with EST-0104, and a ``remove_buffers`` on a register first (RSZ-0097,
not a buffer; no cell removed) let the same edits and the same
``insert_buffer`` run.

The ECO script now runs that ``remove_buffers`` once, and stops with FLW
992 if the cell count changes, before any edit, in both the decision and
the apply session; a clock pin moved in a decision session gives both
nets placement estimates in place of their extracted parasitics, as the
resizer's own edits get them. This has not yet run on the block.

4  Result and Not Run
=====================

The routed result after one pass, as the second decision session read it
with the flow's extraction, is compared below with the sign-off figures
of the routed repair run of two passes, which the decision session of the
first ECO trial read to within 0.1 ps.

=============================== ========================= =========================
Figure, func                    ``bal3``, sign-off        Release after ECO pass 1,
                                                          flow extraction
=============================== ========================= =========================
setup, func SS                  -24.8 ps                  -43.1 ps, TNS 338 ps
hold                            +5.3 ps                   -7.6 ps
port registers over 50 ps       14                        26
=============================== ========================= =========================

The release did not reach the final stage, so it has no sign-off figures,
and neither the second and third ECO passes, the views nor the own checks
ran. One pass of 1,021 edits does not reach what the two full reroutes of
the route stage reached, and the second pass, which the first two ECO
runs needed too, did not run. The sign-off figures in the README stay
those of the ECO runs on ``bal3``.

5  Release of a20e4f9
=====================

``make signoff`` ran again in a clean clone, from an empty build folder.
It was started on commit 2670a50, and the clone was brought to commit
a20e4f9, which changes only the ECO script, while the route stage ran and
before the ECO stage began, so every stage that ran used a20e4f9's files.

=============== ============ ==============================================
Stage           Time         Result
=============== ============ ==============================================
synth           105 s
floorplan       69 s
place           292 s
cts             365 s
grt             1,515 s
route           3,882 s      first detailed route, no violation
eco, pass 1     stopped      decided and applied; its detailed route
                             stopped twice with DRT-1231 and was in its
                             third attempt when the run was stopped
=============== ============ ==============================================

The decision session of pass 1 read setup -186 ps before its steps and
wrote 1,062 edits: 85 hold buffers taken off failing setup paths, 118
cells resized, no later clock buffer (FLW-0991), 26 drivers upsized, 16
repeaters and 799 delay cells, for a predicted setup of -21.06 ps (TNS 93
ps) and hold of +10.01 ps. Both sessions ran the new ``remove_buffers`` on
a register first (RSZ-0097, no cell removed). The apply session made 91
threshold swaps after the global route, keeping their wires (FLW-0990),
and counted 878 cells changed but 0 nets unrouted for the detailed router
(FLW-0980); that count has not been read further, and whether the
resizer command before the edits changes which nets keep their wires is
open.

The run was stopped in the third detailed-route attempt of pass 1, about
six hours into the working session, so that the session could end between
runs. The decision session's port step moved six clock pins, gave two
registers leaf buffers of their own and delayed one (FLW-0984), and the
session ran to the end; whether a buffer insertion came before the first
move was not read from the log, so it is not shown that the fix met the
case that stopped the release of 65c4c5a. The second and third ECO
passes, the final stage and sign-off did not run.

6  Release of 765f0af
=====================

``make signoff`` ran again in a clean clone, from an empty build folder,
on a new machine whose flow stages take 2.4 to 2.9 times as long as before.
It was started on commit ef7041f, stopped when the clock tree stage had
ended, and started again on commit c94e3d4, which makes each ECO pass a
stage of its own. The stages synth to cts then read "up to date", so their
inputs were the same to the byte. Commit 765f0af, which changes only a
message of the ECO script, was brought in before the route stage began,
so every stage from the route stage on ran from the files of 765f0af.

The stages took the times below.

=============== ============ ==============================================
Stage           Time         Result
=============== ============ ==============================================
synth           212 s        as before
floorplan       154 s
place           668 s
cts             822 s
grt             3,705 s      setup -41.23 ps (TNS 1.244 ns), hold -6.10 ps
route           11,166 s     first detailed route 2 h 39 min on 14 threads,
                             18 rounds, no violation, 37.3 GB peak
eco, pass 1     stopped      decided in 6 minutes and applied in 4 (1,057
                             edits); its detailed route was stopped
=============== ============ ==============================================

The global-route stage ended with the figures of the release of 56959b9
(-41.2 ps, 1.24 ns, -6.1 ps), so the flow repeats at its fixed thread
counts on the new machine.

The first detailed route left 48,532 violations after its first round,
14,894 after the second and none after the eighteenth, with 1,014,487 um of
wire and 921,926 vias. The ECO stage's first pass then extracted the routed
block, and its decision session read it at setup -166.01 ps (TNS 4.53 ns)
and hold -21.47 ps, close to the release of 65c4c5a (-167.4 ps, 4.19 ns,
-20.8 ps), whose route stage ran an earlier version of the same
scripts. It wrote 1,057 edits, in the order of the table below, for a
predicted setup of -16.76 ps (TNS 69 ps) and hold of +10.00 ps.

======================================== ======================================
Step                                     Result
======================================== ======================================
resizer command that changes nothing     RSZ-0097, no cell removed
clock buffers at far sinks               6 buffers, 1 driver upsized
port registers                           91 over 50 ps (worst +76.7 ps) to 2
                                         (+64.0 ps); 7 moved, 2 leaf buffers,
                                         1 delayed
hold buffers on failing setup paths      86 taken off; setup -166.01 to
                                         -138.46 ps
sizing                                   104 cells; setup to -16.76 ps
later clock                              none (FLW-0991)
slew drivers                             34 upsized
repeaters                                17
delay cells                              797; hold -33.76 to +10.00 ps
======================================== ======================================

A clock buffer insertion came ahead of the first clock pin move, and the
resizer command that changes nothing ahead of both. The apply session
counted 877 changed cells on 1,554 nets, none of which still had its
wiring (FLW-0993, section 7), and made 85 threshold swaps after the global
route. The detailed route of the changed block stopped about 10 minutes
in with DRT-1231 on the scan enable pin of ``u_binv_queue_7.binv_valid``,
the pin of the first failure in the release of 65c4c5a and in the ECO run
``eco6``. The stage unrouted that net (FLW-0998) and routed again, and
the run was stopped in that second attempt, about 5.5 hours into the
working session, so that the session could end between runs.

The build folder keeps every stage up to the route stage with its stamp,
so ``make signoff`` in the same clone starts again at the first ECO pass.
The decision and apply sessions took 10 minutes together, so the
incremental global route that the resizer runs around each command in the
apply session costs little.

On this machine the stages to the end of the route stage took 4.6 hours,
against 1.7 hours before. At that ratio each ECO pass takes about 2.5
hours and sign-off about 3, so a whole release takes about 15 hours. Each
ECO pass is therefore a stage of its own with its routed result kept
(``5_4_eco_PASS_routed``), so that a run stopped at the end of a working
session loses at most one pass.

7  Unrouted Nets in the Apply Session
=====================================

The apply session of the first ECO pass of the release of a20e4f9 counted
878 changed cells and 0 nets unrouted (FLW-0980). A probe on the
platform's routed ``gcd`` block, in the order of the apply session
(global-route parasitics, incremental global route started, then the
edits), counted the nets with wiring after each command:

=============================================== ===========================
Command                                         Nets with wiring
=============================================== ===========================
loaded, fillers removed, estimate               431
``global_route -start_incremental``             431
``remove_buffers`` on a register (RSZ-0097)     431
resize of one inverter (INVx1 to INVx2)         431
``insert_buffer`` on another net                428
``global_route -end_incremental``               428
threshold swap of another inverter after it     428
=============================================== ===========================

With global-route parasitics the resizer runs an incremental global route
of its own around each command, and its end takes the wiring off every net
changed since the session's incremental route started: the buffered net
and both nets of the resized inverter lost theirs at the ``insert_buffer``.
The apply session's edit file ends with the delay cells, which are
``insert_buffer`` commands, so every changed net had lost its wiring before
the count, and the count of 0 was right. No changed net can keep its old
wire, since ``global_route -end_incremental`` takes the wiring off every
changed net that still has it. With placement parasitics a first probe
showed the same end, with the wires kept until ``-end_incremental``. The
threshold swap after the global route kept its wiring. The message, now
FLW-0993, also gives the number of nets of the changed cells.

Flow messages now have one id each: FLW 980 to 982 and 985 to 987 had
been used by the clock balance or clock leaf steps and by the ECO script
alike.

8  Release of 765f0af, Resumed
==============================

The build folder of section 6 was kept, and commit d62d1e6, which changes
only documents, was brought into the clone, so that the stages from synth
to route read "up to date" and ``make signoff`` started again at the first
ECO pass. Its extraction, decision and apply sessions repeated the
figures of section 6 to the digit.

The detailed route of the first pass stopped twice with DRT-1231, each
time about 10 minutes in, and routed at the third attempt:

.. code-block:: text

   [ERROR DRT-1231] Pin u_binv_queue_7.binv_valid$_SDFFE_PN0P_/SE does not have access point
   [ERROR DRT-1231] Pin u_bank_1/u_arbiter/route\[0\].tag\[17\]$_DFF_P_/SI does not have access point
   [INFO DRT-0267] cpu time = 10:10:17, elapsed time = 01:20:35, memory = 32095.81 (MB), peak = 37351.70 (MB)

Neither cell has a new or moved cell within 2 um in its row or the rows
beside it, so the error does not come from a new neighbour. The third
attempt went from 6,858 violations after its first round to none after
thirteen, with 1,013,719 um of wire and 926,714 vias. The pass took
8,558 s in all. The second pass's decision session read its routed
result:

========================== ================ ==================== ================
Figure                     Pass 1 predicted Pass 1 routed        Pass 2 predicted
========================== ================ ==================== ================
setup, func SS             -16.76 ps        -37.92 ps            -14.98 ps
setup TNS                  0.069 ns         0.522 ns             0.051 ns
hold, func FF              +10.00 ps        -6.01 ps             +10.01 ps
port registers over 50 ps  2                26 (worst +54.2 ps)  0 (+42.7 ps)
========================== ================ ==================== ================

The second pass wrote 124 edits: 2 clock buffers at far sinks and one
driver upsized, one port register moved to an earlier leaf net, 5 hold
buffers taken off failing setup paths, 14 cells resized, 6 slew drivers
upsized, 9 repeaters and 86 delay cells. The later clock step again left
the five miss entry gate enables of bank 1 (-15.0 to -5.3 ps), under the
rule that section 7 of Run Record: Change on the Routed Block replaces.
The apply session changed 113 cells on 227 nets and made 5 threshold
swaps after the global route.

The detailed route of the second pass needed no second attempt: 53
minutes on 14 threads, from 1,437 violations after the first round to none
after the ninth, with 1,013,715 um of wire and 927,384 vias. The pass took
4,066 s. The third pass read its result, and the later clock step placed
buffers for the first time in a release, one each at three of bank 3's
``error_count`` registers and at its ``result_retry[2]``:

========================== ================ ==================== ================
Figure                     Pass 2 predicted Pass 2 routed        Pass 3 predicted
========================== ================ ==================== ================
setup, func SS             -14.98 ps        -31.29 ps            -15.06 ps
setup TNS                  0.051 ns         0.107 ns             0.065 ns
hold, func FF              +10.01 ps        +5.06 ps             +10.01 ps
port registers over 50 ps  0 (+42.7 ps)     0 (+43.0 ps)         0 (+43.0 ps)
========================== ================ ==================== ================

The third pass wrote 40 edits (2 clock buffers at far sinks, 21 cells
resized, 4 later clock buffers, 1 slew driver, 4 repeaters and 8 delay
cells), and its apply session changed 29 cells on 54 nets and made 11
threshold swaps after the global route. Each pass has routed about 16 to
21 ps worse than its decision predicted, and the worst routed endpoint was
each time a ``route[7]`` tag register of bank 0's arbiter (``tag[11]``
after the first pass, ``tag[4]`` after the second). Run Record: Change on
the Routed Block, section 8, traces the gap.

The first pass's decision session could not find one hold buffer of the
AXI read master in the extracted parasitics (STA-1648 and STA-1650, 16
warnings), whose instance name repeats its module path three times
(``u_axi_read_master/u_axi_read_master/u_axi_read_master/hold255462687326888``).
That session timed the buffer's output net ``u_axi_read_master/net26887``
without its connection to the driver. The second pass's session printed
no such warning. Whether sign-off's extraction meets the same name has not
been read.

9  Final Stage and Sign-off of the Release
==========================================

The third pass routed at the first attempt in 36.5 minutes and took
3,235 s in all, and the final stage wrote the GDS in 404 s. ``make
signoff`` then ran both sign-off configurations, the own checks and the
views side by side. The own checks all passed on the final block:

============================== ============================================
Check                          Result
============================== ============================================
staggered shift simulation     32 chains, 0 mismatches, 0 root gate edge
                               errors in 8,430 clk cycles
four-state reset simulation    passes (together, short and shift)
shift groups and chains        418-419, 420-421, 409-410 and 407 flops
utilization                    52.22% (47.27% at the floorplan)
SLVT share of instances        15.57%
hold cell share of cell area   9.74%
============================== ============================================

The views were written, with the manifest naming commit d62d1e6. The
sign-off run printed these verdicts before the working session had to
end:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1058 s
   PASS  parasitics   3 of 3 items passed, 1201 s
   FAIL  electrical   16 of 19 items passed, 1202 s
   OPEN  slack        53 of 54 items passed, 1206 s
   PASS  corners      14 of 14 items passed, 1206 s

together with passes of lock, size, placement, structure, design, bench,
grid, coverage, equivalence, mutants, gate simulation, power, crossings,
macros, RTL comparison, LVS and IR drop, and the shift configuration's
power and IR drop. The electrical misses are slew at SS on the input
nets of the third pass's repeaters in bank 2 and their drivers, up to
345 ps against 320 (``u_bank_2/u_miss/eco_repeater_028021/A``), which no
later pass could read.

The whole run ended with these lines:

.. code-block:: text

   FAIL  clocks       27 of 28 items passed, 3165 s
   PASS  routing      6 of 6 items passed, 3435 s
   figures: ... setup_slack_ns=-0.017708 hold_slack_ns=0.008261 ...
   SIGNOFF FAIL l15_icache (not signed off): 26 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Setup read -17.7 ps at func SS on 7 of 28,240 endpoints (74 ps in all),
from ``u_request_queue_7.issue[0]`` to bank 0's ``route[7].tag[11]``,
against -20.8 ps on 14 endpoints in the ECO stage run ``eco6``; TT, FF and
the test modes met setup, and hold was met everywhere (worst +8.3 ps).
The clocks check failed only on its pending row, since port skew (37.2 ps
at SS) and clock slew (51.8 ps at TT) had come within their limits, and
the row has been removed. An electrical row now stands in its place. The
run was not made with ``--record``, so ``runs/signoff.csv`` has no row
for it. The whole release, from an empty build folder, took about 4.6
hours to the route stage and 5.1 hours from there to the end of
sign-off.

10  Release of 3e082f6
======================

Commit 3e082f6 carries the later clock rule of db19074, the ECO decision
that reads the extracted networks back after each resizing step (Run
Record: Change on the Routed Block, section 9), repeaters beside register
and hold buffer drivers, and each ECO pass split into two stages, its
edits and its route. It was cloned to an empty build folder and started
with ``make signoff``. The make was restarted twice at a stage boundary,
after the global route and after the route stage, so that the later
stages ran with the Makefile of 5a46ece and then of 3e082f6; the stage
inputs of the stages already built did not change, and each restart found
them up to date. The stages took the times below.

=================== ============ ==============================================
Stage               Time         Result
=================== ============ ==============================================
synth               217 s
floorplan           128 s
place               698 s
cts                 823 s
grt                 3,406 s
route               9,012 s      first detailed route, 0 violations
eco_first_edits     1,472 s      1,201 edits, predicted -2.35 ps, hold +10.01 ps
eco_first           running      DRT-1231 at the first and second attempts,
                                 third attempt running when this record was
                                 written
=================== ============ ==============================================

The first pass's decision session read the routed block at setup -167.40
ps, hold -20.79 ps and TNS 4.19 ns, as the earlier releases did. Its
sizing rounds read:

.. code-block:: text

   [INFO FLW-1003] Sizing round 1: setup -139.18 ps before, -21.06 ps with the resized nets estimated, -47.13 ps with their extracted networks.
   [INFO FLW-1003] Sizing round 2: setup -47.13 ps before, -31.73 ps with the resized nets estimated, -31.97 ps with their extracted networks.
   [INFO FLW-1003] Sizing round 3: setup -31.97 ps before, -31.97 ps with the resized nets estimated, -31.97 ps with their extracted networks.
   [INFO FLW-0975] 1201 edits written.

The release of 765f0af had predicted -16.76 ps for this pass from the
first round's estimates and routed it at -37.92 ps. The later clock step
(14 buffers) then took the prediction to -2.35 ps and the hold step put
in 886 delay cells. The route of the changed block stopped at the first
attempt on ``u_binv_queue_7.binv_valid$_SDFFE_PN0P_/SE`` (DRT-1231, the
pin of the earlier release's first stop), whose net was unrouted. The second
attempt stopped 46 minutes later on
``u_bank_2/u_arbiter/route\[2\].tag\[8\]$_DFF_P_/SE``, again a scan
enable pin, and the third attempt was running when the working session
ended. The machine was then replaced, and the build folder went with it,
so this release has no routed ECO pass.

11  Release of 1e63e2f
======================

Commit 1e63e2f has the flow files of 3e082f6; the commits between them
change only run records, the README and ``signoff/pending``. It was
cloned to an empty build folder on the new machine and started with
``make signoff``. The stages took the times below.

=================== ============ ==============================================
Stage               Time         Result
=================== ============ ==============================================
synth               255 s
floorplan           174 s
place               660 s
cts                 951 s
grt                 3,768 s      setup -41.23 ps (TNS 1.244 ns), hold -6.10 ps
route               9,073 s      first detailed route 2 h 6 min on 14 threads,
                                 14 rounds, no violation, 37.1 GB peak
eco_first_edits     1,624 s      the figures of section 10 to the digit
eco_first           lost         two nets unrouted by hand; DRT-1231 on a
                                 third pin, the next attempt lost with the
                                 machine
=================== ============ ==============================================

The global route stage ended with the figures of the releases of 56959b9
and 765f0af. The first detailed route went from 47,851 violations after
its first round to none after the fourteenth, with 921,066 vias. The
first pass's decision session read the routed block at setup -167.40 ps,
hold -20.79 ps and TNS 4.19 ns, and its sizing rounds, its 14 later
clock buffers and its prediction of -2.35 ps repeated section 10 line for
line, so the flow repeats on this machine at its fixed thread counts.

The detailed route of the changed block had stopped in section 10 with
DRT-1231 at two scan enable pins, each time after the route had run for
a while, and the loop of the stage had then unrouted each pin's net with
``flow/eco_unroute.tcl``. Since the changed block was the same, the
first attempt was stopped as soon as it began, the same script unrouted
the nets of those two pins, and ``make signoff`` was started again at the pass's
route. The attempt went through its first round (8,187 violations) and
stopped about 50 minutes in, in its second round, on another scan enable
pin, the pin of the second stop in the release of 65c4c5a:

.. code-block:: text

   [ERROR DRT-1231] Pin u_request_queue_4.queue_entry\[1\].line\[5\]$_DFF_P_/SE does not have access point

So the two nets unrouted by hand did not spare the pass a stop. The loop
unrouted that net (FLW-0998) and began the next attempt. The machine was
replaced during that attempt, and the build folder was lost with it, so
the second and third passes, the final stage and sign-off never ran. On
that machine the stages to the end of the route stage took 4.1 hours.

The router stops with DRT-1231 when a pin of a net that it must connect
in a worker has no access point inside the worker's route box
(``FlexDRWorker::initNet_term`` in the router's source, read for this
record). In the incremental route a net that still has its wiring is
taken into a worker through the ends of that wiring that lie on a pin
inside the box, so a pin whose wiring ends away from its access points
can stop the route when a worker's edge falls between the two. A first
route has no such nets, which fits the error appearing only in ECO
routes, on untouched nets, and on the long M2 scan enable pins of the
scan flops (1.02 um). A probe on the platform's routed ``gcd`` block
swapped the threshold voltage of 35 flops, and then of all 430 cells,
with their wiring kept, and routed again: no DRT-1231 in either case.
Which pins carry such wiring has not been computed on the block.


12  Release of 2369a08
======================

Commit 2369a08 mends four faults of the RTL at the ports (Run Record: Port
Faults) and gives ``scan_en`` its 1.0 ns outside share in the shift
constraints. It was cloned to an empty build folder on a new machine, whose
stages take 38 to 80% of the times of section 11, and started with ``make
signoff``; commit aa9f575, which adds ``make check_scan_enable`` to the own
checks and changes no stage input, was pulled into the clone during the
global route stage. The stages took the times below.

=================== ============ ==============================================
Stage               Time         Result
=================== ============ ==============================================
synth               98 s         52,858 instances, 13,288 flops, SLVT 26.7%
floorplan           67 s
place               304 s
cts                 524 s
grt                 2,325 s      setup -58.96 ps (TNS 4.01 ns), hold -14.87 ps
route               6,390 s      first detailed route 1 h 35 min on 14 threads,
                                 34 rounds, no violation, 36.5 GB peak
eco_first_edits     946 s        routed block -149.90 ps, hold -7.39 ps;
                                 predicted -19.60 ps, hold +9.10 ps, 554 edits
eco_first           3,474 s      one DRT-1231 stop, then routed with no
                                 violation; read by the next pass at -12.58
                                 ps (TNS 33.69 ps), hold +4.18 ps
=================== ============ ==============================================

The synthesized block has 618 instances more than that of commit e097528
(52,240), 44 of them flops, most of them the reached bits of the
back-invalidation queues. The global route stage ended 17.7 ps and 2.8 ns
of TNS worse than the releases of the old RTL (section 11), after its hold
repair: its setup repair had ended at -41.36 ps at the AXI4 master's skid
entry gate, as those releases did, and 567 hold buffers took it to -58.96
ps. The first detailed route left 40 violations after its fourteenth round,
where the earlier releases had none, around the pins of bank 2's data SRAM
and the crossbar's nets in the south band beside it, and cleared them in
round 34:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0195] Start 21st stubborn tiles iteration.
   [INFO DRT-0195] Start 34th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

The first pass's decision read the routed block 17.5 ps better in setup and
13.4 ps better in hold than the old RTL's (-149.90 ps against -167.40 ps,
-7.39 ps against -20.79 ps). Its three sizing rounds read -33.10, -20.57
and -19.49 ps with the resized nets' extracted networks, its later clock
step put 8 buffers ahead of failing registers and gates, and it predicted
-19.60 ps, on the enables of bank 0's miss entry gates and the AXI4
master's skid entry gates, against -2.35 ps for the old RTL. The port
register step moved 5 registers and gave 2 their own leaf buffer, after
which 9 registers read over 50 ps (worst +113.8 ps) against 5 before (worst
+86.9 ps). The first attempt of the pass's route stopped with DRT-1231 on
a scan input pin of an untouched net, as the first ECO route of every
release has:

.. code-block:: text

   [ERROR DRT-1231] Pin u_request_queue_0.queue_entry\[0\].line\[4\]$_DFF_P_/SI does not have access point
   [INFO FLW-0998] 1 nets unrouted for pins without access point.

The loop unrouted that net and the next attempt routed the block with no
violation. The second pass's decision session read it at setup -12.58 ps
(TNS 33.69 ps) and hold +4.18 ps, so the first pass routed 7.0 ps better
than it had predicted, where every pass of the releases of the old RTL had
routed 16 to 21 ps worse. Its port register step moved 8 registers and
left 6 over 50 ps (worst +74.3 ps), and its hold step took one hold buffer
off the worst path, the enable of the AXI4 master's skid entry 0 gate.
The first move of its sizing then stopped the session with a segmentation
fault, in the global router's database callback for a cell swap:

.. code-block:: text

   [INFO FLW-0971] 1 hold buffers taken off failing setup paths, 0 put back, 0 delay cells on their short branches.
   [INFO RSZ-0099] Repairing 5 out of 5 (100.00%) violating endpoints...
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin
    6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

``make signoff`` was started again at the same stage and stopped the
same way at the same move, so the fault repeats. The first pass's
decision session had taken 27 hold buffers off with ``remove_buffers``
and then sized 31 cells without a fault. The second pass, the third, the
final stage and sign-off have not run.

A third run of the same decision session, on a copy of the build folder,
took the hold buffer off by direct netlist edits (the disconnects, connects
and deletion that the apply session uses on a routed database) in place
of ``remove_buffers``, and stopped at the same move with the same trace.
So the buffer removal through the resizer is not the cause. A fourth run,
with ``remove_buffers`` again and the parasitics source set to placement
(``est::set_parasitics_src placement``) before each sizing round, so that
the resizer's guard would start no incremental global route, stopped the
same way, and so did runs with the hold step skipped (no buffer taken
off), with the port register moves made no-ops, and with every guide
cleared from the database before the session's first edit
(``grt::have_routes`` then reads 0; ``grt::clear_route_guides``, which the
session runs, leaves the guides of all 75,380 routed nets in place). The cause was then found by running the same session under gdb on the
copy. Breakpoints on the global router's incremental start and on the
constructor of its callback never fired, since the resizer's guard builds
that callback inline; a hardware watchpoint on the estimator's parasitics
source showed it switched from placement (1) to detailed routing (3) by
``est::set_parasitics_src`` just before the sizing, from Tcl. ``info body
repair_timing`` in OpenROAD 26Q2 shows where:

.. code-block:: text

   if { [design_is_routed] } {
     est::set_parasitics_src "detailed_routing"
   }

With that source the resizer's guard hangs the global router's callback on
the block, and the first cell swap asks the router, which holds no net in
this session (its guides are cleared), to mark one: the segmentation
fault. ``design_is_routed`` reads 1 only when every net has wires. The
second pass's routed block has no unrouted net; in the first pass the
nets of the 8 new clock buffers had none yet, so the source stayed
placement and the sizing ran. A source set before the sizing is
overwritten by ``repair_timing`` itself, which is why the fourth run
stopped too. Commit bd605f8 runs the sizing's ``repair_timing`` with
``design_is_routed`` reading 0 and logs what it read (FLW-1006), so every
pass sizes with placement estimates on the resized nets, as the first pass
did, and reads their extracted networks back after each round. On the
copy the second pass's decision then ran to its end: its sizing round
resized 3 cells and read -12.58 ps again with their extracted networks,
and it predicted setup -12.58 ps (TNS 23.62 ps) and hold +10.04 ps with 174
edits.

Its worst path, read from the same block with the flow's extraction,
starts at the port ``axi_rvalid``: 550 ps of input delay, 20.6 ps in the
hold repair's ``hold29850`` (BUFx6f) ahead of the port buffer ``input347``,
then the AND gate to the enable of the skid entry 0 gate, whose clock pin
sits 274 ps ahead of the register that the port delays refer to. That
enable has +129.0 ps of hold at FF; the hold buffer serves the AXI4
master's ``axi_rready`` and skid count registers (+13.1 ps). The hold step
of the decision takes off only hold cells (HB), and the clock step leaves
gates with port registers below them. Commit 64b1248 adds
``flow/eco_hold_bypass.tcl`` to the second and third passes: after the
decision it follows the worst paths back to an input port, and where the
port's buffer sits behind a hold buffer it puts the hold buffer behind the
port buffer, with only the loads whose hold needs it. On the copy it wrote
four pin moves for ``axi_rvalid`` (``_2770_/B``, the enable's branch,
ahead; two loads behind, 9.9 ps of fast delay off the branch) and left the
other five failing endpoints: skid entry 1's enable behind the same port,
a register of skid entry 1 whose port cells the decision's edits name, and
three that start at registers. An apply session replayed the four moves
with the decision's 174 edits (178 applied).

The release was then resumed at commit bd605f8, which changes an input of
every pass's edit stage, so the first pass ran again: its decision read
``design_is_routed`` 0 in each sizing round and wrote the same 554 edits,
byte for byte. Commit 64b1248 was pulled after the first pass's route, and
``make signoff`` was started again from there.


13  Release of 2369a08 to sign-off
==================================

The resumed release ran its three ECO passes, the final stage and sign-off
with the flow files of commit 64b1248 (section 12). The stages took the
times below on 8 threads (detailed routes on 14).

=================== ============ ==============================================
Stage               Time         Result
=================== ============ ==============================================
eco_first_edits     820 s        the same 554 edits as before
eco_first           3,365 s      one DRT-1231 stop on the same scan input pin,
                                 then no violation
eco_second_edits    682 s        predicted setup -12.58 ps, hold +10.04 ps,
                                 174 edits and 4 bypass moves
eco_second          1,339 s      no violation; read by the next pass at
                                 setup -32.70 ps (TNS 46.75 ps), hold +6.03 ps
eco_third_edits     701 s        predicted setup -32.29 ps, hold +9.34 ps,
                                 88 edits, no bypass move
eco_third           1,248 s      no violation
final               317 s
=================== ============ ==============================================

Sign-off of this block (``make signoff``): SIGNOFF FAIL with 25 checks
passed. Setup missed by 32.6 ps in func at SS, on 3 of 28,320 endpoints
(43.8 ps in all), at the enable of the AXI4 master's skid entry 1 gate from
``axi_rvalid``; func TT +88.1 ps, FF +156.3 ps, capture and shift met.
Hold was met in every mode and corner, the least +0.15 ps in capture at
FF. Electrical passed, so its pending row failed the check for having
nothing under it. Port register skew read 72.1 ps at SS (8 of 3,876 over
50 ps), 65.0 ps at TT and 61.1 ps at FF (5 over each). The record check
failed on cell area (11,000 um2 against a recorded 10,665) and excepted
endpoints (166 against 170), since the recorded figures are those of the
ECO stage run of the old RTL. DRC, LVS, routing, equivalence, gate
simulation, crossings, power (86.6 mW) and IR drop passed. Of the own
checks, ``check_scan_enable`` passed on the extracted final block (least
slack +438.7 ps at the root gate 2 enable, latest arrival 980.0 ps, 13,482
pins), the staggered shift and the four-state reset simulations passed,
``check_floorplan_final`` passed (groups 25.27, 25.43, 24.71 and 24.59% of
13,284 scan flops, chains within one flop), and ``check_final`` failed on
the hold cell share, 11.50% of cell area against 10% (5,231 hold cells
and 7,702 other delay cells, 1,280.9 um2; SLVT 15.95%, utilization 53.00%).

The second pass's bypass step made the block worse. It put ``hold29850``
behind the port buffer, at its place about 22 um from the logic, and left
behind it the branch ``_2756_``, whose hold read 13.1 ps less 9.9 ps: that
branch leads to skid entry 1's enable, which read -9.33 ps before the pass
and -32.70 ps after it, while skid entry 0's enable gained only 3.3 ps
(-9.25 ps), since the port net now runs to the port buffer at the logic.
The hold at ``_2756_`` read +23.6 ps after the pass. Commit e71be1e keeps
the bypass step in the second pass, whose stage stands, and gives the
third pass ``flow/eco_hold_ahead.tcl``: on the second pass's routed block
it moves ``_2756_/B`` ahead of ``hold29850`` (hold 23.6 ps less 12.6 ps)
and nothing else. ``make signoff`` was started again from the third pass's
edit stage, with ``--record`` for the sign-off run.

The third pass again (flow of commit e71be1e): its edit stage took 872 s
and applied the decision's 88 edits and the one move (89), its route 1,500
s with no violation, the final stage 313 s. Sign-off (``make signoff``,
the sign-off run with ``--record``): SIGNOFF FAIL with 25 checks passed.
Setup missed by 11.5 ps in func at SS, on 3 of 28,320 endpoints (21.2 ps in
all), now at skid entry 0's enable from ``axi_rvalid``; func TT and FF,
capture and shift met. Hold was met in every mode and corner, the least
+0.15 ps in capture at FF. Electrical failed only on its pending row,
which has nothing under it any more; port register skew read as at the
first sign-off (72.1 ps at SS, 8 over). The own checks read as at the
first sign-off: ``check_scan_enable`` passed (+438.7 ps), and
``check_final`` failed on the hold cell share (11.50%). The sign-off's
figures are recorded in ``runs/signoff.csv``.
