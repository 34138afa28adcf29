.. ============================================================================
.. clock_balance.rst   Run record of the clock balance at global route
.. ============================================================================

==================================================
Run Record: Clock Balance at Global Route
==================================================

1  Cause
========

The hold rebalance run left the port registers 137 ps apart at SS, with
288 of 3,869 beyond 50 ps of the mean clock arrival (Run Record: Hold
Rebalance and Clock Trunk Layers). The port clock step after the tree
balances them with placement parasitics, and global routing moves them
apart again. The clock tree database of commit 8e68d06 (flow variant
``base``, the same placed block as that run) was routed globally in a
scratch session and read with the global-route parasitics:

=============================== ================= =================
Port registers, SS              After the tree    After global route
=============================== ================= =================
mean clock arrival              657 ps            710 ps
offsets from the mean           -91 to +63 ps     -121 to +80 ps
over 50 ps                      71                300
=============================== ================= =================

Of the 300, 260 were the whole branch behind
``u_axi_read_master/skid_entry[1]``'s clock gate, 55 ps early, and 52 the
branches of request queue 7's entries 2 and 3, 52 ps late. The rest were
single registers on a few leaf nets.

The same database showed 50 register clock pins over 80 ps of slew at SS.
They came from three things. The port clock step had moved 165 port
registers onto 34 upper tree nets, which global routing then routes on M2
and M3 as leaf nets together with every leaf buffer that they drive. A few
registers sit 70 to 100 um from their leaf buffer (bank 2's and bank 3's
``grant_epoch`` registers). Each SRAM clock pin had joined the leaf net
nearest to it after the tree, which stretched that net to the macro's pin
edge.

2  Fix
======

Two steps are added after the tree, both with global-route parasitics.

``flow/clock_balance.tcl`` makes the block's first global route and, inside
one incremental route after it, moves each unit clock gate whose port
registers are off the mean, with its branch, to a net of its group's tree
within 100 um, and then moves each port register more than 20 ps off to the
leaf net of its gating domain that brings it nearest the mean, within 40 um
and then 80 um. Early registers that no net brings close get a buffer of
their own, one for each net and pass. Registers only ever join nets that
already clock a register, so no upper tree net loses its clock layers. A
move that leaves its registers further off is taken back. The step runs in
the global-route stage before the repair, which runs in a session of its
own (``flow/grt.tcl``).

``flow/clock_leaves.tcl`` opens the route stage. It gives the registers of
each upper tree net a leaf buffer of their own, gives each SRAM clock pin a
BUFx4 of its own just outside the macro, on the net ahead of its leaf
buffer, and moves a distant register with a slow clock to a nearer leaf
net of its domain whose arrival is within 20 ps.

3  Trials on the Tree Database
==============================

The first version of the balance had no gate moves and gave late registers
a buffer on the net ahead of their leaf buffer. That left the late
registers 2 to 13 ps later than before, and 69 port registers over 50 ps.
The version with the gate moves, run on the same database, reads:

.. code-block:: text

   [INFO FLW-0980] Port registers at global route: 3986, mean 710 ps, -121 to 80 ps, 300 over 50 ps.
   [INFO FLW-0982] Moved 19 unit clock gates and took back 5: mean 714 ps, -124 to 77 ps, 13 over 50 ps.
   [INFO FLW-0981] Pass 1 moved 198 port registers and took back 18, 30 nets got a delay buffer: mean 714 ps, -100 to 76 ps, 4 over 50 ps.
   [INFO FLW-0981] Pass 2 moved 13 port registers and took back 5, 2 nets got a delay buffer: mean 714 ps, -76 to 76 ps, 4 over 50 ps.
   [INFO FLW-0981] Pass 3 moved 7 port registers and took back 6, 1 nets got a delay buffer: mean 714 ps, -51 to 76 ps, 4 over 50 ps.

The four left are single registers whose leaf nets have no earlier
neighbour within 80 um, up to 76 ps late. Setup at global route read
-236.6 ps (TNS -59.5 ns) after the step, against -282.3 ps (-70.8 ns)
before it.

In the global-route stage the balance first ran in the same session as the
repair, and ``repair_design`` stopped at once:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: grt.tcl, 44 EST-0104

The repair now reads the balanced database in a new session.

The first version of the leaf step counted the tree's dummy loads, which
are buffers that drive nothing, as tree buffers, and so gave 4,317
registers on 419 leaf nets a new buffer. It was run on the globally routed
database of commit 8e68d06 only. The version that counts only buffers with
loads reads, on that database:

.. code-block:: text

   [INFO FLW-0985] Register clock pins over 80 ps of slew at SS: 50.
   [INFO FLW-0986] 165 registers on upper tree nets moved onto 34 leaf buffers of their own.
   [INFO FLW-0987] 1 distant registers moved to a nearer leaf net.
   [INFO FLW-0988] 12 SRAM clock pins got a leaf buffer of their own.
   [INFO FLW-0985] Register clock pins over 80 ps of slew at SS: 4.

The table compares that database before the step, with the upper tree
nets alone, and with the SRAM clock pins too.

=============================== ============== ============== ==============
Figure at global route          Before         Upper nets     SRAM pins too
=============================== ============== ============== ==============
clock pins over 80 ps, SS       50             32             4
setup WNS                       -258.3 ps      -232.2 ps      -233.8 ps
setup TNS                       -58.2 ns       -49.6 ns       -56.8 ns
hold WNS (FF)                   -9.9 ps        -12.3 ps       -12.3 ps
=============================== ============== ============== ==============

The SRAM clock pins now take their edge earlier, which costs setup on the
SRAM inputs (7 ns of TNS) and gives the same amount of hold. The two
``grant_epoch`` registers of bank 2 are left at 317 ps, since no leaf net of
their gating domain lies nearer.

A trial of useful skew on the same database, after the leaf step, gave
each register that missed setup at its D pin, where the paths that it
launches had room, a chain of BUFx4 on its clock, sized to leave 15 ps
of hold on its data pins at FF by an estimate of 7 ps a stage. It moved 90
registers onto 69 chains of 171 buffers in all. Setup TNS went from -56.8
to -52.7 ns with the worst path unchanged at -233.8 ps, and hold from
-12.3 to -26.2 ps, since a stage takes more than 7 ps at FF. It is not in
the flow.

4  Release Run of Commit 8e68d06
================================

A ``make signoff`` of commit 8e68d06 (flow variant ``base``) was started at
the beginning of this work. Its global-route stage ended with the same
figures as the hold rebalance run (setup -258.3 ps, -58.2 ns, hold -9.9 ps),
but the stage then failed on its last line, because ``flow/grt.tcl`` had been
edited in the checkout while the run read it. The run went no further, and
its globally routed database served the trials above.

5  Routed Result
================

The flow of commit a01b573 ran from the clock tree database of commit
8e68d06 to GDS (flow variant ``bal``) and was read by one whole sign-off
run (``signoff run signoff/l15_icache.toml -D variant=bal --record``), the
shift configuration and the own checks. The global-route stage took 37
minutes and the route stage 78, with detailed routing on 14 threads ending
with no violation after 8 rounds. The flow's own figures are below.

=============================== ==================
Step                            This run
=============================== ==================
after the balance, setup        -236.6 ps, -59.5 ns
after global-route repair       -41.2 ps, -1.24 ns, hold -6.1 ps
after the leaf step             -45.6 ps, -1.72 ns, hold -6.1 ps
after the rebalance (func)      -37.5 ps, -0.22 ns, hold -1.6 ps
capture and shift hold buffers  140 and 0
=============================== ==================

Sign-off reads the routed block as below, against the hold rebalance run.

=============================== ======================= =======================
Check                           Hold rebalance run      This run
=============================== ======================= =======================
setup, func SS                  -226 ps, 421 endpts,    -136 ps, 246 endpts,
                                17.96 ns                5.13 ns
setup, func TT                  -53 ps, 8 endpoints     met
hold, func FF                   -23.1 ps, 140 endpoints -21.9 ps, 177 endpoints
hold, func SS                   met                     -19.4 ps, 26 endpoints
hold, func TT                   -6.7 ps, 1 endpoint     -17.3 ps, 27 endpoints
hold, shift FF                  -17.1 ps, 8 endpoints   -20.4 ps, 19 endpoints
port skew, func SS              137 ps, 288 over        76 ps, 3 over
port skew, TT / FF              111 ps / 97 ps          73 ps / 71 ps
clock slew, TT                  232 ps, 34 pins         127 ps, 4 pins
pins over the slew limit, SS    48, worst 802 ps        79, worst 476 ps
IR drop, functional, VDD / VSS  1.85% / 1.81%           1.85% / 1.81%
IR drop, shift, VDD / VSS       0.64% / 0.61%           0.64% / 0.61%
utilization                     52.03%                  52.12%
SLVT share of instances         15.97%                  15.60%
hold cells in cell area         8.85%                   9.44%
=============================== ======================= =======================

Every other check passes. The staggered shift simulation (0 mismatches in
32 chains), the four-state reset simulation and the group and chain
balance pass.

The worst setup path now starts at ``axi_rvalid``, whose input path carries
an HB4 hold cell of 156 ps at SS, and ends at the enable of
``u_axi_read_master/skid_entry[1]``'s clock gate. The balance moved that gate
one delay buffer later, from ``delaynet_22_clk`` to ``delaynet_23_clk`` in
bank 0's arbiter, but that net still clocks it at 484 ps against a mean
register arrival of 740 ps, so its enable has 256 ps less than a register
input on the same port would. The port clock step and the balance place
only the registers behind a gate, and no step yet bounds the clock of a
gate whose enable comes from a port. The hold misses at FF are mostly the
AXI read data into bank 1's miss unit.

The four port registers left over 50 ps are the single late registers that
the balance could not move. Of the 79 slew pins, seven are the inputs of
leaf buffers of ``u_return_crossbar/bank_output[1]``'s payload clock (400 to
476 ps), and the rest are signal pins of the return crossbar and bank 3's
miss unit at 321 to 335 ps. In the final database the seven leaf buffers
stand in one column at x = 160.9 um, from y = 55 to 116 um, 47 um east of
the BUFx8 that drives them, which also drives the tree's dummy load
``clkload809`` (CKINVDCx10). The single late port registers were not looked
into further.
