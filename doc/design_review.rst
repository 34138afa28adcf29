.. ============================================================================
.. design_review.rst   Review findings on the cache plan
.. ============================================================================

====================================
L1.5 Instruction Cache Design Review
====================================

1  Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each fault below was shown with its failing
case. R1 to R13 come from the first review and S1 to S5 from a second one.
A1 to A4 are the changes that the design makes against the plan, each with
the case worked through against it. Sections named are those of the L1.5
Instruction Cache Specification. The last column names the test or run that
covers each case, and none of them had been run when this table was written.

==== ============================ ======= ============================== ======================
ID   Failing case                 Sev.    Fix or reason for none         Covered by
==== ============================ ======= ============================== ======================
R1   A request granted and then   serious Fill numbers are taken at      messages model
     retried had taken fill 10,           commit. Back-invalidation      (one-entry queues, two
     so evictions waiting for it          entries are per bank, with a   cores), binv_stall run
     filled core 0's queue and            retry owner (A2).
     the core hung.
R2   A refill had no data SRAM    serious Line buffer per bank, refill   pipeline model,
     slot under full load, and a          as first requester installing  workload run with the
     core's select could                  at compare (3.5). Order holds  order check, random run
     interleave two lines.                by equal latency (A1).         with a request in the
                                                                         install cycle
R3   After ``rst_n`` alone a      serious ``rst_n`` also resets the AXI4 reset_clk run, L2
     reused ARID installed an old         link and its slave, and the    model dropping open
     burst as a new line with             reset clears without a drain.  bursts, first miss
     good parity.                                                        reusing an open ID
R4   A tag parity error met a     serious Invalidate-all flag outside    parity_error run with
     full queue and lost its              the entries, merging later     one ``binv_ready``
     ``binv_all``.                        requests (3.6).                held low, messages
                                                                         model
R5   Chain data in the rotation   serious Counter with two unscanned     staggered shift
     counter's reset stages               reset flops on the ungated     simulation on the
     clocked group 0 at 400 MHz.          clock (7).                     final netlist, shift
                                                                         run
R6   1,060 spine wires over a     serious Cut budgeted by layer at       global route
     data SRAM against 830                derated capacity, 620 over the congestion
     derated M6 tracks.                   SRAM and the rest in the
                                          bands (8.3).
R7   Utilization left out the     serious Counted as the tools count it, floorplan check script
     macros and the outline read          outline from the area at 47%
     67%.                                 (8.1).
R8   Static IR drop about 3.3% at serious Wider, denser M8 and M9, M8    IR estimate on the
     1.25 times the load, pads            over M6 of the same net, pads  first placed database
     past the outline.                    only inside the die (8.4).
R9   600 flops per beat of        minor   2,128 per beat (9).            first synthesis count
     ``RETURN_DEPTH``.
R10  A depth of one beat gave     minor   No credits, the return path    workload run at each
     85 bytes per cycle.                  never stalls (A1).             accepted depth
R11  32 chains within one flop    minor   Chains balanced within each    floorplan check script
     needed groups within 8               group, groups aimed within
     flops.                               0.5 points (7).
R12  The first miss after         minor   Code base reloaded before the  reset_clk run, first
     ``rst_n`` used the reset             ports reopen (6).              ``axi_araddr`` after
     code base.                                                          the reset
R13  Hold buffers and end caps    minor   Counted (9). SRAM clock pins   hold-buffer share on
     left out of the counts.              join the tree after CTS.       the routed database
S1   Interleaved bursts of two    serious One ARID per bank and the      random run with an L2
     IDs of one bank mixed two            AR-order FIFO of miss entries  model that interleaves
     lines in the one line buffer         (3.5). AXI4 never interleaves  and reorders IDs,
     or hung it.                          or reorders one ID's bursts.   messages model
S2   A capture with ``rst_n`` low serious The counter's reset acts only  staggered shift
     reset the rotation counter           while ``scan_en`` is low (7).  simulation with a
     during the next unload and                                          capture at ``rst_n``
     misaligned every chain.                                             low, shift run
S3   An invalidate-all merged     serious Flag separate from the port    parity_error run with
     into the ``binv_all`` on the         register, so a later request   ``binv_all`` waiting
     port was lost when the core          is sent after the port empties on the port, messages
     accepted it.                         (3.6).                         model
S4   Reserved back-invalidation   serious Per-bank entries and a retry   binv_stall run,
     entries were never released          owner cleared at each of the   messages model
     when the retry no longer             owner's compares (3.3).
     needed them.
S5   Cores running through        serious ``rst_n`` also resets each     reset_clk run with the
     ``rst_n`` waited for lost            core's fetch interface, which  L0 contents kept
     fills or took wrong ones.            keeps its L0, hence
                                          ``binv_all`` (6).
A1   Return path without credits  change  Grants to one core are two     pipeline model,
     or bank-number FIFO: banks 0         cycles apart and every bank    workload run with the
     and 1 grant core 0 at edges          has the same latency, so one   order check, random
     12 and 14, whose beats reach         beat per core per cycle in     run, crossbar
     it at 16 to 19 (depth 2).            commit order (2.4).            assertion
A2   Per-bank entries and retry   change  The owner's next compare frees binv_stall run,
     owner in place of                    the owner, and nothing else is messages model
     reservations: core 0 holds           held (3.3, 3.6).
     ``binv_ready`` low while
     every bank evicts its lines.
A3   No tag write forwarding: a   change  The arbiter never grants in    pipeline model
     hit writes presence at edge          consecutive cycles, so the
     12 and the next compare in           next read sees every write
     the bank reads at 13.                (3.4).
A4   Parity error injection added change  A one-shot inverted parity at  parity_error run
     to CONTROL, since no other           the next install of the bank
     input reaches the parity             (3.7).
     path.
==== ============================ ======= ============================== ======================
