.. ============================================================================
.. design_review.rst   Review findings on the cache plan
.. ============================================================================

====================================
L1.5 Instruction Cache Design Review
====================================

1  Findings
===========

The plan was reviewed before design work against the requirements and the
plan alone, and each fault below was shown with its failing case. R1 to R13
come from the first review and S1 to S5 from a second one. A1 to A5 are the changes that the design makes against the plan, each with
the case worked through against it. D1 and D2 were found in the built
design. D1 is fixed, and D2 is kept without a fix. Sections named are those of the L1.5
Instruction Cache Specification, and runs are those of its section 10 and of
the L1.5 Instruction Cache Runs. The last column names the runs that cover
each case, and those not run yet are marked so.

==== ============================ ======= ============================== ==========================
ID   Failing case                 Sev.    Fix or reason for none         Covered by
==== ============================ ======= ============================== ==========================
R1   A request granted and then   serious Fill numbers are taken at      messages_refill (one-entry
     retried had taken fill 10,           commit. Back-invalidation      queues, two cores), bench
     so evictions waiting for it          entries are per bank, with a   ``binv_hold``, both pass
     filled core 0's queue and            retry owner (A2).
     the core hung.
R2   A refill had no data SRAM    serious Line buffer per bank, refill   pipeline model, bench
     slot under full load, and a          as first requester installing  ``workload`` and
     core's select could                  at compare (3.5). Order holds  ``random``, all pass. The
     interleave two lines.                by equal latency (A1).         install cycle is hit
                                                                         statistically only.
R3   After ``rst_n`` alone a      serious ``rst_n`` also resets the AXI4 bench ``reset`` (first AR
     reused ARID installed an old         link and its slave, and the    reuses an open ID),
     burst as a new line with             reset clears without a drain.  messages_reset, both pass
     good parity.
R4   A tag parity error met a     serious Invalidate-all flag outside    bench ``parity`` with
     full queue and lost its              the entries, merging later     ``binv_ready`` held low,
     ``binv_all``.                        requests (3.6).                messages_parity, both pass
R5   Chain data in the rotation   serious Counter with two unscanned     ``make scan-shift``: one
     counter's reset stages               reset flops on the ungated     edge per group in four
     clocked group 0 at 400 MHz.          clock (7).                     cycles, passes on the tree
                                                                         netlist
R6   1,060 spine wires over a     serious Cut budgeted by layer at       global route at density
     data SRAM against 830                derated capacity, 620 over the 0.42: no overflow (8.3)
     derated M6 tracks.                   SRAM and the rest in the
                                          bands (8.3).
R7   Utilization left out the     serious Counted as the tools count it, floorplan check: 47.11% at
     macros and the outline read          outline from the area at 47%   the floorplan
     67%.                                 (8.1).
R8   Static IR drop about 3.3% at serious Wider, denser M8 and M9, M8    IR estimate: 2.86% / 3.67%,
     1.25 times the load, pads            over M6 of the same net, pads  over at the root gates, 1.89%
     past the outline.                    only inside the die (8.4).     / 2.05% spread; not signed off
R9   600 flops per beat of        minor   2,128 per beat (9).            first synthesis: 2,128 per
     ``RETURN_DEPTH``.                                                   beat
R10  A depth of one beat gave     minor   No credits, the return path    bench ``workload`` at depth
     85 bytes per cycle.                  never stalls (A1).             2: 128.0 bytes per cycle.
                                                                         Other depths not run.
R11  32 chains within one flop    minor   Chains balanced within each    floorplan check: groups
     needed groups within 8               group, groups aimed within     25.27 / 25.39 / 24.75 /
     flops.                               0.5 points (7).                24.58%, chains within one
                                                                         flop, passes
R12  The first miss after         minor   Code base reloaded before the  bench ``reset`` (first
     ``rst_n`` used the reset             ports reopen (6).              ``axi_araddr`` after the
     code base.                                                          reset), passes
R13  Hold buffers and end caps    minor   Counted (9). SRAM clock pins   ``make check_final``: 7.54%
     left out of the counts.              join the tree after CTS,       of cell area after the
                                          chains are stitched again by   tree (runs: First Clock
                                          clock leaf.                    Tree)
S1   Interleaved bursts of two    serious One ARID per bank and the      bench ``axi_error`` and
     IDs of one bank mixed two            AR-order FIFO of miss entries  ``random`` with an L2 that
     lines in the one line buffer         (3.5). AXI4 never interleaves  reorders and interleaves
     or hung it.                          or reorders one ID's bursts.   IDs, messages model, all
                                                                         pass
S2   A capture with ``rst_n`` low serious The counter's reset acts only  ``make scan-shift`` with a
     reset the rotation counter           while ``scan_en`` is low (7).  capture at ``rst_n`` low,
     during the next unload and                                          passes on the tree netlist
     misaligned every chain.
S3   An invalidate-all merged     serious Flag separate from the port    bench ``parity``,
     into the ``binv_all`` on the         register, so a later request   messages_parity (mutant
     port was lost when the core          is sent after the port empties flag_lost caught), both
     accepted it.                         (3.6).                         pass
S4   Reserved back-invalidation   serious Per-bank entries and a retry   bench ``binv_hold``,
     entries were never released          owner cleared at each of the   messages_refill, both pass
     when the retry no longer             owner's compares (3.3).
     needed them.
S5   Cores running through        serious ``rst_n`` also resets each     bench ``reset`` with the L0
     ``rst_n`` waited for lost            core's fetch interface, which  contents kept,
     fills or took wrong ones.            keeps its L0, hence            messages_reset, both pass
                                          ``binv_all`` (6).
A1   Return path without credits  change  Grants to one core are three   pipeline model, bench
     or bank-number FIFO: banks 0         cycles apart and every bank    ``workload`` and ``random``,
     and 1 grant core 0 at edges          has the same latency, so one   crossbar assertion, all
     12 and 14, whose beats reach         beat per core per cycle in     pass
     it at 16 to 19 (depth 2).            commit order (2.4).
A2   Per-bank entries and retry   change  The owner's next compare that  bench ``binv_hold`` and
     owner in place of                    is not dropped frees the       sequence
     reservations: core 0 holds           owner, and nothing else is     ``set_contention``,
     ``binv_ready`` low while             held (3.3, 3.6).               messages model, all pass.
     every bank evicts its lines.                                        Fairness is checked only
                                                                         as a 2,000-cycle bound.
A3   No tag write forwarding: a   change  The arbiter never grants in    pipeline model (mutant
     hit writes presence at edge          consecutive cycles, so the     grant_spacing caught),
     12 and the next compare in           next read sees every write     passes
     the bank reads at 13.                (3.4).
A4   Parity error injection added change  A one-shot inverted parity at  bench ``parity``, passes
     to CONTROL, since no other           the next install of the bank
     input reaches the parity             without an AXI4 error (3.7).
     path.
A5   A core fetches X, a cold     change  A grant carries its request's  pipeline_victim (mutant
     miss, and a second line one          epoch, and the queue advances  grant_epoch caught), bench
     edge later. The second is            its issue pointer only on      ``grant_epoch``, both pass
     granted with the old epoch           grants of its current epoch
     and dropped, and its grant           (3.1).
     skipped the reissued entry,
     so the core hung.
D1   ``axi_arvalid`` stayed high  change  The AR register also clears   bench sequence ``reset_ar``,
     for two cycles after                 at every edge that samples     passes
     ``rst_n`` fell, against the          ``rst_n`` low, so
     AXI4 rule that valid is low          ``axi_arvalid`` is low from
     during reset, because the            the first reset edge (6).
     reset reaches the units
     through two register stages.
D2   The victim rank for a valid  known   None. Presence bits are        bench ``binv_hold`` (victim
     way that no L0 holds can             cleared only with the line,    choice per bank), passes
     never apply.                         and every install sets one,
                                          so a valid way is always
                                          held. The LRU rule decides
                                          instead (3.3).
==== ============================ ======= ============================== ==========================
