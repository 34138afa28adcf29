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

A stage of its own (``make eco``) now follows the route stage. It extracts
the routed block, runs ``flow/hold_rebalance.tcl`` on it with those
parasitics to decide the edits, and applies them to the routed database
itself, so that every net that the edits leave alone keeps its wiring.
The decision session gained three steps, which the routed passes of the
route stage make too:

- A clock net with a flop clock pin over 80 ps at SS, or a buffer input
  over 290 ps, gets a second buffer of its driver's master at the centre
  of its far group of sinks (two-means by location), which then hangs on
  it.
- A register on a port path more than 48 ps (with the late derate) from
  the mean arrival moves to a nearby leaf net of the same clock source
  whose registers sit near the mean, or, when early, gets a BUFx2 ahead of
  its clock pin.
- A signal net still over 300 ps after the drive step gets a BUFx6f for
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
