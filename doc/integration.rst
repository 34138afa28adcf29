.. ============================================================================
.. integration.rst   Chip integration notes of the cache
.. ============================================================================

==================================
L1.5 Instruction Cache Integration
==================================

1  Block
========

``l15_icache`` is the 32 KB inclusive L1.5 instruction cache of one shader
cluster, built flat in ASAP7 for 1.0 GHz at the slow corner. It serves eight
cores on its north and south edges, reads L2 through one AXI4 read master on
its west edge and is configured through the cluster's register ring. The
outline is 300.726 x 152.280 um with a core area of 296.406 x 147.960 um (548
rows), and it holds eight SRAM macros. The behaviour at the ports is given in
the L1.5 Instruction Cache Interface and the design in the L1.5 Instruction
Cache Specification.

2  Pins
=======

2.1  Sides
----------

The ports are placed by interface as given below. Pins on the north and south
edges are on M5, pins on the west and east edges on M4, all on the 48 nm
track grid.

======== ====================================== ===============================
Edge     Ports                                  Placement
======== ====================================== ===============================
north    cores 0 to 3                           core k above bank column k,
                                                323 pins per core
south    cores 4 to 7                           core k below bank column k - 4,
                                                323 pins per core
west     AXI4 read channels, ring ports,        403 pins, south to north
         ``ring_rst_n``
east     ``clk``, ``ring_clk``, ``rst_n``,      69 pins, south to north
         ``test_mode``, ``scan_en``, scan ports
======== ====================================== ===============================

2.2  Order
----------

Within each core segment the pins run west to east in the order below, each
bus with the core's own bits lowest first. The same order, pin by pin, is kept
in machine-readable form beside this document, and the pin placement script
and the floorplan check read it from there. Each 32-bit fill word is followed
by its parity bit, so that the core can route each word with its check bit.

===== ====================== ====== ==========================================
Order Pins                   Count  Note
===== ====================== ====== ==========================================
1     ``fetch_valid``        1
2     ``fetch_ready``        1
3     ``fetch_addr[0:25]``   26
4     ``binv_valid``         1
5     ``binv_ready``         1
6     ``binv_all``           1
7     ``binv_addr[0:25]``    26
8     ``fill_valid``         1
9     ``fill_last``          1
10    ``fill_data[0:31]``,   264    words 1 to 7 follow in the same way, up
      ``fill_parity[0]``            to ``fill_data[224:255]``,
                                    ``fill_parity[7]``
===== ====================== ====== ==========================================

The west edge runs from south to north in the order below, with port bits
lowest first.

===== ================================================================ ======
Order Pins                                                             Count
===== ================================================================ ======
1     ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0:31]``        67
      ``ring_out_valid``, ``ring_out_data[0:31]``
2     ``axi_rvalid``, ``axi_rready``, ``axi_rid[0:3]``,                265
      ``axi_rresp[0:1]``, ``axi_rlast``, ``axi_rdata[0:255]``
3     ``axi_arvalid``, ``axi_arready``, ``axi_arid[0:3]``,             71
      ``axi_araddr[0:39]``, ``axi_arlen[0:7]``, ``axi_arsize[0:2]``,
      ``axi_arburst[0:1]``, ``axi_arlock``, ``axi_arcache[0:3]``,
      ``axi_arprot[0:2]``, ``axi_arqos[0:3]``
===== ================================================================ ======

The east edge runs from south to north in eight scan bands with the clock
and control pins between the fourth and the fifth. Band i holds the input and
output of chain i of each shift group (``scan_in[i]``, ``scan_out[i]``,
``scan_in[8+i]``, ``scan_out[8+i]`` and so on to chain 24 + i), because the
flow stitches chain i of every group through the flops of the i-th horizontal
slice of the block. The middle holds ``test_mode``, ``scan_en``, ``rst_n``,
``clk`` and ``ring_clk``.

3  Clocks and Constraints
=========================

The modes and the budgets given to the logic outside the block are listed
below. A port budget is the input or output delay against the clock at the
pin. Uncertainty is 30 ps for setup and 10 ps for hold in every mode, with 5%
OCV on cells and nets and 10% on the SRAM macros.

======== ============================ ============================================
Mode     Clocks                       Outside budgets
======== ============================ ============================================
func     ``clk`` 1.0 ns, ``ring_clk`` core ports 400 ps, AXI4 550 ps, ``rst_n``
         10 ns, asynchronous          and test ports 400 ps, ring ports 5 ns and
                                      ``ring_rst_n`` 4 ns against ``ring_clk``
capture  ``clk`` 10 ns, ring domain   core ports 4 ns, AXI4 5.5 ns, ring ports
         on ``clk``                   5 ns, resets and test ports 4 ns
shift    ``clk`` 2.5 ns, four group   core ports 4 ns, AXI4 5.5 ns, ring ports
         clocks at 10 ns, staggered   5 ns, scan ports 4 ns, each against the
         by 2.5 ns                    group clock of its registers; resets,
                                      ``test_mode`` and ``scan_en`` held
======== ============================ ============================================

In shift each port is timed against the group clock of the registers behind
it, because the tester applies and strobes a group's data once per edge of
that group. The groups of each core's ports and of the scan ports are given
in the L1.5 Instruction Cache Specification, section 7. Paths between ``clk``
and ``ring_clk`` end in synchronizers or held registers and are bounded to
1 ns. In shift, ``scan_en`` has 1.5 ns from its pin to every pin it reaches
(scan enables, clock gate test enables, SRAM enables and the rotation logic),
less each pin's setup time and 30 ps, timed on the routed block extracted at
SS with 5% OCV. The chip must deliver ``scan_en`` to the east edge within the
other 1.0 ns of the 2.5 ns shift clock.

4  Resets
=========

Both resets are synchronous and active low, and ``rst_n`` reaches the logic
through two register stages. The chip must follow these rules:

- ``rst_n`` is sampled low at three edges or more (h >= e + 3, where e is the
  first ``clk`` edge that samples it low and h the first that samples it high
  again).
- While ``rst_n`` is low, each core drives ``fetch_valid`` low. At ``rst_n``
  each core drops its outstanding fetches and any partly received line, and
  keeps its L0 contents, which the ``binv_all`` after the reset removes.
- The L2 slave on the AXI4 link is reset by the same ``rst_n``. It must
  ignore the AR and R channels while ``rst_n`` is low.
- A transfer on any ``clk``-domain port in the first two cycles of the reset
  may be lost, and a fetch accepted then is never answered.
- After ``rst_n`` rises the cache clears its tags and reloads the code base
  from the ring side, so ``ring_clk`` must run and ``ring_rst_n`` must be high
  before the fetch ports can open. In the bench ``reset`` run the ports
  opened about 74 cycles after ``rst_n`` rose, each when its core accepted
  its ``binv_all``.
- ``ring_rst_n`` alone resets only the ring registers. CODE_BASE returns to 0,
  so a ring reset during operation must be followed by a new CODE_BASE write
  and an invalidate-all (section 5).

5  Register Ring
================

The node sits on the cluster's register ring and is addressed by hop count. A
request flit carries the number of nodes it must pass, each node decrements
it, and the node that sees 0 takes the request and returns a response in its
place. Every flit leaves the node two ``ring_clk`` cycles after it entered.
The registers are listed below, and their fields in the L1.5 Instruction
Cache Interface, section 5.2.

===== ================ ======================================================
Addr  Name             Use
===== ================ ======================================================
0     ID               reads 15C1h
1     CODE_BASE        bits 39:32 of every AR address
2     CONTROL          start of an invalidate-all, parity error injection,
                       and their status
3, 4  PARITY_ERRORS    tag parity error count of each bank
===== ================ ======================================================

Software must follow two rules:

- CODE_BASE is changed only with the cores stopped, and an invalidate-all is
  written at least 16 ``ring_clk`` cycles after the CODE_BASE write, because
  lines already cached are kept across the change.
- An invalidate-all is complete when CONTROL bit 0 reads 0. A start written
  while one is running is held and run after it.

6  Scan
=======

The block has 32 scan chains in four shift groups of 8 chains. Chain i of
group g uses ``scan_in`` and ``scan_out`` bit 8g + i and runs through the
group's flops in the i-th horizontal slice of the block, so its length follows
the group's size (407 to 421 flops). The chain map names every flop's position
(section 8). The test procedure, the group clocks and the rotation are given
in the L1.5 Instruction Cache Specification, section 7.

7  Power and Routing
====================

Power bumps stand on a 50 um grid from (25, 25) um at the die's lower-left
corner, VDD where the sum of the row and column indices is even and VSS
elsewhere. A bump whose 16 um pad lies wholly inside the die feeds the M9
straps under it along the pad's whole length. Eighteen bumps qualify, nine per
rail, and each feeds two M9 straps. The flow writes these feed points as a
power sources file for the IR analysis. The grid is given in the L1.5
Instruction Cache Specification, section 8.4.

Signals route on M1 to M7. Every third M7 track (1,567 of 4,699) is left free
across the block for the cluster's load-store buses, and M8 and M9 carry power
only.

8  Views
========

``make views`` writes the views below to ``build/views`` from the final
database, with a manifest that names each view's source and the commit. The
views have been written only from a placed database so far, to test the
targets. None has been written from a routed block or handed over.

=================================== ==========================================
View                                Content
=================================== ==========================================
``l15_icache.gds``                  layout, in which the tag SRAMs are empty
                                    because the kit has no layout for them
``l15_icache.lef``                  abstract with pins and obstructions, M7
                                    left open on the reserved tracks
``l15_icache_slow.lib``,            timing model per corner, each written
``l15_icache_fast.lib``             with only its corner's libraries loaded,
                                    from the functional constraints without
                                    driving cells or case analysis
``l15_icache.v``                    netlist with the scan chains stitched
``l15_icache.spef``                 parasitics of the routed block (ASAP7
                                    has one set of extraction rules)
``l15_icache_func.sdc``,            constraints per mode
``l15_icache_capture.sdc``,
``l15_icache_shift.sdc``
``l15_icache.scan_chains.tsv``      chain and group map: chain, group,
                                    position from ``scan_in`` and instance
=================================== ==========================================

The timing models carry neither the 5% OCV derates nor the SRAMs' 10%,
because the model writer drops derates. Every scan flop has only an
inverting output, so a bit that passes an odd number of flops leaves its
chain inverted.
