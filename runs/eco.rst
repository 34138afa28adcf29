.. ============================================================================
.. eco.rst   Run record of the change on the routed block
.. ============================================================================

==================================================
Run Record: Change on the Routed Block
==================================================

1  Cause
========

The routed repair run of two passes (flow variant ``bal3``) left three
sign-off checks open, and the remaining misses sat on a few nets that no
repair before detailed routing could see:

- 32 pins over the 320 ps slew limit at SS. The worst were the
  ``line_beat`` registers of the miss units of banks 2 and 3 (508 ps), on
  AXI read data nets that run about 170 um from one BUFx6f at x = 73 um,
  and the inputs of seven leaf buffers of the return crossbar's bank 1
  payload clock (472 ps), behind one BUFx8 at (114, 105) um whose branch
  net reached leaves at y = 55 to 116 um through 6.4 kohm.
- Clock pin slew of 131 ps at TT (limit 60) at bank 3's arbiter
  ``grant_epoch`` registers, 98 um from their leaf buffer.
- 14 of 3,869 port registers more than 50 ps from the mean clock arrival
  at SS, the worst ``u_return_crossbar/bank_output[3].u_reset_pipeline.first_stage``
  at +80.9 ps and ``u_clock_control/count_reset_n_stage1`` at -61.9 ps.
- Setup -24.8 ps on 58 endpoints at func SS.

Each routed pass of the route stage changes the block before a full
detailed route, which moves the wires of clock and signal nets beside the
changes, so the last route always brings its own small misses.

2  Fix
======

A stage of its own (``make eco``) now follows the route stage, in two
passes. Each pass extracts the routed block, runs
``flow/hold_rebalance.tcl`` on it with those parasitics to decide the
edits, applies them to the routed database itself, so that every net that
the edits leave alone keeps its wiring, and routes the changed nets.
The decision session gained three steps, which the routed passes of the
route stage make too:

- A clock net with a flop clock pin over 65 ps at SS, or a buffer input
  over 290 ps, gets a second buffer of its driver's master at the centre
  of its far group of sinks (two-means by location), which then hangs on
  it.
- A register on a port path more than 48 ps (with the late derate) later
  than the mean arrival moves to a leaf net of the same clock source
  within 120 um that brings it at least 10 ps nearer the mean. Where no
  such leaf exists and the register sits behind a clock gate of eight
  leaves or fewer, the gate moves to an earlier net of its own source. An
  early register gets BUFx2 cells ahead of its clock pin.
- A signal net still over 290 ps after the drive step gets a BUFx6f for
  its far group of loads, halfway along when the group lies over 100 um
  away.

Applying the edits to a routed database met two faults of the tools.
``remove_buffers`` joins the global routes of the two nets and stopped
with GRT-0703, since the routes read back from the guides do not reach the
buffer's pins:

.. code-block:: text

   [INFO RSZ-0026] Removed 5 buffers.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: hold_rebalance.tcl, 218 GRT-0703

On a routed database the loads of such a buffer are moved to its input net
instead, and the buffer is deleted. The database editor takes the wiring
off every net whose pins change, so 226 nets were left to route. The
first detailed route then stopped after 3 minutes on a pin of a net that
the edits had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_binv_queue_7.binv_valid$_SDFFE_PN0P_/SE does not have access point

Unrouting every net within 2 um of each changed cell (10,495 nets) did not
help. Unrouting that pin's own net (``flow/eco_unroute.tcl``) did, so the
stage runs the detailed route up to four times, each time after
unrouting the nets of the pins that the router reported.

3  First Trial
==============

The stage's first pass was tried on the routed database of the two-pass
run (``5_route.odb`` of ``bal3``), from a working tree after commit
56959b9 whose clock step counted flop clock pins from 80 ps and had no
port register step yet (flow variant ``eco4``). The decision session read
the routed block as sign-off had (setup -24.8 ps, hold +5.4 ps) and wrote
173 edits: 4 clock buffers, 30 delay cells removed, 18 cells sized for
setup, 18 drivers upsized, 16 repeaters and 87 HB1 cells, for a predicted
-11.5 ps of setup and +10.0 ps of hold. The detailed route of the changed
block took 14 minutes on 14 threads in five rounds (2,642 violations after
the first, then 253, 154, 12 and none), with a peak of 37.3 GB. One whole
sign-off run without ``--record`` read:

=============================== ===================== =====================
Check                           Two routed passes     First trial
=============================== ===================== =====================
setup, func SS                  -24.8 ps, 58 endpts,  -18.6 ps, 24 endpts,
                                0.50 ns               0.12 ns
hold, every mode and corner     met, +5.3 ps (FF)     met, +0.6 ps (FF)
port skew, func SS              81 ps, 14 over        63 ps, 18 over
port skew, func TT              77 ps, 2 over         52 ps, 1 over
clock slew, TT                  131 ps, 9 pins        62 ps, 5 pins
pins over the slew limit, SS    32, worst 508 ps      2, worst 324 ps
pins over the slew limit, FF    23                    13, worst 326 ps
=============================== ===================== =====================

DRC, LVS, routing and the other 23 checks passed. The two pins left at SS
sit behind HB4 delay cells whose far group of two loads the repeater step
had missed, because the two loads lay at one point and the grouping
returned no far group; it now returns every load in that case. The 13
pins at FF are the loads of one BUFx10 with 44 loads in the return
crossbar, within 40 um of it, where the step placed no repeater; a near
group of eight loads or more now takes one, and the slew goal is 290 ps.
The clock slew left is at bank 3's arbiter ``grant_tag`` registers, 62 ps
at TT under a flop clock pin threshold of 80 ps at SS, which is now 65 ps.
The port registers over 50 ps sit on whole late leaves and gates, such as
request queue 2's entry gates, for which the port register step now moves
the gate.

4  Routed Result of Two Passes
==============================

The committed stage (commit c0b3595) ran on the routed block of ``bal3``
as flow variant ``eco6``: ``make VARIANT=eco6 eco``, with the earlier
stages stamped from ``bal3``, then ``make final``. The first pass wrote 218
edits: 6 clock buffers at far sinks, 6 port registers or gates moved (the
register ``u_bank_3/u_miss/line_beat1[70]`` and
``u_return_crossbar/bank_output[2].data[15]`` to earlier leaves, and four
entry gates of request queue 2 to earlier nets), 2 BUFx2 cells ahead of
``u_clock_control/count_reset_n_stage1``, 30 delay cells removed, 18 cells
sized, 32 drivers upsized, 26 repeaters and 98 HB1 cells. Its detailed
route stopped once with DRT-1231 on the same scan enable pin, and ran
again after that net was unrouted: 19.5 minutes in eight rounds (3,934
violations after the first). The second pass read setup -19.7 ps and hold
+0.7 ps with the flow's own extraction, wrote 58 edits (1 clock buffer, 7
removals, 8 sized, 6 upsized, 10 repeaters, 26 HB1 cells) for a predicted
-10.6 ps, and routed in 16 minutes in five rounds. The stage took 59
minutes, with a peak of 38.2 GB. One whole sign-off run (``signoff run
signoff/l15_icache.toml -D variant=eco6 --record``) reads:

=============================== ================= ================= =================
Check                           Two routed passes First trial       ECO stage, two
                                (``bal3``)        (``eco4``)        passes (``eco6``)
=============================== ================= ================= =================
setup, func SS                  -24.8 ps, 58      -18.6 ps, 24      -20.8 ps, 14
                                endpts, 0.50 ns   endpts, 0.12 ns   endpts, 0.076 ns
hold, every mode and corner     met, +5.3 ps      met, +0.6 ps      met, +7.6 ps
port skew, func SS              81 ps, 14 over    63 ps, 18 over    51.6 ps, 1 over
port skew, func TT / FF         77 / 75 ps        52 / under 50 ps  under 50 ps
clock slew, TT                  131 ps, 9 pins    62 ps, 5 pins     62 ps, 5 pins
pins over the slew limit        32 SS, 23 FF      2 SS, 13 FF       none
=============================== ================= ================= =================

Electrical is clean for the first time: the whole run read it FAIL only
because ``signoff/pending`` still held its row, and a run of that check
alone after the row was removed (``--only electrical``) passed, 19 of 19
items. Every other check but slack and clocks passes, DRC and LVS among
them. Utilization is 52.24%, the SLVT share 15.54% and the hold cells
9.80% of cell area (``make check_final``); the staggered shift simulation
passes with no mismatch in 32 chains, and the IR drop reads 1.85% and
1.81% with the functional workload (86.2 mW), 0.64% and 0.61% with the
shift workload. The worst setup path is the
one that the decision sessions could not size away, from request queue
7's ``issue[0]`` to bank 0's arbiter ``route[7].tag[11]``, which crosses
the block from core 7's band in the south-east to bank 0's column; the
others are the enables of request queue 7's entry 3 gate from
``fetch_valid[7]`` and of bank 1's miss entry gates from the tag SRAM, by
12 ps or less. The one port register over is
``u_return_crossbar/bank_output[2].data[15]``, at 51.6 ps, 1.6 ps over;
the first pass moved it to an earlier leaf, and the second found none
nearer. The clock slew left is at five of bank 3's arbiter ``grant_tag``
registers (62 ps at TT), whose net the clock step did not split: either
they read under its 65 ps threshold at SS, or their far group lies within
40 um of the leaf buffer. The run's logs do not say which.

5  Not Run and Left Open
========================

The stage ran on the routed block of ``bal3``, whose global-route stage
and route stage came from earlier code (Run Record: Repair with Routed
Parasitics, section 5). The routed passes of the route stage now make the
clock, port register and repeater steps too; that has not been routed
yet, and neither has a whole rebuild of commit c0b3595 from a clean
checkout. Each pass moved the routed result from its prediction by about
10 ps of setup, as the routed passes did, because the detailed router
reroutes the neighbours of every changed net.

Three causes stay open. The path into bank 0's ``route[7].tag[11]`` needs
more than sizing: a repeater on its crossing or a later clock at that
register, which no step makes yet. The clock step judges slew at SS,
while the limit holds at TT, where wire-bound slews read almost as high,
and it leaves a far group within 40 um of its buffer alone; the
``grant_tag`` net fell under one of the two. And the port register step
moves only registers and small gates, so ``bank_output[2].data[15]``, on
a leaf of the return crossbar's payload clock with no leaf within 120 um
that would bring it 10 ps nearer the mean, stays 1.6 ps over.

6  Decisions Read Again on the Routed Result
============================================

The decision session ran once more on the final block of ``eco6``, with
extraction and decision only, to find where the 10 ps between prediction
and routed result went and to try the steps that section 5 asks for. It
read the block as sign-off did, with setup at -20.80 ps and a TNS of 73 ps
(sign-off: -20.8 ps and 76 ps).

The second pass had swapped ``place15377``, the BUFx5 that drives 40
loads on the worst path, from LVT to SLVT, and predicted -10.6 ps. A probe
on the same database showed that the swap leaves the cell's wires in
place, and that ``global_route -end_incremental`` takes the wires off
every net of a cell swapped while the incremental route runs (1 marks a
net with wiring, on the pins A, VDD, VSS and Y):

.. code-block:: text

   T1 started            place15377 wires 1 0 0 1
   T2 after replace_cell place15377 wires 1 0 0 1
   T3 after end          place15377 wires 0 0 0 0

The 40-load net was therefore routed again, and the gain that the
decision had counted on its extracted wiring was lost. Threshold swaps
are now made after the global route ends. Applied to the same block, the
five swaps of the session kept their wires (FLW-0990), while the nets of
resized cells lost theirs as before.

The steps below were added or changed, each with what it did on this
block. The clock slew of section 5 turned out to be the distance rule:
bank 3's grant payload leaf read 66.4 ps at SS and 62.1 ps at TT, with its
far group 37.5 um from the BUFx12.

=========================== ============================================ ==============================
Step                        Rule                                         On the ``eco6`` block
=========================== ============================================ ==============================
clock nets                  flop clock pins from 62 ps at SS (was 65);   1 split, grant payload leaf
                            a far group within 40 um gets a stronger     driver to BUFx16f
                            driver instead of a second buffer
port registers              a late register with no nearer leaf, on a    3 over 50 ps (worst +58.0
                            gate of more than eight leaves, gets a       ps) to none over (worst +47.8
                            BUFx4 leaf of its own on an upper net of     ps); 1 moved, 2 leaf buffers
                            the same gate, counted at 20 ps
sizing                      unchanged                                    -20.80 to -10.79 ps
later clock                 up to three BUFx2 ahead of the clock pin of  none placed
                            a failing register or clock gate, when its
                            registers keep 20 ps of launched setup and
                            10 ps of hold after 19.5 ps (SS) and 11 ps
                            (FF) a buffer
=========================== ============================================ ==============================

After sizing, the misses left are the enables of bank 1's miss entry
gates (-10.8 to -3.3 ps), whose paths start at the tag SRAM's read clock
about 240 ps after the gates' own clock and meet the ICG's 70 ps setup
time. One BUFx2 ahead of each gate would close it, but the registers
behind them keep only 11 to 18 ps of hold at FF, so the later clock step
leaves them. A stronger BUFx6f on the tag SRAM's clock leaf, probed by
hand, moved the read clock 25 ps earlier and took the SRAM's output paths
from -10.8 to +13.9 ps, but its input setup from 23.6 to 1.7 ps, and the
gate enables only to -6.6 ps, so it was not made. The session predicted
setup -10.79 ps, hold +10.05 ps after 69 HB1 cells, and no port register
over 50 ps. These 91 edits were applied to the routed ``eco6`` block as flow
variant ``eco7``; the five threshold swaps kept their wires, and the
detailed route of the changed nets took 20 minutes with no violation. The
final stage and the own checks then ran on it (``make VARIANT=eco7
own-checks``): the staggered shift simulation through all 32 chains with
no mismatch, the reset simulation, shift groups of 25.27, 25.39, 24.75
and 24.58% of the scan flops, utilization 52.25%, SLVT 15.53% of
instances and hold cells 9.83% of cell area, all passing; the shift
configuration's power and IR drop passed at 38.344 mW. The whole sign-off
run of ``eco7`` had printed only its first checks when the machine was
stopped, and its build folder was lost with the machine, so ``eco7`` has
no sign-off figures for setup, port skew or clock slew, and the README's
figures stay those of ``eco6``.

7  Later Clock with Delay Cells behind It
=========================================

In the release of 765f0af the first ECO pass sized setup from -138.46 to
-16.76 ps, and the worst endpoints left were the enables of bank 1's miss
entry gates. The later clock step left every one of them, because the
registers behind each gate keep only 6 to 18 ps of hold at FF, and the
step asked for hold_keep (10 ps) after 11 ps a buffer:

.. code-block:: text

   -16.8 ps  u_bank_1/u_miss/miss_entry[2].u_cores_gate/u_icg/ENA  left, 2 buffers wanted, launch 337.3 ps, hold 15.2 ps
   -13.1 ps  u_bank_1/u_miss/miss_entry[2].u_line_gate/u_icg/ENA  left, 1 buffers wanted, launch 173.2 ps, hold 18.3 ps
    -8.6 ps  u_bank_1/u_miss/miss_entry[3].u_cores_gate/u_icg/ENA  left, 1 buffers wanted, launch 328.1 ps, hold 6.2 ps

The hold that a later clock takes can be given back by delay cells, as the
session's last step does for every other miss. The step now takes a
register or gate when every data pin, the gate's own enable included, that
would fall under hold_keep has a pin on its hold path with 90 ps of setup
slack, where the last step can put a delay cell. The last step now also
covers the enables of the clock gates, which ``all_registers`` leaves out
(368 pins, none under the goal in this session).

The decision session ran on a copy of the same routed block (the route
stage's result of that release with its extraction), with the new rule
and with the old one in the release's own pass:

============================== =================== ===================
Figure                         Old rule (release)  New rule
============================== =================== ===================
later clock buffers (FLW-0991) 0                   6, at five gates
setup after the step           -16.76 ps           -4.50 ps
hold at the end                +10.00 ps           +10.00 ps
delay cells (FLW-0972)         797                 879
edits                          1,057               1,145
============================== =================== ===================

The misses left are the enables of the AXI read master's two skid entry
gates (-4.5 and -3.5 ps), whose registers include port registers, which
the step leaves to the port clock step. A buffer ahead of a gate's clock
pin moved the gate by more than the step's model: two BUFx2 took the
cores gate of entry 2 from -16.8 to +47.3 ps (32 ps a buffer against 17)
and its registers' hold by 18 ps a buffer at FF (against 11).

A first version also timed the scan inputs of the delayed registers with
``scan_en`` set high, on the view that the functional constraints leave
them untimed. They are timed in functional mode as well (the routed block
read -9.9 ps at ``u_bank_3/u_miss/line_beat1[6]``'s scan input with
``scan_en`` low), so the last step already covers them and that part was
dropped. Toggling the case analysis in the session had also changed the
later repair (60 more delay cells) for a reason that was not found.

The edits were applied to the copy, and the applied block was timed again
in functional and shift mode with the extracted parasitics and estimates
for the changed nets. Both read -30.8 ps of hold at the scan input of
``u_return_crossbar/bank_output[1].data[113]``, whose leaf buffer on the
bank 1 payload clock read 86.7 ps. The applied block of the release's own
pass, made by the old rule, reads the same -30.8 ps, so the gap between
the decision session and the applied block comes from the clock step at
far sinks or from legalization, not from the later clock, and the next
pass reads it from the route.

The decision session ran once more with the new rule on the routed result
of that release's first pass (its own extraction, setup -37.92 ps, hold
-6.01 ps), where the release's second pass, under the old rule, had left
the same five gate enables (-15.0 to -5.3 ps) and predicted -14.98 ps.
The new rule put one BUFx2 ahead of each of the five gates, and the
session predicted setup +0.40 ps and hold +10.00 ps after 181 delay cells,
with 224 edits against the release's 124.

The new rule has not been routed. The release of 765f0af runs the old
one, since the script is an input of the route stage as well.

8  Placement Estimates in the Decision Session
==============================================

Every pass of the release of 765f0af has routed 16 to 21 ps worse than
its decision session predicted, and the worst routed endpoint has each
time been a ``route[7]`` tag register of bank 0's arbiter, on the path
from request queue 7 across the block. The decision session reads the
extraction, but the resizer gives every net of a cell that it resizes a
placement estimate from then on. The routed result of the first pass was
timed twice in a scratch session, on that path at SS:

========================== ==================== ====================
Stage (load, stage delay)  Placement estimates  Extracted
========================== ==================== ====================
``place15378``             27.2 fF, 58.4 ps     38.2 fF, 60.4 ps
``place15377``             33.5 fF, 107.9 ps    35.3 fF, 144.4 ps
``wire23302``              14.0 fF, 68.9 ps     17.9 fF, 80.9 ps
``place12266``             9.8 fF, 79.4 ps      11.6 fF, 106.2 ps
data arrival               1,494.3 ps           1,616.6 ps
slack                      +73.3 ps             -37.9 ps
worst setup of the block   -28.63 ps            -37.92 ps
========================== ==================== ====================

On this path the estimate is 111 ps short, mostly in the resistance of
the long wires, whose slews and loaded delays grow more than their
capacitance. A cell that the sizing step resizes on such a path therefore
gains the difference between the two on its nets, which the route then
takes back.

A uniform scale of the signal wire model is no cure, since the error
differs from net to net. With the resistance 1.5 times and the capacitance
1.2 times the platform's values, the same block read this path at -55.7
ps, but bank 3's ``result_hit[2]`` at -186.3 ps (extracted -27.7 ps) and
the block at -206.15 ps. The changed nets need their own extracted
networks kept where their pins do not move, which the resizer does not do
as called here; section 9 adds that.

9  Extracted Networks Kept Through the Decision
===============================================

A scratch session replayed the 124 edits of the release's second pass on
a copy of the first pass's routed block, with that block's extraction
read as the decision session reads it. With the nets of every changed
cell given placement estimates, as the resizer leaves them, it read the
second pass's prediction to the hundredth. Then every net whose pins were
still those of its extracted network read that network back, and the 260
nets that the edits had split, joined or made kept their estimates. That
read the routed result within a picosecond:

=================================== ============ =========== ===========
Second pass of the release of       setup (SS)   hold        setup TNS
765f0af
=================================== ============ =========== ===========
decision session (estimates)        -14.98 ps    +5.00 ps    -50.85 ps
replay, extracted networks back     -30.29 ps    +10.01 ps   -144.71 ps
routed and extracted (third pass)   -31.29 ps    +5.06 ps
=================================== ============ =========== ===========

The worst endpoint of the replay, ``u_bank_0/u_arbiter/route[7].tag[4]``,
is the one that the third pass's decision session read worst on the
routed block (-31.3 ps). OpenSTA's ``read_spef`` drops every network that
it holds before it reads a file (a subset read alone left the block at
+57.7 ps), so the nets left out are estimated again after each read.

``flow/spef_subset.py`` writes the sections of the nets whose connection
lists still name exactly their pins, with names compared without their
escapes (OpenDB keeps the backslashes of ``data\[15\]``). ``make
flow-tests`` runs it on a hand-written SPEF of three nets and sees it fail
on two bad inputs. ``flow/eco_parasitics.tcl`` reads those networks back
after each sizing round, after the drive and repeater steps, and before
the edits are written; the sizing repeats while a round gains a
picosecond and keeps the masters of its best round. Commit 5a46ece.

The decision session ran on copies of the release's routed blocks (the
first pass's, as the second pass starts from it, and the second pass's,
as the third starts from it); the first two sessions below ran before the
sizing kept its best round, the third is commit 5a46ece:

============================== ================ ================ ================
Decision session               first pass       first pass       second pass
                               routed           routed, 5a46ece  routed
============================== ================ ================ ================
setup read from the extraction -37.92 ps        -37.92 ps        -31.29 ps
after sizing round 1           -30.29 ps        -30.29 ps        -17.71 ps
after sizing round 2           -17.90 ps        -17.90 ps        -20.27 ps
after sizing round 3           -20.46 ps        -20.46 ps        (stopped)
kept by the sizing             -20.46 ps        -17.90 ps        -20.27 ps
after the later clock step     +0.40 ps         -2.37 ps         +0.13 ps
predicted after all edits      +0.40 ps         -2.37 ps         +0.13 ps
hold predicted                 +10.00 ps        +10.00 ps        +10.01 ps
edits                          232              232              143
============================== ================ ================ ================

Each sizing round's resizer ended at the same estimated figure (-14.98
and -15.06 ps), and a round could lose once its resized nets had their
networks back. Keeping the best round (two masters put back) gave a
better block after sizing but a worse one after the later clock step,
whose worst endpoint is then request queue 7's entry 3 clock gate enable
at -2.37 ps; the sizing judges its rounds by the worst slack alone. The
third pass of the release had read -17.7 ps at sign-off, the figure that
its first sizing round now reads. On the second block the repeater step
put its four repeaters, on nets driven by ``SDFHx1`` registers and an
``HB4`` hold buffer, beside their drivers for all their loads; in the
release they had gone halfway along and the drivers still drove 61 to 92
um, which sign-off read at up to 345 ps of slew. On a copy of the route stage's block, which the first pass starts from,
the decision session of 5a46ece read -138.46 ps after its earlier steps.
Its first sizing round's resizer estimated -16.76 ps, the release's own
prediction for that pass, and the three rounds read -42.92, -32.93 and
-29.22 ps with the networks back (the release routed that pass at -37.92
ps). After all 1,258 edits it predicted setup -1.43 ps, at the clock gate
enables of the AXI read master's two skid entries, and hold +10.00 ps.
That session took 34 minutes beside the release's route stage. The third pass's 40 edits, replayed the same way on a copy of the
second pass's routed block, read -17.71 ps and TNS 77.8 ps with the
networks back, where sign-off read -17.7 ps and 74 ps on the final block.
Its new repeater nets are estimated in either case, and there the
estimates stay short. Slew at SS in the replay and at sign-off:

============================================= ========== ==========
Pin                                           replay     sign-off
============================================= ========== ==========
``u_bank_2/u_miss/eco_repeater_028021/A``     248.7 ps   345.4 ps
``u_bank_2/eco_repeater_328024/A``            280.4 ps   341.6 ps
``u_bank_2/hold26354/Y``                      278.6 ps   339.9 ps
``hold21364/A``                               238.6 ps   333.9 ps
``u_bank_2/u_miss/idle$_SDFF_PN1_/QN``        238.6 ps   333.9 ps
``eco_repeater_228023/A``                     218.6 ps   323.8 ps
============================================= ========== ==========

A weak driver's new long net thus reads 20 to 50% faster estimated than
routed, which the repeater beside the driver avoids. The edits
of these sessions have not been routed; the later clock step's delay cells and
the repeaters are new nets, and those are still estimated.
