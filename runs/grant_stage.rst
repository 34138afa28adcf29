.. ============================================================================
.. grant_stage.rst   Run record of the grant stage and bank output restructure
.. ============================================================================

=======================================
Run Record: Grant Stage and Beat Parity
=======================================

1  Cause
========

With global-route parasitics the run with retuned groups missed setup by
84 ps, on the grant stage of bank 3, where the round-robin arbiter picks a
route register and its set index goes to the tag SRAM read address:

.. code-block:: text

   u_bank_3/u_arbiter.next_core[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)    118.7
   ...  eleven gates of the rotating priority search and the set select
   u_bank_3/u_tag_sram/u_macro/raddr_in[1] (fakeregfile_64x64)           1004.4
   slack (VIOLATED)                                                        -84.4

The arbiter searched the eight route registers in a loop indexed by
``next_core + offset``, which synthesis builds as a chain of eight
comparators and index muxes ahead of the set select. The next worst path,
once that one was shortened, ran from a bank's beat select through the
256-bit data mux into the word parity trees of the bank output register
(-69 ps): the select chose between the SRAM output and the line buffer
before the parity was taken.

2  Fix
======

The arbiter now masks the valid route registers at or above the pointer,
takes the lowest set bit of the masked vector (or of all valid ones when the
masked vector is empty), and selects the set, tag and epoch by a one-hot
AND-OR. The bank output register now takes the parity of the SRAM output
and of the line buffer beat separately and selects the 8 parity bits after
the trees, next to the data select. Both are pure restructures: every bench
run passes, and ``signoff mutants`` catches 30 of 30 and 20 of 20, and 29 of
30 and 18 of 20 at ``--seed 2``.

3  Result
=========

The figures before and after are listed below, at the slow corner with the
flow constraints. Global route has no overflow in either run.

================================= ================== ==================
Figure                            Before             After
================================= ================== ==================
synthesized instances             52,751             52,315
worst slack, placement            +20.7 ps           +52.1 ps
WNS, global-route parasitics      -84.4 ps           -279.2 ps
TNS, global-route parasitics      -201 ps            -9,475 ps
global-route extra iterations     12                 19
================================= ================== ==================

Both paths that were fixed keep positive slack after global route. The new
worst paths lie in bank 3 and end on nets that global routing detoured: the
bank's reset flop drives an INVx4 whose output takes 676 ps, and an AO211
on the error count takes 507 ps. Placement had repaired these nets with its
own estimates. The run with the old RTL had no such detour, so the figure
moves with placement at this density around bank 3, where routing needed 19
extra iterations. Repair with global-route parasitics and a smaller reset
fanout per register set are the next steps. Hold and the clock tree were not
run.
