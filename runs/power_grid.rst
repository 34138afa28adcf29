.. ============================================================================
.. power_grid.rst   Run record of the functional IR drop and the grid
.. ============================================================================

=========================
Run Record: Power Grid
=========================

1  Runs
=======

On the second routed block (commit 08d8ebb), with its netlist's chain-end
nets renamed (First Routed Block, section 6), sign-off's power and ir checks
read the functional workload at 86.1 mW, of which the SRAMs took 55.8 mW:
their Liberty power plus the planned 4.0 mW per data macro and 1.5 mW per
tag macro. Each bump then fed its two M9 straps at one strap-wide square at
the pad's centre.

.. code-block:: text

   fail drop/VDD: 5.0233 % (at most 2.4), 35.2 mV at u_bank_2/u_tag_sram/u_macro (154.57, 76.56)
   fail drop/VSS: 5.2024 % (at most 2.4), 36.4 mV at u_return_crossbar/_11813_ (127.278, 32.4)

A 16 um pad lands on its straps over its whole length, so commit f34be18
tiles the feed points along the pad, one strap width apart (180 points a
rail in place of 18). The same check on the same netlist then read:

.. code-block:: text

   fail drop/VDD: 3.9961 % (at most 2.4), 28 mV at u_bank_2/u_tag_sram/u_macro (154.57, 76.56)
   fail drop/VSS: 3.8674 % (at most 2.4), 27.1 mV at u_return_crossbar/_11813_ (127.278, 32.4)

2  Diagnosis
============

The segment currents that sign-off writes for VDD were multiplied by each
layer's resistance per square and the strap widths of the grid. Around the
bank 2 tag SRAM the largest drop in one segment was 7.1 mV on M5, 6.8 mV on
M6, 5.6 mV on M7, 4.6 mV on M8 and 1.5 mV on M9, which together make up the
28 mV. The SRAMs draw their current through their M4 pins and the 0.120 um
M5 straps above them, and every layer from M5 to M8 takes a similar share,
so no single layer closes the gap.

3  Estimate
===========

``flow/ir_estimate.tcl`` gave the SRAMs their plan power alone, while
sign-off adds the plan figure to the Liberty power. With that corrected, its
spread-clock case on the placed database of the same floorplan read 3.80%
VDD at the same tag SRAM (sign-off 4.00%) and 3.45% VSS (3.87%). The grid
was then rebuilt on that placed database with other settings, and the
estimate repeated. Power was 91.2 mW in each case.

============================================= ======== ========
Grid                                          VDD      VSS
============================================= ======== ========
M5 0.120, M7 landings every 10.752, M8 1.6    3.80%    3.45%
at 10.8, M9 1.6 at 8.0 (as routed)
M5 0.120, M7 landings every 5.376, M8 2.0     2.61%    2.43%
at 5.4, M9 2.0 at 8.0
M5 0.216, M7 landings every 5.376, M8 2.0     1.83%    1.75%
at 5.4, M9 2.0 at 8.0
the same, M9 moved so that each pad covers    1.83%    1.73%
two whole straps (commit 29e930b), on the
run's own placed database
============================================= ======== ========

Widths and pitches are in um. 2.0 um is the widest strap that the
technology allows on M8 and M9, and 0.216 um is a legal M5 width. The wider
M5 straps take 3.6% more of M5's tracks. The first three rows fed each rail
at the 180 points of the earlier M9 straps. At the first offset of the
2.0 um M9 straps, five pads covered only one whole strap of their net, and
the edge of the pad clipped another; the flow now feeds only whole straps
under a pad (commit c7d43fe) and places the M9 straps so that every pad
covers two (144 points a rail). The shift case of the last row reads 0.20%
and 0.30% at 12.0 mW of uniform activity. The last grid went into the flow,
and its run from the floorplan is recorded in runs.rst.

4  Routed Check
===============

The run with the port clock step (commit 8724238) still carries the earlier
grid and the 180 feed points. Its whole sign-off run read the functional
workload at 86.2 mW, 3.99% on VDD at bank 2's tag SRAM and 3.87% on VSS,
and the shift workload at 38.3 mW, 1.39% and 1.29%. The run of the new grid
was stopped in detailed routing, so the grid of commit 29e930b has only the
estimate.

5  Not Checked
==============

The estimate uses uniform activity, not the bench's. DRC of the new grid
and its cost in routing are judged only by the run that carries it.
Current density is not checked.
