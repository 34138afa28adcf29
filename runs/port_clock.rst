.. ============================================================================
.. port_clock.rst   Run record of the port register clock balancing
.. ============================================================================

==================================
Run Record: Port Clock Balancing
==================================

1  Cause
========

Sign-off holds every register on a port path within 50 ps of the mean clock
arrival of all ``clk`` registers. On the second routed block 1,146 of 3,868
port registers were beyond that, up to 140 ps at SS (First Routed Block,
section 6). The tree builder balances each gated branch on its own, and
the port registers sit in clusters by unit branch. The same branches set
the skew of the worst setup path, from bank 3's miss unit (launched on a
gated branch of group 1 at 719 ps) to the retry result registers (captured
on group 0's ungated tree at 580 ps).

A read of that path in the project's own OpenSTA session, on the block's
database and extracted parasitics (-313.4 ps, as sign-off), also showed five
HB4 delay cells in series between ``u_bank_3/_1921_`` and ``_1929_``, 604 ps
together at SS. Their shortest paths end at bank 3's tag SRAM write mask,
where they leave 42 to 97 ps of hold slack at FF, so they hold more than
hold needs, and the setup path pays their whole SS delay. This is not
changed here.

2  Fix
======

``flow/port_clock.tcl`` runs after the SRAM clock pins and the rotation
counter are placed on the tree and before the chains are stitched by leaf
(commit 7d6381f). It reads the arrivals with placement parasitics at the
slow corner, finds the port registers from the timing paths of the data
inputs (``scan_en`` and ``test_mode`` left out, as sign-off holds them) and
of the outputs, and then:

- moves each unit clock gate to the net of its group's tree, within 100 um,
  that brings its branch's mean arrival nearest the mean of all registers;
- moves each port register more than 15 ps off to the net of its own
  gating domain, within 40 um and with at most six added loads a net, that
  brings it nearest the mean, in two passes;
- gives the early registers that no net can bring close a BUFx4 of their
  own, one for each net.

No register leaves its gating domain, so no clock gate and no shift group
changes.

3  Result at the Clock Tree
===========================

The log of the clock tree stage of the run ``balanced`` (commit 8724238)
reads:

.. code-block:: text

   [INFO FLW-0950] Port registers: 3985, mean clock arrival 595 ps, -69 to 100 ps, 562 over 50 ps.
   [INFO FLW-0951] Moved 125 unit clock gates: -69 to 100 ps, 57 over 50 ps.
   [INFO FLW-0952] Pass 1 moved 298 port registers, 1 nets got a delay buffer: -54 to 84 ps, 51 over 50 ps.
   [INFO FLW-0952] Pass 2 moved 126 port registers, 0 nets got a delay buffer: -54 to 61 ps, 49 over 50 ps.

A first version that counted the clock gates as port registers moved them
alone and spread the registers from -433 to +256 ps. It was stopped before
any run. With a reach of 40 um for the gates, 215 port registers stayed over
50 ps, mostly whole request queue entries 53 to 72 ps late; 100 um brought
it to the 49 above.

The same placed database with and without the step compares as below, with
the flow constraints.

=============================== ================= =================
Step                            Without (f34be18) With (8724238)
=============================== ================= =================
after the tree's repair, setup  -25.4 ps          -4.2 ps
after the tree's repair, hold   +8.5 ps           -12.3 ps
hold endpoints before repair    5,291             5,652
after global route, setup WNS   -311.0 ps         -241.8 ps
after global route, setup TNS   -55,413 ps        -19,907 ps
after global route, hold WNS    -226.5 ps         -158.1 ps
=============================== ================= =================

The run without the step was stopped in its global-route repair to free the
machine for the run of the new power grid (Run Record: Power Grid).

4  Routed Result
================

The run ``balanced`` went on to GDS (detailed routing on 7 threads: 0
violations after 8 rounds, 89 minutes, 32 GB at its peak) and was read by a whole sign-off
run from a checkout of its commit. Its port registers compare with the
second routed block as below.

=============================== ======================= =======================
Check                           Second routed block     Port clock run
=============================== ======================= =======================
port skew, func, SS             140 ps, 1,146 of 3,868  180 ps, 23 of 3,867
                                over 50 ps              over 50 ps
port skew, func, TT             121 ps, 1,050 over      169 ps, 24 over
port skew, func, FF             113 ps, 869 over        163 ps, 34 over
clock slew, TT                  239 ps, 24 pins over    206 ps, 59 pins over
setup, func, SS                 -313 ps, 730 endpoints  -817 ps, 744 endpoints
hold, func, FF                  -14 ps, 33 endpoints    -13.5 ps, 39 endpoints
hold cells, share of area       10.23%                  9.25%
=============================== ======================= =======================

The worst port register is ``u_bank_3/binv_request[2]``, 180 ps late, with
the few others over 50 ps. The step itself reached only placement
parasitics, so the last 23 are left.

Setup is worse. The worst path runs from bank 3's arbiter grant register to
the tag SRAM's write mask through nine HB4 delay cells and two buffers of
hold repair. Eight of the HB4 cells (``hold26934`` to ``hold26973``) are in
the database after the route stage's hold repair in capture mode and not in
the one before it; that repair's 10 ns period leaves the functional setup
out of view. The global-route repair had stopped at -118.8 ps of hold on bank
3's tag SRAM inputs, where func setup left no room, and the capture repair
then found 304 endpoints and inserted 269 cells:

.. code-block:: text

   u_bank_3/u_arbiter/grant_tag[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)                0.7043
   u_bank_3/u_arbiter/hold26934/Y (HB4xp67_ASAP7_75t_R)               0.1187      0.8948
   u_bank_3/hold26969/Y (HB4xp67_ASAP7_75t_R)                          0.1597      1.6954
   u_bank_3/hold26973/Y (HB4xp67_ASAP7_75t_R)                          0.1019      2.4127
   u_bank_3/u_tag_sram/u_macro/wmask_in[20] (fakeregfile_64x64)                    2.5374
   slack (VIOLATED)                                                               -0.8174

The hold repair of the test modes must keep functional setup, or the hold
need at bank 3's tag SRAM must be removed at its cause, the SRAM clock pin's
late leaf. Neither is done yet.
