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
