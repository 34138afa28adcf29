.. ============================================================================
.. specification.rst   Specification of the L1.5 instruction cache
.. ============================================================================

====================================
L1.5 Instruction Cache Specification
====================================

1  Design
=========

The block ``l15_icache`` is the inclusive L1.5 instruction cache of one shader
cluster. Eight shader cores fetch 64-byte lines from it, and each core keeps a
private 1 KB L0. The cache holds 32 KB in four address-interleaved banks of
8 KB. Each bank is 2-way set associative with 64 sets and has one data SRAM,
one tag SRAM and a miss unit that refills from L2 through the block's one AXI4
read master. Lines that the cache evicts are removed from the L0s by
back-invalidation. A register ring sets the code base, starts an
invalidate-all and reads the tag parity error counts.

The design holds three invariants:

- Every line held by an L0 is also held by the L1.5, or a back-invalidation
  of it is pending for that core.
- A fill in flight to a core never lands after that core's back-invalidation
  of the same line.
- Fills to one core return in the order of that core's requests.

The block is implemented flat, as one level, in ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C). At 52,584 synthesized instances and eight SRAM macros a flat run fits
the machine, and the return crossbar spans the whole block, so a partition
boundary would cut its widest buses without shortening any path.

The clocks are ``clk`` and ``ring_clk``, and the modes are ``func``,
``capture`` and ``shift``. The parameter ``RETURN_DEPTH`` sets the return
buffer depth per core in beats (1 to 3, set to 2). Ports, registers and the
behaviour seen at them are specified in the L1.5 Instruction Cache Interface.

2  Units and Pipeline
=====================

2.1  Units
----------

Each unit is one module per file. SRAMs, clock gates, the clock mux and
synchronizers sit behind the wrappers ``data_sram``, ``tag_sram``,
``clock_gate``, ``clock_mux`` and ``sync_cell``, and the RTL reaches kit cells
only inside ``clock_gate`` and ``clock_mux``. The units are listed below with
the instance names that the constraints and flow scripts rely on.

=================== ==================== ======================================
Unit                Instances            Content
=================== ==================== ======================================
``request_queue``   u_request_queue_0..7 four-entry queue of line addresses,
                                         in-order issue, epoch, miss blocking
``cache_bank``      u_bank_0..3          route registers, arbiter, tag
                                         pipeline, LRU bits, retry owner,
                                         parity error count, u_tag_sram,
                                         u_data_sram
``bank_arbiter``    u_arbiter (per bank) refill first, then round-robin over
                                         the cores
``miss_unit``       one per bank         four miss entries with merging,
                                         AR-order FIFO, 512-bit line buffer
``axi_read_master`` u_axi_read_master    AR arbitration over the banks, one ID
                                         per bank, two-entry R skid buffer
``return_crossbar`` u_return_crossbar    bank output registers and a one-hot
                                         4:1 select per core
``return_buffer``   u_return_buffer_0..7 ``RETURN_DEPTH`` beat registers, the
                                         last of them the fill port register
``binv_queue``      u_binv_queue_0..7    one entry per bank, invalidate-all
                                         flag, port register, fill counts
``ring_node``       u_ring_node          ring registers and the crossings to
                                         and from the clk domain
``clock_control``   u_clock_control      root gates u_root_gate_0..3, shift
                                         rotation counter, ring clock mux
=================== ==================== ======================================

Each SRAM wrapper names its macro instance ``u_macro``, and each
``clock_gate`` names its ICGx1_ASAP7_75t_R instance ``u_icg``.

2.2  Addresses and Arrays
-------------------------

A line address A[25:0] is bits 31:6 of a byte address in the 32-bit shader
code space. Its bank is A[1:0], its set A[7:2] and its tag A[25:8] (18 bits).
A data SRAM row is {set, way, beat}. A tag SRAM row holds one set, with way 0
in bits 31:0 and way 1 in bits 63:32. The fields of one way are given below.

====== ========== =============================================================
Bits   Field      Content
====== ========== =============================================================
17:0   tag        A[25:8]
18     valid
19     parity     even parity over tag and valid, ^{tag, valid}
27:20  presence   one bit per core, set when the core is sent the line
31:28  spare      written 0
====== ========== =============================================================

Each bank keeps one LRU bit per set in flops. It is reset to 0 by ``rst_n``,
left unchanged by the tag clear, and updated by hits and by installs without
an AXI4 error. A presence bit is set by the install of a refill and by a hit,
and is cleared only by the invalidation of its way. A stale bit therefore
costs a useless back-invalidation, not a missed one. Since every install sets
at least one presence bit, a valid way always has one set.

2.3  Pipeline
-------------

A hit passes the stages below. Each edge is the rising edge of ``clk`` at
which the stage's result is registered, counted from the fetch handshake at
edge 0, and D stands for ``RETURN_DEPTH``.

====== ======== ===============================================================
Edge   Stage    Work
====== ======== ===============================================================
0      fetch    ``fetch_addr`` written into the tail entry of the core's
                request queue, with no input stage
1      route    presented request captured in the route register
                [bank][core] beside the bank's arbiter
2      grant    grant registered with the request's epoch, set index
                captured by the tag SRAM
3      compare  tag compare, way select, presence check, victim choice, tag
                write, beat 0 address captured by the data SRAM, result
                registered towards the core
4      data     beat 0 into the bank output register with its word parity,
                beat 1 address captured
5      data     beat 1 into the bank output register, beat 0 through the
                core's select into return buffer stage 1
4+D    fill     beat 0 in return buffer stage D, the fill port register
====== ======== ===============================================================

The first beat therefore reaches the fill port 4 + D cycles after the fetch
handshake, which is 5, 6 or 7 cycles for a depth of 1, 2 or 3, inside the
limit of 8. Beat 1 follows in the next cycle. A bank reads its data SRAM on
two consecutive cycles per line and grants at most once in two cycles. One
core is granted at most once in three cycles (section 2.4) and so receives at
most two beats per three cycles. Each bank serves several cores, so the four
banks still deliver four beats (128 bytes) per cycle when requests from at
least two cores per bank do not conflict.

2.4  Return Path
----------------

The return path has no flow control. A core's queue learns of a grant through
a register, and a route register is cleared for one edge after its core is
granted. A grant at edge g is followed by the route clear at g + 1 and the
reload of the next request at g + 2, so grants to one core are at least three
cycles apart. All banks have
the same latency from grant to beat. Each core therefore receives at most one
beat per cycle, in commit order, and no two banks target one core in the same
cycle. Beats of a refill go only to cores that are blocked on that miss and
have nothing else in flight. The return buffer is therefore a plain pipeline
of ``RETURN_DEPTH`` beat registers {valid, last, data, parity}, clock gated by
valid, which carries the crossbar's vertical drop to the fill pins. The
crossbar carries an assertion that at most one bank drives each core in a
cycle.

3  Protocol
===========

3.1  Request Queue and Order
----------------------------

Each core's queue holds up to four requests and keeps each until it commits.
Its head is the oldest uncommitted entry and its issue pointer the next entry
to present. It presents the issue entry, with the core's 2-bit epoch, to the
route registers of all four banks, and only the bank named by A[1:0] captures
it. A route register loads the presented request at each edge when the
request is for its bank and clears otherwise. It also clears at the edge after
its bank granted its core, because the queue still presents the granted
request in that cycle.

The queue reacts one cycle after each event, as listed below. Results return
in grant order, one per grant.

====================== ========================================================
Event                  Reaction
====================== ========================================================
grant of the current   issue pointer advances
epoch by any bank
hit-commit             head retires
miss-commit            head retires, epoch increments, issue pointer returns to
                       the new head, and the queue presents nothing until
                       ``miss_done``
retry                  epoch increments, issue pointer returns to the head
drop                   none, because a rewind has already happened
``miss_done``          queue unblocked
====================== ========================================================

A request granted before its queue has reacted to an older miss or retry
carries the old epoch and is dropped at compare. Its grant returns with the
old epoch and does not move the issue pointer, which has already been
rewound, so the reissued entry is not skipped (Run Record: Model Checking,
section 2). Commits of one core therefore happen in request order, and each
commit produces exactly one line on the core's fill port.

3.2  Arbiter
------------

Each bank's arbiter serves the eight route registers and the refill of its
miss unit. The refill goes first, then the cores in round-robin order, and the
round-robin pointer moves only on core grants. The arbiter grants at most one
line per two cycles, not in the cycle after a grant, and grants nothing while
the tags are being cleared. The grant, the selected request and its epoch are
registered. A refill grant does not read the tag SRAM, and its compare checks
no parity.

3.3  Compare
------------

A core request (core c, line A, epoch e) is decided at compare in this order:

1. If e differs from the live epoch of core c, the request is dropped.
2. If the stored parity of either way differs from ^{tag, valid}, the request
   is retried, even if the other way hits. All ways in error are invalidated
   (valid 0, presence 0, good parity) by one masked write, the bank's error
   count increments by one per such compare, and the invalidate-all flags of
   all cores are set.
3. On a hit the request commits. A masked tag write sets presence bit c if it
   is clear, the set's LRU bit points to the other way, and the data SRAM
   reads beats 0 and 1 at edges 3 and 4. The data SRAM reads beat 0 at every
   core compare, whatever its outcome, so that its enable does not wait for
   the tag match.
4. If A is held by a miss entry of the bank, c joins that entry's requester
   mask and the request commits (merge).
5. Otherwise the request misses. The victim is the first of: an invalid way,
   a valid way with an empty presence mask, the LRU way, the other way. A tie
   between two ways of equal rank goes to the LRU way. A way reserved by a
   miss entry of the bank (from allocation to install) is not chosen. The
   second rank never applies, because a valid way always has a presence bit
   set (section 2.2). The request is retried, in this order of test, if the
   retry owner is another core, if no miss entry is free, if both ways are
   reserved, or if the entry of this bank is busy in the back-invalidation
   queue of any core in the victim's presence mask. Otherwise it allocates a
   miss entry {A, way, requester mask {c}}, invalidates the victim at once,
   queues a back-invalidation of the victim line to each core in its
   presence mask, queues an AR, and commits.

Each bank has one retry owner {valid, core} against starvation. A request
retried for lack of a free miss entry, because both ways are reserved, or for
a busy back-invalidation entry takes the owner when it is free. While the
owner is another core, requests of the bank that would allocate are retried,
and hits and merges go on. The owner is cleared at its next compare that is
not dropped, whatever the outcome, and taken again if that compare retries
for one of these reasons. No queue entry or miss entry is reserved for the
owner. Without the owner, cores that keep missing in one set would take each
way as it frees and starve the cores whose compares fall while both ways are
reserved, because the arbiter's round-robin order moves only on core grants.

3.4  Tag Writes
---------------

The tag SRAM is written only at a compare edge and during a clear. The next
grant's read is captured at least one edge later, and the SRAM returns the old
value only to a read at the same edge as the write. A compare therefore sees
all earlier tag writes without forwarding.

3.5  Refill
-----------

An allocated miss entry queues its AR, and the bank's AR-order FIFO records the
entry. The AXI4 master serves the banks' AR requests in round-robin order with
``axi_arid`` = {bank, 2'b00}. Its AR register loads only when empty, so at most
one AR leaves per two cycles, which matches the two R beats of each line. AXI4
returns the bursts of one ID in order and does not interleave them. The R
beats of a bank therefore belong to the FIFO's head entry, and the bank's one
line buffer is filled by one burst at a time.

An R beat passes the two-entry skid buffer, a delivery register and then the
line buffer half named by ``axi_rlast`` (beat 0 low, beat 1 high). The master
keeps a credit of two beats per bank, returned when the bank's install frees
its line buffer, so a beat for a bank without credit waits at the head of the
skid buffer and holds the beats behind it. An SLVERR or DECERR response on
either beat fails the line, and EXOKAY counts as OKAY.

When both beats are in the line buffer, the refill requests its arbiter. At
its compare it writes the way {tag, valid 1, parity, presence = requester
mask}, points the LRU bit to the other way, and writes beats 0 and 1 into the
data SRAM at edges 3 and 4. The same beats go from the line buffer into the
bank output register at the edges where a hit's reads would arrive, addressed
to all requesters. Each requester receives ``miss_done``, and the entry and
the line buffer are freed. A request compared before the install merges and
one compared after it hits, so the merge list closes in order with the other
compares.

3.6  Fill Numbers and Back-invalidation
---------------------------------------

Each core has a 5-bit commit count, incremented at each of its hit-commits and
miss-commits, and a 5-bit sent count, incremented when its fill port sends the
last beat of a line. Dropped and retried requests take no number. Both counts
sit in the core's ``binv_queue``.

The back-invalidation queue of core k has one entry per bank, and bank b uses
only entry b. An entry {valid, line, wait_for} records as wait_for the commit
count of core k including any commit reported in the same cycle. It becomes
eligible in the first cycle in which (sent - wait_for) modulo 32 is below 16,
and a reached bit keeps it eligible until the entry is loaded onto the port or
requested again. A core has fewer than 16 commits unsent (one pending miss and
the lines in the return path), so the comparison is exact while sent lags
wait_for. The sent count goes on counting while the port holds an earlier
back-invalidation, and can run 16 or more past wait_for, where the comparison
alone would wrap. Each fill counted in wait_for has committed and depends only
on the return path and on AXI4, not on a queue entry. A fill committed after
the eviction may overtake the back-invalidation, which leaves a stale presence
bit and never a stale L0 line.

The invalidate-all flag {pending, wait_for} sits beside the entries. A request
sets pending and records the current commit count, and a request while pending
only moves wait_for to the newer count. The flag becomes eligible and keeps a
reached bit in the same way as an entry. The port register
{``binv_valid``, ``binv_all``, ``binv_addr``} loads the eligible flag first,
else the lowest eligible entry, when it is empty, and holds until
``binv_ready``. The port loads only when it is empty, so one idle cycle
separates two back-invalidations, and ``binv_addr`` is 0 with ``binv_all``.
Because the flag is separate from the port register, a request that arrives
while a ``binv_all`` is on the port sets the flag again and is sent after the
port empties. Only a ``binv_all`` raised by the invalidate-all or reset
sequence reopens the core's fetch port, and one raised by a parity error does
not. Entry b counts as busy for bank b's retry test while it is valid.

3.7  Errors
-----------

An R beat with an error response (L1.5 Instruction Cache Interface, section
4) marks its line failed. A failed refill writes no tag and no data. Its beats
are forwarded to the requesters with all parity bits inverted, so the cores
take a parity fault, and ``miss_done`` and the freeing of the entry follow as
for a good refill. The victim way stays invalid.

Tag parity is checked at the compare of each core request (section 3.3). Each
bank keeps an 8-bit saturating error count, reset only by ``rst_n``. While the
injection request of bank b is set (ring register CONTROL), the next install
in bank b without an AXI4 error writes its tag with the parity bit inverted
and then clears the request. Injection exists to test the parity path.

3.8  Invalidate-all
-------------------

A write of 1 to CONTROL bit 0 runs these steps:

1. All fetch ports close, and the control waits 3 cycles, after which a fetch
   accepted in the last open cycle shows in its queue.
2. The arbiters serve what is queued until all request queues are empty and
   all miss entries are free.
3. The arbiters are held for 2 cycles, so that the last compare has written
   its tag.
4. All banks clear their tags together in 64 cycles, one set per cycle, to
   valid 0, presence 0 and good parity.
5. The control waits until the clk side holds a code base from the ring node.
6. The invalidate-all flags of all cores are set.
7. Each core's fetch port reopens when that core accepts the first
   ``binv_all`` loaded onto its port after step 6.

CONTROL reads busy during steps 1 to 6. The clk side drops a start that
arrives while it is busy. The ring node holds one pending start and launches
it once the clk side is idle, so a start written during an invalidate-all is
run after it. A write sets the pending start ahead of the launch that clears
it, so a start written in the launch cycle is kept. Injection requests are
held in the same way.

4  Memories
===========

The eight macros are listed below. Both masters are abstract views with a
typical-only Liberty (0.7 V, 25 C) and no layout in the kit, so sign-off
derates them by 10%, and all figures that rest on them are estimates.

=================== ================== ============ ================= ========
Instance            Master             Size (um)    Use               IR power
=================== ================== ============ ================= ========
u_data_sram, 4      fakeram7_256x256   33.25 x 84.0 256 rows of one   4.0 mW
                    (1RW)                           beat
u_tag_sram, 4       fakeregfile_64x64  8.36 x 28.0  64 sets of two    1.5 mW
                    (1R1W, bit mask)                ways
=================== ================== ============ ================= ========

Both read in 218 ps typical, 240 ps derated, with 50 ps setup and hold at
their inputs. The data macro uses the kit's model. With ``ce_in`` high it
writes ``wd_in`` when ``we_in`` is high and always loads ``rd_out`` with the
old row, and with ``ce_in`` low ``rd_out`` goes unknown. Read data is
therefore valid only in the cycle after the read, and the data pipeline cannot
stall after a read. The read and write enables of both macros are held low
while ``scan_en`` is high, so that shifting chains cannot write the arrays.

The kit's model of the tag macro has other ports, so the project writes its
own from the LEF and Liberty pins. A read is registered at ``rclk`` when
``ren_in`` is high, and ``rdata_out`` holds when it is low. A write at
``wclk`` with ``wen_in`` high changes only the bits whose ``wmask_in`` is 1. A
read and a write of one row at the same edge return the old value. Both clock
pins take the bank clock. Pins of both masters are on the left edge on M4, and
both obstruct M1 to M4.

5  Clocks and Modes
===================

``clk`` enters on the east edge into ``clock_control``. Four root clock gates
(``clock_gate`` with test enable tied low) give the group clocks, one per
shift group. All functional clock gates below them use ``scan_en`` as their
test enable. ``ring_clk`` also enters on the east edge and reaches the ring
node on the west through ``clock_mux``, which selects group clock 3 when
``test_mode`` is high, so the ring domain belongs to group 3 in both test
modes.

The modes are given below. Case analysis on ``test_mode`` and ``scan_en`` is
set in the sign-off SDC of each mode and left free in the flow's SDC, where a
held clock gate enable would leave registers untimed.

======== =========== ========= ================================================
Mode     test_mode   scan_en   Clocks
======== =========== ========= ================================================
func     0           0         ``clk`` 1.0 ns, ``ring_clk`` 10 ns, asynchronous
capture  1           0         ``clk`` 10 ns, ring domain on ``clk`` through
                               root gate 3
shift    1           1         ``clk`` 2.5 ns, ``shift_group0`` to
                               ``shift_group3`` generated at the outputs of
                               u_root_gate_0..3 with ``-edges {1 2 9}``,
                               ``{3 4 11}``, ``{5 6 13}``, ``{7 8 15}``
======== =========== ========= ================================================

Uncertainty is 30 ps for setup and 10 ps for hold in all modes, with 5% OCV
at SS and FF. The group clocks carry their true edges, so a path between
groups is timed with its real window of 2.5, 5 or 7.5 ns instead of showing as
skew. In shift every port is constrained against the group clock of the
registers behind it, from that group's mean arrival, and each interface keeps
its functional share of the 10 ns group period (40% for the core ports, 55%
for AXI4, 50% for the ring). The ungated ``clk`` reaches only the rotation
counter in shift, so its mean arrival would stand 400 ps ahead of every port
register. Both resets are held high in shift by case analysis. The budgets of
each mode are given in the L1.5 Instruction Cache Integration, section 3.

In both test modes the clock mux takes group clock 3 from the node of group
3's tree whose arrival, plus the delay through the mux and the ring tree,
comes nearest the mean arrival of group 3's registers. The flow picks the
node after the tree is built, so that the ring registers and the clk
registers that they exchange data with in capture are clocked together. A
tap over 40 um from the mux gets a repeater of the tree's buffer type
halfway, and the node is then chosen again with the repeater's delay.

Every register on a port path must be clocked within 50 ps of the mean
clock arrival of all ``clk`` registers at each corner. The tree builder
balances each gated branch on its own, so after the tree the flow moves
each unit clock gate, with its branch, to the net of its group's tree that
brings the branch's mean arrival nearest the mean, and then each port
register that is more than 15 ps off to another net of its own gating
domain within 40 um. An early register that no net can bring close gets a
delay buffer with the others of its net. No register leaves its gating
domain or its shift group.

The flow's SDC gives ``scan_en`` a zero input delay against the 1 ns ``clk``.
``scan_en`` changes only in the test modes, where the shift budget leaves it
1.5 ns, so the 1 ns asked by the flow is the stricter and needs no exception.
The flow times it so only up to the ECO decisions, and the sign-off
constraints hold it by case analysis, so the final routed block is timed for
``scan_en`` by its own check (section 10.3).

The crossings between ``clk`` and the ring domain are listed below. Each
``sync_cell`` has two flops named ``stage1`` and ``stage2``. A four-phase
transfer completes within 8 ``ring_clk`` cycles.

====================== =========== ============================================
Signal                 Direction   Method
====================== =========== ============================================
code base              ring to clk held 8-bit register, four-phase transfer
                                   repeated continuously
invalidate-all start   ring to clk four-phase request, held until acknowledged
injection requests     ring to clk four-phase request per bank, held until
                                   acknowledged
busy and pending       clk to ring levels through ``sync_cell``
parity counts          clk to ring held 32-bit register, four-phase transfer
                                   repeated continuously
====================== =========== ============================================

6  Resets
=========

Both resets are synchronous and active low, because no ASAP7 scan flop has an
asynchronous reset. ``rst_n`` reaches each region's units through two register
stages. If edge e is the first at which ``rst_n`` is sampled low and edge h
the first at which it is sampled high again, the units are in reset at edges
e + 2 to h + 1. Until e + 2 the other ports act as in normal operation, so a
fetch accepted at edge e or e + 1 is lost. The AR register also clears at
every edge that samples ``rst_n`` low, so ``axi_arvalid`` is low from edge e,
as AXI4 requires of a master in reset. The ring node's ring side takes
``ring_rst_n`` directly.

A reset of ``rst_n`` alone does the following:

- All clk-domain registers are reset, including the parity error counts, the
  queues, the miss entries and the AXI4 master. The fetch ports close.
- ``rst_n`` also resets the AXI4 slave, since AXI4 has one reset per link, and
  each core's fetch interface. A core drops its outstanding fetches and any
  partly received line and keeps its L0 contents.
- After the reset the tags are cleared in 64 cycles without a drain, because
  nothing is in flight, and the clk-side code base is reloaded by the first
  complete transfer from the ring node.
- When both are done, the invalidate-all flags of all cores are set with
  wait_for 0, and each fetch port reopens as in step 7 of section 3.8. The
  sequence runs steps 3 to 7 of section 3.8, and in the bench ``reset`` run
  the ports reopened about 74 cycles after ``rst_n`` rose.
- Ring registers keep their values, and an injection request pending on the
  clk side is dropped.

A reset of ``ring_rst_n`` alone resets the ring-domain registers (CODE_BASE
and CONTROL to 0, the ring copy of the parity counts to 0) and drops incoming
flits while it lasts. The clk side keeps running. The continuous transfers
then bring CODE_BASE = 0 to the clk side, where ARs presented afterwards use
it, and refresh the ring copy of the parity counts. After ``ring_rst_n`` the
ring side starts its first transfer only once the clk side's acknowledge is
low.

No port accepts a transfer while the logic behind it is in reset. The exact
behaviour at each port is given in the L1.5 Instruction Cache Interface, and
the order that the cores and L2 must follow in the L1.5 Instruction Cache
Integration, section 4.

7  Test
=======

The block has full scan with 32 chains. The flow swaps the flops for SDFH
scan flops and stitches the chains, and the RTL leaves ``scan_in`` unread and
ties ``scan_out`` low. The registers are split into four shift groups, one per
root clock gate. In shift a 400 MHz ``clk`` enables one root gate per cycle in
rotation, so each group shifts at 100 MHz with its edges 2.5 ns after those of
the group before, which holds the package's peak shift current down.

The rotation is driven by a 2-bit counter on the ungated ``clk``. Enable k is
``!(test_mode && scan_en) || (count == k)``, and the counter increments at
each edge while ``test_mode`` and ``scan_en`` are high. The counter and its
two reset flops (``rst_n`` pipelined twice) are not scanned, because chain
data in any of them would stop the rotation. The counter's reset acts only
while ``scan_en`` is low, so a capture with ``rst_n`` low cannot restart the
rotation during the following unload.

The test procedure is:

1. ``test_mode`` is held high for the whole test.
2. ``rst_n`` is held low for four ``clk`` cycles with ``scan_en`` low, which
   sets the counter to 0.
3. Each shift runs with ``scan_en`` high for four ``clk`` cycles per scan bit,
   so group 0 takes the first edge of each shift and the counter ends at 0.
   ``rst_n`` and ``ring_rst_n`` are held high while ``scan_en`` is high. The
   tester applies ``scan_in`` and strobes ``scan_out`` of chain 8g + i once per
   edge of group g.
4. Each capture runs with ``scan_en`` low at 10 ns, and all groups and the
   ring domain take each capture edge. ``rst_n`` may be low in a capture.
5. ``scan_en`` and ``test_mode`` change only between a shift and a capture,
   at least one ``clk`` period away from any rising edge, so the block asks
   no hold time of them.

Each group holds 25% of the scan flops within 2 points (aim 0.5 points) and
takes registers from all four banks. No chain crosses a group boundary. Each
group has 8 chains, balanced within one flop, and chain i of group g uses
``scan_in`` and ``scan_out`` bit 8g + i. Whole gated register sets are assigned
to groups in the RTL package by the table below. At the first placement the
groups held 29.29, 23.18, 22.95 and 24.58% of the 13,244 scan flops, each
spanning all four banks (Run Record: Placement Density, section 4). The table
was then retuned per unit by moving the request queue and back-invalidation
queue of core 4 to group 1 and the return buffer of core 1 to group 2. With
the retuned table and the RTL of commit 2369a08 the groups hold 25.27,
25.43, 24.71 and 24.59% of 13,284 scan flops (release of 2369a08).

======================================== ======================================
Register set                             Group
======================================== ======================================
bank b route registers and arbiter       b
bank b tag pipeline and LRU              (b + 1) mod 4
bank b miss unit                         (b + 2) mod 4
bank b output register                   (b + 3) mod 4
core k request queue and binv queue      k / 2 (integer), core 4 in 1
core k return buffer                     k / 2 (integer), core 1 in 2
AXI4 master                              0
invalidate-all and reset control         1
ring node                                3
======================================== ======================================

The flow stitches chain i of group g through the group's flops in the i-th of
eight horizontal slices of the block, cut by flop count, west along the upper
half of the slice and back east along the lower half, so both of its pins
stand in band i of the east edge. After the clock tree the chains are
stitched again in the same slices with the flops of each clock leaf kept
together, because flops on a gated and an ungated branch can be clocked
120 ps apart and a chain step between them needs hold cells. Each scan flop
has only an inverting output, so every stage inverts the shifted value. No
chain ends on the first stage of a synchronizer. The flow writes the chain
map (chain, group, position from ``scan_in``, instance) as a hand-off view.

8  Floorplan and Power Grid
===========================

8.1  Outline
------------

Utilization is counted as OpenROAD and sign-off count it: cells, taps and
macros over the core area. The outline is sized from the scan netlist at the
floorplan, which holds the area below, for a starting utilization of 47%.

============================ ======== =========== =============================
Item                         Count    Area (um2)  Basis
============================ ======== =========== =============================
Cells, taps and end caps     57,295   8,512       52,576 synthesized cells
                                                  with scan flops, 1,655 taps,
                                                  3,064 end caps
Data and tag SRAMs           8        12,108      33.25 x 84.0 um and
                                                  8.36 x 28.0 um
Total                                 20,620
============================ ======== =========== =============================

At 47% the core takes 43,860 um2, which is 296.406 x 147.960 um at 2:1 (5,489
sites by 548 rows). The die adds a margin of 2.16 um (eight rows) on each
side, giving 300.726 x 152.280 um. The utilization measured 47.11% at the
floorplan and 47.95% after placement, which adds buffers and resizes cells.

8.2  Arrangement
----------------

The block is built as four columns, one per bank, with core k's segment above
column k and core k + 4's below it. From west to east it holds:

- A west strip of 16.2 um, from the core edge to the first macro, for
  ``axi_read_master``, ``ring_node``, the AXI4 pins, the ring pins and
  ``ring_rst_n``.
- Four bank columns of 66.0 um. Each holds its tag SRAM (mirrored, pins
  east), about 20 um of bank logic, and its data SRAM (pins west), with a
  2.16 um keep-out around each macro, so both macros face the logic between
  them. Both macros are centred on the core's height.
- An east strip of 16.2 um for ``clock_control`` and the clock, ``rst_n`` and
  test pins.

The strips are sized so that their rows keep 14 um once the keep-out is cut
from them. A north band and a south band of 32.0 um, above and below the data
SRAMs, hold each core's request queue, return buffer, back-invalidation queue
and port registers in that core's segment. Port registers sit within 10 um of
their pins. Pins are placed on M5 on the north and south edges and on M4 on
the west and east edges. Each core segment carries 323 pins over 64.0 um (4.1
tracks per pin), the west edge 403 pins and the east edge 69. Within a
segment the pins follow the core's pin order (L1.5 Instruction Cache
Integration, section 2.2).

8.3  Crossbar Spine
-------------------

The return crossbar is a horizontal spine at mid-height. Each bank output
register drives 274 bits (data, parity, last and core mask) along the whole
spine. In each column the selects for cores k and k + 4 sit beside the spine
and drop on M5 and M7 to the bands, over the logic and the data SRAMs. The
worst vertical cut passes through the data SRAM of column 1 or 2 and is
crossed by about 1,940 wires: the four bank outputs (1,096), the R data for
the banks beyond it (about 260), and the requests, results and
back-invalidations between cores and banks (about 580). Its capacity by layer
was derived for the planned outline, with bands of 32.5 um, and is given
below at the global router's derating of 25%.

======================= ======= ======= ============= ======== ================
Region                  Layer   Tracks  After straps  Derated  Budgeted wires
======================= ======= ======= ============= ======== ================
over data SRAM 84 um    M6      1,312   1,106         830      620 (75%)
bands, 2 x 32.5 um      M4      1,354   1,354         1,016    800 (79%)
bands, 2 x 32.5 um      M6      1,016   856           642      516 (80%)
Total                                                 2,488    1,936 (78%)
======================= ======= ======= ============= ======== ================

M1 to M4 are blocked over the SRAMs, M8 carries power only, and M5 and M7 run
vertically, so M6 is the only layer that crosses the SRAMs horizontally. The
cut at 78% of derated capacity is the tightest resource of the floorplan.

At a placement density of 0.50 the placer packed the crossbar into the two
middle columns and global route left 93 overflows. At 0.42 the block routes
with none, with the usage below (Run Record: Placement Density).

====== ====== ====== ====== ====== ====== ====== ======
Layer  M2     M3     M4     M5     M6     M7     Total
====== ====== ====== ====== ====== ====== ====== ======
Usage  33.6%  36.3%  32.2%  25.0%  31.4%  7.0%   29.3%
====== ====== ====== ====== ====== ====== ====== ======

The global-route wirelength is 0.994 m. Exclusive fences holding each core's
units in its band stopped global placement and are not used.

8.4  Power Grid
---------------

Signals route on M1 to M7. Every third M7 track (1,567 of 4,699) is reserved
for the cluster's load-store buses and is blocked across the whole block, and
M8 and M9 carry power only. The grid is given below. M8 and M9 carry the
widest straps that the technology allows.

====== ============ =========== ============ =================================
Layer  Direction    Width (um)  Pitch (um)   Use
====== ============ =========== ============ =================================
M1, M2 horizontal   0.018       0.54         rails on the cell rows
M5     vertical     0.216       5.4          straps, also over the SRAMs to
                                             their M4 supply pins
M6     horizontal   0.288       5.4          straps, also over the SRAMs
M7     vertical     0.032       5.376        via landings only, between the
                                             reserved tracks, each end 50 nm
                                             past its last row of cuts
M8     horizontal   2.0         5.4          straps, each over an M6 strap of
                                             the same net
M9     vertical     2.0         8.0          straps under the bumps
====== ============ =========== ============ =================================

The pitch is that of a VDD and VSS pair. Bumps sit on a 50 um grid from
(25, 25) um at the die's lower-left corner, VDD where the sum of the row and
column indices is even and VSS elsewhere. A bump whose 16 um square lies
wholly inside the die feeds the M9 straps under that square along its whole
16 um, at points one strap width apart, and these points are written by the
flow as the power sources for sign-off. The die holds six
columns and three rows of such bumps, 9 per rail, each feeding two M9 straps.
That is one bump per 5,090 um2 of each rail, about half the density of the
measured ASAP7 case.

The static drop limit is 3% per rail at 1.25 times the power of the workload
and of a shift run of random patterns. That is 2.4% (15.1 mV at 0.63 V) at
each run's own power, since static drop is linear in current. The bumps sit
over the block, and no other level shares this budget. The SRAMs take 22 mW
of the workload's power by plan, which sign-off adds to their Liberty power
(estimates). On the second routed block, with the earlier grid (M5 0.12 um,
M7 landings every 10.752 um, M8 and M9 1.6 um, M8 at 10.8 um), the workload
drew 86.1 mW and dropped 4.00% on VDD at bank 2's tag SRAM and 3.87% on VSS,
with every layer from M5 to M8 taking 5 to 8 mV. The early estimate on the
placed database, with the SRAMs' power counted as sign-off counts it, read
3.80% and 3.45% on that grid and 1.83% and 1.75% on the grid above (Run
Record: Power Grid). The shift workload drew 38.3 mW and dropped 1.39% on
the earlier grid, fed along the pads.

9  Budgets
==========

The budgets below are derived at the slow corner. The sign-off limits file
holds the bars.

=================== ============== ============================================
Budget              Value          Derivation
=================== ============== ============================================
logic per cycle     about 800 ps   1,000 ps less 30 ps uncertainty, 50 ps OCV
                                   and about 120 ps flop setup and
                                   clock-to-output
tag read to address about 450 ps   240 ps SRAM read, about 150 ps compare and
                                   select, 55 ps SRAM setup
spine               about 350 ps   about 300 um of buffered M6 and a 4:1
                                   select, bank output register to stage 1
port paths          570 ps core,   1,000 ps less 400 ps or 550 ps outside and
                    420 ps AXI4    30 ps uncertainty, ring ports 5 ns outside
IR drop             2.4% per rail  section 8.4
hold buffers        under 10% of   1,632 SRAM inputs need 50 ps of hold, about
                    cell area      8,200 buffers or 6% of cell area, so SRAM
                                   clock pins join the register tree after CTS
                                   and delay cells are allowed at SRAM inputs
SLVT                at most 28%    flops, clock buffers, taps and ties in LVT
                    of instances
instances           52,000         52,584 synthesized at a depth of 2, 2,128
                    planned        flops and 2,200 cells per beat of depth
=================== ============== ============================================

``RETURN_DEPTH`` was set at the first synthesis. A depth of 2 brings the
synthesized instance count nearest 52,000 and stays (Run Record: Sizing). The
plan's estimate of 18,600 flops and 45,600 instances is replaced by the
measured 13,248 flops and 52,584 instances, so the logic is larger and the
flops fewer than planned. The figures measured so far are given below, each
with the run that made it.

================================ ======================= ======================
Figure                           Value                   Run
================================ ======================= ======================
flops                            13,248                  first synthesis
cell area                        7,446 um2               first synthesis
SLVT, LVT, RVT share of cells    22.5, 28.8, 48.6%       first synthesis
placed instances                 61,813                  placement at 0.42
utilization                      47.95%                  placement at 0.42
SLVT share of instances          15.1%, no SLVT flops    placement at 0.42
                                 or clock gates
WNS and TNS, placement           0 ps and 0 ps, worst    placement at 0.42
parasitics                       register path +4.0 ps
global-route overflow            0                       global route at 0.42
WNS and TNS, global-route        -279 ps and -9,475 ps,  global route, grant
parasitics                       detoured nets in bank 3 stage restructured
fill bytes per cycle             128.0, two cores per    bench ``workload``
                                 bank, 1,000 cycles
fill bytes per cycle, random     98.7, eight cores       bench ``workload``
banks                            hitting, 1,000 cycles
hit latency                      6 cycles                bench ``workload``
shift group balance              25.27, 25.39, 24.75,    placement, groups
                                 24.58%                  retuned
scan chains                      8 per group, 407 to     placement and clock
                                 421 flops, within one   tree, chains by clock
                                 flop in each group      leaf
utilization after the tree       51.24%                  chains by clock leaf
hold cells after the tree        7,660, 7.54% of cell    chains by clock leaf
                                 area
WNS after the tree, flow         setup -16 ps (slow),    chains by clock leaf
constraints                      hold -12 ps (fast)
WNS with global-route            setup -304 ps, hold     chains by clock leaf
parasitics after the tree        -165 ps
global-route overflow after the  172 after 30 rounds,    chains by clock leaf
tree                             272 after 10
================================ ======================= ======================

The runs are listed in the L1.5 Instruction Cache Runs. Workload power,
static IR drop on a routed block, detailed routing and sign-off timing have
not been run to their end.

10  Verification
================

10.1  Testbench
---------------

The self-checking testbench drives all eight cores, the AXI4 slave and the
ring from models and checks the port rules of the L1.5 Instruction Cache
Interface, section 8. Its runs are listed below. All twelve pass under
``signoff run ... --only bench`` (16 of 16 items).

============== ===============================================================
Run            Content
============== ===============================================================
workload       hits of all eight cores on all banks for 1,000 cycles, hits
               and refills for the power window, one uncontended hit
random         random traffic, seeds 1 and 2
reset          ``rst_n`` with refills open, first AR after the reset, three-edge
               pulses under hits
ring_reset     ``ring_rst_n`` alone in mid-traffic
inv_all        invalidate-all and a code base change under traffic
axi_error      AXI4 error responses, reordered and interleaved bursts
parity         injected tag parity errors
binv_hold      ``binv_ready`` held low against evictions, victim choice in
               each bank
shift          scan shift with random patterns, for activity only
grant_epoch    cold misses followed at once by other lines, the sequence of
               the model's counterexample
sequences      the four sequences below in turn, each from its own reset
============== ===============================================================

The sign-off allows twelve runs, so the last run takes its sequences as a
list (``+test=binv_backlog,control_pairs,set_contention,reset_ar``), and each
can also be run alone by its name. The run stops at the first failure, which
hides the sequences after it. The sequences are listed below.

============== ===============================================================
Sequence       Content
============== ===============================================================
binv_backlog   every port held on one back-invalidation while entries 0 to 3
               and a parity ``binv_all`` queue behind it through sixteen
               hits, all sent, ``binv_all`` first, at one per two cycles once
               the cores accept, later misses in every bank completing
control_pairs  two CONTROL starts and two injection requests, one idle ring
               cycle apart and in consecutive ring cycles, each carried out
               twice
set_contention eight cores missing on eight lines of one set at fixed L2
               latencies of 5, 1, 2, 6 and 60 cycles, no fetch waiting over
               2,000 cycles
reset_ar       ``rst_n`` pulses of 3, 4 and 8 edges while an AR waits for
               ``axi_arready``, ``axi_arvalid`` low from the first low edge
============== ===============================================================

The ``workload`` run measures 128.0 bytes per cycle without bank conflicts,
98.7 with all eight cores hitting in random banks, and a hit latency of 6
cycles. Coverage passes the 90% bars of ``signoff coverage`` (614 of 617
lines, 255 of 258 branches), and ``signoff mutants`` catches 28 of 30
mutants and 20 of 20 in control logic at its default draw. The two
survivors take the reset off bank 1's arbiter and off the crossbar's bank 0
output stage. Both hold only grants and beats in flight, which drain during
the three or more reset edges that the interface requires, so no check at
the ports can catch them. At ``--seed 2`` it catches 29 of 30 and 18 of 20.
Three mutants of that draw survive, and no check at the ports can catch
them either:

- one bit of the epoch increment stuck at 1, which still changes the epoch at
  every miss or retry, and epochs are compared only for equality,
- the ``grant_valid`` term of a bank's install, which ``grant_refill``
  already implies at every cycle after reset,
- the reset of the ring node's code base enable, which lets a written base
  reach the clk side a few ring cycles early, within the 16 ring cycles in
  which the interface allows the old or the new base.

The reset four-state simulation (``make reset-four-state``, Icarus) starts
every register at X and checks that no control output is unknown after the
two resets together, after ``rst_n`` released first, and after the shift
test reset.

The bench does not check the shift and capture behaviour, which needs the
stitched chains of the netlist (section 10.3), the exact cycle at which
``fetch_ready`` rises, retry owner fairness beyond the 2,000-cycle bound of
``set_contention`` at one seed, invariant 2 across a ``binv_all`` raised by a
parity error, a parity error during the drain of an invalidate-all, or a
reset during an invalidate-all. A request in the install cycle of its line
is covered statistically and by the pipeline model, not at an exact cycle.

10.2  Model Checking
--------------------

Two Murphi models are checked with ``make model``, outside CI. The message
model holds the protocol of sections 3.1, 3.3 and 3.5 to 3.8 with one bank,
one-entry back-invalidation queues and two cores. The pipeline model holds
the arbiter, compare stage, data SRAM slots and return path of sections 2.3
to 3.5 at each clock edge. Nine configurations pass in 12 min 26 s, and
seven seeded faults are each caught by their property in 3 min 22 s (Run
Record: Model Checking).

The state count and run time of each configuration, with rumur on 4
threads, are listed below.

================= ========== ======
Configuration     States     Time
================= ========== ======
messages_refill   2,850,508  65 s
messages_order    15,552,088 133 s
messages_reset    815,463    19 s
messages_clear    2,371,448  70 s
messages_parity   1,026,530  22 s
pipeline_single   29,356     2 s
pipeline_merge    135,225    11 s
pipeline_banks    201,059    36 s
pipeline_victim   5,985,517  112 s
================= ========== ======

The properties checked are listed below. Unexpected messages count as errors
in both models.

======== ======================================================================
Model    Properties
======== ======================================================================
message  inclusion and ownership, installed data matching their tag, fill
         order, miss table consistency, no deadlock, idle state reachable
pipeline the victim never misses a presence bit set by an older hit, a request
         in the install cycle neither misses nor refetches, never two beats
         per core per cycle, beat order, no data SRAM slot used twice, idle
         state reachable
======== ======================================================================

The pipeline model found one fault, a grant issued before a rewind that
advanced the issue pointer. Grants now carry their request's epoch, and the
queue counts only grants of its current epoch (section 3.1).

The models leave out the following:

- The message model makes each compare atomic and has no epochs. It has one
  bank, and each configuration holds one or two features.
- Tag upsets are modelled only with 2 lines, so a parity error meeting a full
  entry is left to the bench ``parity`` run.
- Ring injection, ``ring_rst_n`` and the code base are not modelled.
- Starvation is not checked, only that progress stays possible, and in two
  configurations not even that.
- With two cores a compare never meets a full miss table or both ways
  reserved, because every valid miss entry has a blocked requester. The
  retry owner is therefore taken only for a busy back-invalidation entry,
  and the rule that a retry for both ways reserved takes it is in both
  models but not reached. A message configuration of three cores and three
  entries reaches it in six steps but did not finish in 27 minutes and
  9.7 GB, and a run bounded at 30 steps found no error.
- The pipeline model releases the owner at a dropped compare too, where the
  design keeps it.
- The pipeline model keeps the queues as busy bits, has no parity,
  invalidate-all, resets or AXI4 errors, uses a ``RETURN_DEPTH`` of 1, puts
  R beats straight into the line buffer, and has at most 2 banks, one set and
  2 cores.

10.3  Netlist Checks
--------------------

The staggered shift simulation (``make scan-shift``) runs the flow's netlist
in Verilator with cell models read from the slow-corner Liberty files and
its own clock gate model. It resets the rotation with ``scan_en`` low, loads
and unloads a random pattern through all 32 chains at 2.5 ns, takes one
capture with ``rst_n`` low at a counter value of 1, and loads and unloads a
fresh pattern after it. At every ``clk`` cycle each root gate must pass
exactly its own edge, and every bit must leave its chain as expected from
the chain map, inverted once per stage. The simulation has no delays, so it
checks the stitching and the rotation, not hold or skew, and the captured
data are not predicted.

``make check_floorplan`` traces every chain from ``scan_in`` to ``scan_out``
in the database and holds it to its group, to one flop of balance, to the
chain map and away from synchronizer first stages. ``make check_final``
measures utilization, the SLVT share of instances (limit 28%) and the share
of cell area taken by hold cells (limit 10%). Hold cells are the cells that
repair names hold<N> and every delay cell, which the flow frees for hold
repair alone.

``make check_scan_enable`` extracts the final block and times it at SS with
5% OCV in shift, with ``scan_en`` released from case analysis and given a
zero input delay. Every pin that ``scan_en`` reaches (scan flop and clock gate
enables, SRAM enables and the rotation logic) must see it within 1.5 ns of
the port, less the pin's setup time and the 30 ps setup uncertainty, which
the timer does not apply to a path delay. Clock latency is left out at both
ends, because the budget runs from pin to pin.
