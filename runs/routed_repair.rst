.. ============================================================================
.. routed_repair.rst   Run record of the repair with routed parasitics
.. ============================================================================

==================================================
Run Record: Repair with Routed Parasitics
==================================================

1  Cause
========

The clock balance run (flow variant ``bal``, commit a01b573) left setup at
-136.2 ps and hold at -21.9 ps at sign-off, although every repair before
detailed routing had ended with hold above 5 ps and setup within 50 ps.
Its database before detailed routing (``5_1_modes.odb``) was read in a
scratch session twice, at FF with the functional constraints, once with
global-route parasitics and once with the parasitics that sign-off had
extracted from the routed block. The worst hold path of sign-off, from
``u_bank_1/binv_line_upper[17]`` to ``u_binv_queue_4.binv_entry[1].line[19]``,
reads:

=============================== ============== ==============
Figure, FF                      Global route   Extracted
=============================== ============== ==============
launch clock arrival            417.9 ps       396.8 ps
capture clock arrival           453.6 ps       480.2 ps
one capture stage, BUFx8 net    58.6 ps        84.5 ps
capacitance of that net         25.3 fF        34.8 fF
hold slack                      +29.5 ps       -21.9 ps
=============================== ============== ==============

The launch and capture branches part at the root, below two different root
gates, so the whole difference between the estimates falls on the path.
Over all 71,686 nets the extracted capacitance is 1.04 times the estimate,
and 1.10 times on the nets over 10 fF. On the 223 clock nets over 10 fF it
is 0.99 times in all, but from 0.77 to 1.37 times net by net, so no scale
on the layer parasitics can correct it. Global routing cannot predict the
routed clock arrivals to better than about 25 ps.

A second, smaller error lay in the port budgets. The port delays refer to
the register nearest the mean clock arrival, which is chosen when the
constraints are read. The stage constraints that the flow writes carry the
register chosen in the clock tree step (``u_bank_3/binv_line_upper[2]``),
which sign-off clocks at 678 ps at SS against its own choice at 692 ps, and
417 against 426 ps at FF. The repair scripts of the route stage read their
constraints before any parasitics, so their choice rested on clock arrivals
without wires.

2  Fix
======

The route stage now routes three times. After each detailed route but the
last, the block is extracted (``flow/extract.tcl``, OpenRCX with the
platform's rules and via resistances), and ``flow/hold_rebalance.tcl``
runs again on the database that the route started from, with the
extracted parasitics:

- A delay cell on a failing setup path is removed when the hold slack
  behind it, less its own fast delay, stays at 10 ps or more.
- Setup is repaired by sizing and threshold swaps only.
- The driver of a signal net with a load over 300 ps of slew at SS moves
  up one drive strength.
- Every register and SRAM data pin under 10 ps of hold gets an HB1 cell on
  its own short branch, on an input pin with 90 ps of setup slack.

In that session the global route is cleared, and changed nets get
placement estimates. With the global route kept, the first timing update
after an edit stopped in the global router:

.. code-block:: text

   [INFO RSZ-0026] Removed 1 buffers.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: hold_rebalance.tcl, 270 GRT-0703

The session therefore writes its edits to a file
(``5_1_routed_edits.tcl``), and a third session applies them to the same
database with its global route, legalizes the new cells with every other
cell locked, and routes the changed nets globally (``5_1_routed.odb``,
then ``5_1_routed_2.odb``). The next detailed route starts from there and
follows the same guides for every unchanged net.

The repair scripts of the route stage now read their constraints after the
parasitics, so that the port delays refer to a register near the mean
arrival with wires. The global-route stage's scripts still read the stage
constraints of the clock tree step.

3  Trials on the Clock Balance Database
=======================================

The decision session was run on the database before detailed routing of
the clock balance run, with sign-off's extracted parasitics of that run.
It reads the routed block as sign-off did (setup -134.4 ps against
-136.2 ps, hold -21.91 ps against -21.91 ps):

=============================== ============== ============== ==============
Step                            Setup WNS      Setup TNS      Hold WNS
=============================== ============== ============== ==============
session start                   -134.4 ps      -5.04 ns       -21.9 ps
41 delay cells removed          -71.5 ps       -3.10 ns       -21.9 ps
91 cells sized                  -21.6 ps       -0.10 ns       -21.9 ps
669 HB1 cells                   -21.6 ps       -0.10 ns       +10.0 ps
=============================== ============== ============== ==============

The 41 delay cells include the HB4 cell on ``axi_rvalid`` that the worst
path of the clock balance run carried. The seven endpoints left are the
enables of bank 1's miss entry clock gates. A later trial with the slew
step added upsized 15 drivers and then needed 674 HB1 cells.

4  Routed Result of One Pass
============================

The clock balance run's route stage was followed by one such pass (flow
variant ``bal2``, from a working tree after commit a01b573, whose decision
session had no slew step yet), then the final stage, one whole sign-off
run (``signoff run signoff/l15_icache.toml -D variant=bal2 --record``), the
shift configuration and the own checks. The edit file held 41 removals, 91
cell replacements and 669 HB1 cells. The second detailed route took 72
minutes on 14 threads, in 28 rounds against the first route's 14, and
ended with no violation. Sign-off reads:

=============================== ======================= =======================
Check                           Clock balance run       One routed pass
=============================== ======================= =======================
setup, func SS                  -136 ps, 246 endpts,    -43.6 ps, 75 endpts,
                                5.13 ns                 1.02 ns
setup, func TT and FF           met                     met
hold, func FF                   -21.9 ps, 177 endpoints -2.1 ps, 1 endpoint
hold, func SS / TT              -19.4 ps / -17.3 ps     met / met
hold, capture FF                -21.9 ps                -2.1 ps, 1 endpoint
hold, shift FF / TT             -20.4 ps / -4.8 ps      met / met
port skew, func SS              76 ps, 3 over           78 ps, 3 over
clock slew, TT                  127 ps, 4 pins          125 ps, 8 pins
pins over the slew limit, SS    79, worst 476 ps        51, worst 477 ps
IR drop, functional, VDD / VSS  1.85% / 1.81%           1.85% / 1.81%
utilization                     52.12%                  52.20%
=============================== ======================= =======================

Every other check passes. The routed block missed the decision session's
figures by about 22 ps of setup and 12 ps of hold: the session predicted
-21.6 ps and +10.0 ps, and the extracted second route read -43.6 ps and
-2.1 ps, because the second route moved the wires of the changed nets and
their neighbours. The worst setup paths now run from the return
crossbar's ``out_valid[3]`` to the beat stages of return buffers 0 and 4
(41 endpoints), then bank 0's arbiter route tags and bank 3's result
registers. The miss units' ``line_beat`` registers of banks 2 and 3 see
439 ps of slew at SS, on AXI read data nets that cross the block
(section 5).

5  Routed Result of Two Passes
==============================

A second pass ran on the routed block of the first (flow variant ``bal3``,
with the code of commit 8641ec3): the flow's own extraction of that
block, the decision on ``5_1_routed.odb``, the edits applied there and a
third detailed route. The decision session read the block as sign-off
had (setup -43.6 ps, hold -2.1 ps) and wrote 5 removals, 42 cell
replacements (19 for setup, 23 for slew) and 98 HB1 cells, for a
predicted -11.8 ps of setup and +10.0 ps of hold. The third detailed route
took 64 minutes in 17 rounds and ended with no violation. A first try of
it was stopped by the kernel for memory, 13 minutes in, while a sign-off
run shared the machine; it was run again alone. Sign-off reads:

=============================== ================= ================= =================
Check                           Clock balance run One pass          Two passes
=============================== ================= ================= =================
setup, func SS                  -136 ps, 246      -43.6 ps, 75      -24.8 ps, 58
                                endpts, 5.13 ns   endpts, 1.02 ns   endpts, 0.50 ns
hold, every mode and corner     -21.9 ps (FF)     -2.1 ps (FF)      met, +5.3 ps (FF)
port skew, func SS              76 ps, 3 over     78 ps, 3 over     81 ps, 14 over
clock slew, TT                  127 ps, 4 pins    125 ps, 8 pins    131 ps, 9 pins
pins over the slew limit, SS    79, worst 476 ps  51, worst 477 ps  32, worst 508 ps
utilization                     52.12%            52.20%            52.21%
hold cells in cell area         9.44%             9.73%             9.78%
=============================== ================= ================= =================

The third route moved setup by 13 ps and hold by 5 ps from the
prediction (the worst hold slack is +5.3 ps at FF), less than the second,
which had eight times the edits. The worst setup paths are bank 0's
arbiter route tags from request queue 7,
the beat stages of return buffers 0 and 4 from the crossbar's
``out_valid[3]``, and bank 3's error counts and result registers. The
slew step upsized the drivers it found, but the worst nets are long: the
AXI read data bit 13 runs from a BUFx6f at x = 73 um to the miss units of
banks 2 and 3 at x = 204 to 240 um, and reads 508 ps at SS (439 ps after
one pass). Such a net needs a repeater, which the decision session does
not yet place. The port registers over 50 ps rose from 3 to 14, since the
third route also changed the wiring of clock nets or beside them; no pass
edits the clock tree.

Nothing else was changed between the passes, and the global-route stage
and the first route were not run again with the committed scripts, whose
repair sessions now read their constraints after the parasitics.
