.. ============================================================================
.. interface.rst   Ports, registers and port behaviour of the cache
.. ============================================================================

================================
L1.5 Instruction Cache Interface
================================

1  Ports
========

The block connects eight shader cores, an AXI4 read link to L2 and the
cluster's register ring. The per-core ports are packed vectors, and the field
of core k with width W is bits [k*W +: W] (``fetch_addr[26k+25:26k]`` for
example). All ports are listed below. A line address is bits 31:6 of a byte
address in the 32-bit shader code space.

================= ===== ======= ========= =====================================
Port              Dir   Width   Clock     Description
================= ===== ======= ========= =====================================
clk               in    1                 main clock, 1.0 GHz
ring_clk          in    1                 ring clock, 100 MHz, asynchronous to
                                          clk
rst_n             in    1       clk       reset, synchronous, active low
ring_rst_n        in    1       ring_clk  ring reset, synchronous, active low
fetch_valid       in    8       clk       fetch request valid
fetch_ready       out   8       clk       fetch request accepted
fetch_addr        in    8 x 26  clk       line address
fill_valid        out   8       clk       beat valid
fill_last         out   8       clk       second and last beat of a line
fill_data         out   8 x 256 clk       beat data
fill_parity       out   8 x 8   clk       parity per 32-bit word
binv_valid        out   8       clk       back-invalidation valid
binv_ready        in    8       clk       back-invalidation accepted
binv_addr         out   8 x 26  clk       line address, 0 with binv_all
binv_all          out   8       clk       invalidate the whole L0
axi_arvalid       out   1       clk       AR valid
axi_arready       in    1       clk       AR ready
axi_arid          out   4       clk       {bank, 2'b00}
axi_araddr        out   40      clk       {CODE_BASE, line address, 6'b0}
axi_arlen         out   8       clk       1 (two beats)
axi_arsize        out   3       clk       5 (32 bytes)
axi_arburst       out   2       clk       INCR (2'b01)
axi_arlock        out   1       clk       0
axi_arcache       out   4       clk       4'b0010, normal non-cacheable
                                          non-bufferable
axi_arprot        out   3       clk       3'b100, instruction, secure,
                                          unprivileged
axi_arqos         out   4       clk       0
axi_rvalid        in    1       clk       R valid
axi_rready        out   1       clk       R ready, registered
axi_rid           in    4       clk       R ID
axi_rdata         in    256     clk       R data
axi_rresp         in    2       clk       R response
axi_rlast         in    1       clk       last beat of a burst
ring_in_valid     in    1       ring_clk  flit valid
ring_in_data      in    32      ring_clk  flit
ring_out_valid    out   1       ring_clk  flit valid
ring_out_data     out   32      ring_clk  flit
test_mode         in    1       static    scan test mode
scan_en           in    1       clk       scan shift enable
scan_in           in    32      clk       scan chain inputs
scan_out          out   32      clk       scan chain outputs
================= ===== ======= ========= =====================================

The scan ports are unconnected in the RTL (``scan_out`` tied low) and joined
to the chains in the netlist. In functional use ``test_mode`` and ``scan_en``
are low.

2  Transfers
============

On the fetch, back-invalidation and AXI4 ports a transfer happens at a rising
edge of ``clk`` at which valid and ready are both high. Once valid is high, it
stays high with a stable payload until the transfer. Ready must not wait for
valid. The cache follows these rules on its valid and ready outputs, and the
cores and the AXI4 slave must follow them on theirs. Only a reset ends a valid
without a transfer (section 6). The fill port and the ring have no ready.

3  Core Ports
=============

3.1  Fetch
----------

``fetch_ready`` is registered and is high while the core's port is open and
its queue holds fewer than four uncommitted requests. The port is closed from
a reset until the core accepts its first ``binv_all`` after the reset
(section 6), and from the start of an invalidate-all until the core accepts
the first ``binv_all`` loaded onto its port after the tag clear.
``fetch_ready`` is high from the second edge after the edge at which the core
accepts that ``binv_all``. While the port is closed, a request waits with
``fetch_valid`` high.

Each accepted fetch returns exactly one line on the same core's fill port,
and the lines return in the order in which the fetches were accepted. A hit
that meets no other request in its queue or bank returns its first beat 4 +
``RETURN_DEPTH`` cycles after the handshake, so ``fill_valid`` is high in the
cycle that follows edge 4 + ``RETURN_DEPTH`` when the handshake is edge 0. A
bank returns at most one line per two cycles, and a core receives at most one
line per three cycles, so at most two beats per three cycles. With the
requests of at least two cores per bank spread over the four banks, the block
delivers four beats (128 bytes) per cycle.

3.2  Fill
---------

A line is two beats in consecutive cycles. Beat 0 carries bytes 0 to 31 of the
line with ``fill_last`` low, and beat 1 carries bytes 32 to 63 with
``fill_last`` high. Byte i of a beat is ``fill_data[8i+7:8i]``, as on
``axi_rdata``, and beat 0 is the first beat of the AXI4 burst.
``fill_valid`` and ``fill_last`` are low when no beat is sent. The core must
take each beat.

Bit i of ``fill_parity`` is ``^fill_data[32i+31:32i]`` (even parity). When the
refill of the line had an AXI4 error, all eight parity bits of both beats are
inverted and the data are those received on R.

3.3  Back-invalidation
----------------------

A back-invalidation names one line (``binv_all`` low) or the whole L0
(``binv_all`` high, ``binv_addr`` 0). The cache sends one when it evicts a
line whose presence bit for the core is set, and a ``binv_all`` after a reset,
an invalidate-all or a tag parity error. At least one idle cycle separates two
back-invalidations on one port.

A back-invalidation is presented only after the fill port has sent the last
beat of all lines committed for the core before the eviction or the request
that caused it. A line commits at the cache's compare stage, and lines leave
in commit order. A line committed later may be sent before the
back-invalidation, which then removes a valid copy from the L0 and costs only
a later miss. Back-invalidations of lines that the L0 no longer holds are
normal. The order between back-invalidations from different banks is free,
and a ``binv_all`` that is due goes before any single line.

The core may hold ``binv_ready`` low. Misses in other cores whose victims it
holds are then retried in the cache until it accepts. The core must therefore
accept each back-invalidation in bounded time.

4  AXI4 Read Master
===================

Each AR requests one 64-byte line as an INCR burst of two 32-byte beats, with
the constant fields given in section 1. An AR is presented at the edge at
which ``axi_arvalid`` rises with it, and at most one AR is presented per two
cycles. ``axi_araddr`` bits 39:32 are the clk-side copy of CODE_BASE at the
time the AR is presented. Each bank uses one ID, {bank, 2'b00}, and has up to
four ARs outstanding, and the link at most eight, one per core.

The slave returns the bursts of one ID in AR order without interleaving them,
as AXI4 requires, and may reorder and interleave bursts of different IDs. Each
burst has exactly two beats with ``axi_rlast`` on the second, and
``axi_rid`` equals the AR's ID. ``axi_rready`` is registered and may be low
for any time, because a bank accepts a beat only while its line buffer has
room. ``axi_rresp`` of SLVERR or DECERR on either beat marks the line failed
(section 7.7), and EXOKAY counts as OKAY. ``rst_n`` resets the slave as well
as the master (section 6).

5  Register Ring
================

5.1  Flits
----------

The ring carries one 32-bit flit per ``ring_clk`` cycle with
``ring_in_valid`` high. Its fields are given below.

======= ========== ============================================================
Bits    Field      Content
======= ========== ============================================================
31:30   kind       2'b01 read request, 2'b10 write request, 2'b11 response,
                   2'b00 other
29:24   hops       nodes to pass before the target
23:20   register   register address
19:16   zero       0 in a response, ignored in a request
15:0    data       write data, or read or written value in a response
======= ========== ============================================================

Each valid flit leaves on ``ring_out_*`` two ``ring_clk`` cycles after it
enters, and flits keep their order. A request with hops 0 is taken by this
node and leaves as the response {2'b11, 6'd0, register, 4'b0, value}. For a
read the value is the register's read value. For a write it is the written
data masked to the bits the register stores (bits 7:0 of CODE_BASE, bits 0
and 7:4 of CONTROL), and 0 for any other register. A request with hops above
0 leaves with hops decremented and bits 23:0 unchanged. Responses and other
flits pass unchanged.

5.2  Registers
--------------

The registers are given below. Unlisted addresses read 0 and ignore writes.

===== ================ ====== ======= =========================================
Addr  Name             Access Reset   Fields
===== ================ ====== ======= =========================================
0     ID               RO     15C1h   [15:0] block identifier
1     CODE_BASE        RW     0       [7:0] bits 39:32 of the AR addresses
2     CONTROL          RW     0       write [0] start invalidate-all (self
                                      clearing), [7:4] tag parity error
                                      injection request for bank 3 to 0.
                                      Read [0] invalidate-all busy, [7:4]
                                      injection pending for bank 3 to 0
3     PARITY_ERRORS_LO RO     0       [7:0] bank 0, [15:8] bank 1 error count
4     PARITY_ERRORS_HI RO     0       [7:0] bank 2, [15:8] bank 3 error count
===== ================ ====== ======= =========================================

Bits not listed read 0. A read returns the values of all writes that entered
before it. The error counts saturate at 255 and are reset only by ``rst_n``. A
read returns a count as it stood at most 16 ``ring_clk`` cycles earlier.

All ARs presented 16 ``ring_clk`` cycles or more after a CODE_BASE write flit
enters the node use the new value. An AR presented earlier carries the old or
the new base. Lines already in the cache are kept across a change of
CODE_BASE, so software changes it with the cores stopped and writes an
invalidate-all at least 16 ``ring_clk`` cycles after it.

A write of CONTROL bit 0 starts an invalidate-all (L1.5 Instruction Cache
Specification, section 3.8). CONTROL bit 0 reads 1 from that write until at
most 16 ``ring_clk`` cycles after the clk side has set the invalidate-all
flags. A start written while one is busy is held and run after it, and
several such starts count as one. A write of bit 4 + b requests one injection
in bank b. Bit 4 + b reads 1 from that write until at most 16 ``ring_clk``
cycles after the next install in bank b has written its tag with inverted
parity. A request written while one is pending is carried out after it, at a
later install, and several such requests count as one.

6  Resets
=========

For ``rst_n``, let edge e be the first ``clk`` edge at which ``rst_n`` is
sampled low and edge h the first at which it is sampled high again. ``rst_n``
is sampled low at three edges or more (h >= e + 3). The cache's logic is in
reset at edges e + 2 to h + 1. For ``ring_rst_n``, the
ring node is in reset at each ``ring_clk`` edge at which ``ring_rst_n`` is
sampled low. The ports behave as listed below, where an output low from an
edge is low in all cycles after that edge.

=============== ============================== ================================
Port            rst_n                          ring_rst_n
=============== ============================== ================================
fetch           ``fetch_ready`` low from e + 2 unaffected
                until the core accepts its
                ``binv_all``, the cores drive
                ``fetch_valid`` low while
                ``rst_n`` is low
fill            ``fill_valid`` low from e + 2  unaffected
                until a new line is sent, a
                line cut by the reset is
                dropped by the core
binv            ``binv_valid`` low from e + 2  unaffected
                until the ``binv_all`` after
                the reset
AXI4 AR         ``axi_arvalid`` low from e     unaffected
                until the first miss, the
                slave ignores AR while
                ``rst_n`` is low
AXI4 R          ``axi_rready`` low in the      unaffected
                cycles after edges e + 2 to
                h + 1, the slave drives
                ``axi_rvalid`` low while
                ``rst_n`` is low and drops its
                open bursts
ring            unaffected, and reads show the flits entering from one edge
                clk side's new state within    before the reset to its last
                16 ``ring_clk`` cycles         edge are dropped,
                                               ``ring_out_valid`` low from the
                                               first reset edge until a flit
                                               taken after the reset leaves
=============== ============================== ================================

Up to edge e + 2 the clk-side ports other than AR behave as in normal
operation, and a transfer at those edges may be lost with the reset. ``rst_n``
also resets each core's fetch interface. The core drops its outstanding
fetches and any partly received line and keeps its L0 contents, which the
``binv_all`` after the reset invalidates. After ``rst_n`` the cache clears its
tags in 64 cycles and reloads the clk-side code base from the ring, so the
ring side must be out of reset with ``ring_clk`` running. It then sends
``binv_all`` to all cores, and each fetch port opens when its core accepts it,
about 74 cycles after ``rst_n`` rises when the core accepts at once. A fetch
presented from edge h on is accepted then and misses. An invalidate-all in
progress at the reset, or reaching the clk side during it, is replaced by the
clear of the reset and ``binv_all``. A start written from edge e until the
fetch ports reopen is either replaced by the clear of the reset or run after
it. Parity error counts read 0, and ring register values are kept. Injection
requests that the clk side has taken are dropped. One written while another
was pending may be carried out after the reset or lost, and CONTROL shows
which within 16 ``ring_clk`` cycles after edge h.

After ``ring_rst_n``, CODE_BASE is 0, CONTROL shows only what the clk side has
taken, which runs to its end, and a start or injection still held in the node
is lost. The parity counts read 0 until the ring copy is refreshed from the
clk side, at most 16 ``ring_clk`` cycles after the reset ends. ARs presented
16 ``ring_clk`` cycles or more after the reset ends use base 0, and earlier
ones the old base or 0. A flit presented at the first edge at which
``ring_rst_n`` is sampled high is taken normally. An invalidate-all or
injection written less than 16 ``ring_clk`` cycles before the reset is either
carried out in full or lost.

``ring_clk`` may stop while ``rst_n`` is high. The clk side keeps its code
base, and the ring node goes on when ``ring_clk`` runs again.

7  Requests That Meet
=====================

7.1  Two Cores Missing on One Line
----------------------------------

The first of the two requests to reach compare allocates a miss entry and
issues one AR. The second, at a later compare in the same bank, joins that
entry. The install sends the line to both cores in the same cycles. Which core
allocates depends on the bank's round-robin order and is free.

7.2  A Hit Racing an Eviction in One Set
----------------------------------------

Compares in one bank are at least two cycles apart and each sees the tag
writes of those before it. If the hit of core A on line X compares first, it
sets A's presence bit and points the LRU bit at the other way, so the next
miss in the set takes the other way unless a miss entry has reserved it. When
X is evicted, A receives X first and the ``binv_addr`` X after it. If the
evicting miss compares
first, A's request misses and refills X. A back-invalidation of X reaches A
if A held X before the eviction, and its order against the new fill of X is
free. Either way A ends with a correct line or none.

7.3  Back-invalidation and Fill of One Line to One Core
-------------------------------------------------------

A fill of line X committed before X's eviction always leaves before the
``binv_addr`` X of that eviction. A fill of X committed after the eviction
comes from a new refill and may leave before or after it.

7.4  A Request in the Cycle Its Line's Refill Installs
------------------------------------------------------

The install is a compare like any other, and the refill goes first at the
arbiter. A request compared before the install joins the miss entry and
receives the line with the install. A request compared after it hits. Such a
request neither fetches the line from L2 a second time nor misses it.

7.5  Invalidate-all with Misses and Fills in Flight
---------------------------------------------------

The fetch ports close and all accepted fetches are served, including misses
and their refills, before the tags are cleared. Each core's ``binv_all``
follows the last beat of all lines committed for it before the flags were
set. A fetch accepted after the port reopens misses. A tag parity error
during the drain sends its own ``binv_all``, which does not reopen the port.

7.6  Ring Write of the Code Base While Fetching
-----------------------------------------------

Cached lines are kept, and each refill uses the old or the new base as given
in section 5.2, always one base for a whole line.

7.7  AXI4 Error Response
------------------------

The failed line is not installed and its victim way stays invalid. Each core
that requested or joined the miss receives the line with all parity bits
inverted (section 3.2), and its queue goes on. The next fetch of the line
misses and issues a new AR.

7.8  Tag Parity Error
---------------------

A compare that finds a parity error in either way invalidates that way, adds
one to the bank's count and retries the request, which then hits the other
way or misses. All cores receive a ``binv_all``, each after the lines
already committed for it. The fetch ports stay open. A parity error while a
``binv_all`` is already on a core's port sends a second one after it. An
injected error is found by the next core request that compares in the set of
the install that wrote it.

7.9  Back-invalidation Port Held
--------------------------------

A miss whose victim is held by a core with the bank's back-invalidation entry
still busy is retried, and so are a miss with no free miss entry and a miss
whose set has both ways reserved by miss entries. The first such core in a
bank becomes its retry owner. Other cores' misses that would
allocate in that bank are then retried, and their hits and merges go on, until
the owner's next compare. No request waits for ever once the core accepts its
back-invalidations.

7.10  Resets in Mid-traffic
---------------------------

A reset of ``rst_n`` alone drops all fetches not completed, all partly sent
lines and all open bursts (section 6). The first miss after the reset may
reuse an ID that was open before it, and its address uses the reloaded code
base. A reset of ``ring_rst_n`` alone leaves fetches, fills, back-invalidations
and AXI4 untouched, apart from the code base change of section 6.

8  Checks at the Ports
======================

A testbench can check the invariants from the ports as follows:

- Each core receives exactly one line per accepted fetch, in the order of
  acceptance, apart from the fetches dropped by ``rst_n``.
- The data of each line equal the L2 data at {CODE_BASE, line address}, with
  the base of the refill that installed it, and the parity follows section
  3.2.
- When an AR for line X is issued, each core whose L0 holds X must later
  accept ``binv_addr`` X or a ``binv_all``. The L0 is modelled from the
  core's fill and back-invalidation ports, and a line received with inverted
  parity is not held.
- Once the cache is idle and all back-invalidations have been accepted, a
  fetch of any line held by a modelled L0 hits, so it issues no AR.
