.. ----------------------------------------------------------------------------
.. interface.rst: ports, formats and behaviour seen at the pins
.. ----------------------------------------------------------------------------

============================
LEDGER-BVH Interface
============================

1. Function
===========

LEDGER-BVH runs any-hit collision queries of oriented boxes against a triangle
mesh. The host loads the mesh into the bank memory as a binary tree of
axis-aligned boxes over triangles, then streams queries on the 128-bit ingress.
Each query is one posed box (center, half-extents, rotation) with a 16-bit host
tag. The engine walks the tree for the box and returns one result record on the
64-bit egress, which says whether a triangle touches or overlaps the box and, if
so, the address of the first such triangle in traversal order.

The block is built as a top level (``ledger_bvh``) holding twelve copies of a
hardened tile (``ledger_tile``). The top contains the fabric interfaces, the
query queue, four memory banks and the result collector. Each tile runs one
query per thread, with ``THREADS`` threads (3, chosen from the allowed 3 to 5 after the first synthesis). Results depend only on the query, the mesh
and the MARGIN register in force when the query is taken, and not on
scheduling.

2. Clocks, Resets and Modes
===========================

The two clocks are asynchronous to each other, and they cross only inside the
top level. Their periods are listed below.

==============  =============  =============  ============================================
Clock           Period func    Period shift   Logic
==============  =============  =============  ============================================
``clk_core``    1.25 ns        10 ns          tiles, banks, queue, parser, collector
``clk_fabric``  2.5 ns         10 ns          fabric sides of the ingress and egress FIFOs
==============  =============  =============  ============================================

Function does not depend on the periods or their ratio. The figures of section
13 hold at the listed periods.

``rst_core_n`` and ``rst_fabric_n`` are active low and may be asserted at any
time without reference to a clock. A pulse of any length acts. After a core
reset, ``rst_core_n`` must stay high until ``s_axis_tready`` has risen again and
for one fabric cycle and two core cycles more. Both resets must
be asserted at power-up. Each reset is caught by its own reset synchronizer,
whose clocked output resets the logic of its domain on that domain's clock
edges only, so the logic enters reset two or three edges after the pin falls.
All logic resets are synchronous, and the tile reset ``rst_n`` is driven from
the synchronized core reset. Section 12 gives the effect of each reset.

The block has two modes, set as follows.

=========  ===========  =============  =====================================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  =====================================================
func       0            0              normal operation
shift      1            1              scan shift, reset synchronizers bypassed
=========  ===========  =============  =====================================================

3. Ports
========

3.1 Top level
-------------

The ports of ``ledger_bvh`` are listed below. Both AXI4-Stream ports follow the
AXI4-Stream handshake and use only TDATA, TVALID, TLAST and TREADY.

==================  ====  =====  ===============================================================
Port                Dir   Width  Function
==================  ====  =====  ===============================================================
``clk_core``        in    1      core clock
``clk_fabric``      in    1      fabric clock
``rst_core_n``      in    1      core reset, active low
``rst_fabric_n``    in    1      fabric reset, active low
``s_axis_tdata``    in    128    ingress beat
``s_axis_tvalid``   in    1      ingress beat valid
``s_axis_tlast``    in    1      last beat of an ingress packet
``s_axis_tready``   out   1      ingress beat accepted when high with TVALID
``m_axis_tdata``    out   64     egress beat
``m_axis_tvalid``   out   1      egress beat valid
``m_axis_tlast``    out   1      last beat of an egress record
``m_axis_tready``   in    1      egress beat taken when high with TVALID
``test_mode``       in    1      bypasses the reset synchronizers
``scan_en``         in    1      scan shift enable
``scan_in``         in    12     scan chain inputs of the top
``scan_out``        out   12     scan chain outputs of the top
``scan_tile_in``    in    96     tile scan inputs, tile k at [8k+7:8k]
``scan_tile_out``   out   96     tile scan outputs, tile k at [8k+7:8k]
==================  ====  =====  ===============================================================

The ingress and egress ports belong to ``clk_fabric``. ``scan_tile_in`` and
``scan_tile_out`` pass straight to and from the tiles.

3.2 Tile
--------

The ports of ``ledger_tile`` are listed below. ``THREADS`` is the number of
threads per tile (3), and ``THREAD_BITS`` is 2. Each output is driven from a
flip-flop, and each input except ``rsp_data`` and ``res_ready`` is captured in
a flip-flop at the pin.

==================  ====  ================  ===================================================
Port                Dir   Width             Function
==================  ====  ================  ===================================================
``clk_core``        in    1                 core clock
``rst_n``           in    1                 synchronous reset, active low
``scan_en``         in    1                 scan shift enable, also the clock gates' test enable
``scan_in``         in    8                 scan chain inputs
``scan_out``        out   8                 scan chain outputs
``rsp_valid``       in    4                 per bank, a word for this tile follows next cycle
``rsp_thread``      in    4 x THREAD_BITS   per bank, thread of that word, bank b at [b*THREAD_BITS +: THREAD_BITS]
``rsp_data``        in    4 x 241           per bank, word bits [240:0], bank b at [b*241 +: 241]
``req_valid``       out   1                 fetch request
``req_thread``      out   THREAD_BITS       requesting thread
``req_addr``        out   11                word address
``dsp_valid``       in    1                 dispatch beat for this tile
``dsp_last``        in    1                 last dispatch beat
``dsp_thread``      in    THREAD_BITS       target thread
``dsp_data``        in    64                dispatch beat data
``dsp_free``        out   THREADS           thread can accept a query
``res_valid``       out   1                 result offered
``res_ready``       in    1                 result taken
``res_tag``         out   16                host tag
``res_hit``         out   1                 a triangle touches or overlaps the box
``res_tri``         out   11                address of the hitting triangle word, 0 on a miss
``res_words``       out   16                bank words fetched by the query, saturating at 65535
==================  ====  ================  ===================================================

3.3 Tile Timing
---------------

A word fetched for thread T shows ``rsp_valid[b]`` high and ``rsp_thread[b]``
equal to T in cycle t, and its data on ``rsp_data[b]`` in cycle t+1. At most one
bank is valid for a tile in any cycle. The early tag lets the tile select the
thread context a cycle ahead of the data. Bits [255:241] of a bank word are zero
in both word formats and are not carried to the tiles.

``req_valid``, ``req_thread`` and ``req_addr`` have no back-pressure. A thread
has at most one fetch in flight, and the top holds one request slot per thread.
When a node response continues the walk, the tile requests the next node on the
cycle after the response register is loaded, which shows at the pins as a
request two cycles after the data. When several sources want the request
register in one cycle, a fetch of the node-test loop goes first, then pops after
a triangle miss, then root fetches after dispatch and triangle fetches.

A query is dispatched in five consecutive beats with ``dsp_valid`` high. Beat k
carries bits [64k+63:64k] of the query context of section 6, and ``dsp_last``
is high on beat 4. ``dsp_free[T]`` is high while thread T is idle. The tile
captures every dispatch input in a register at the pin, and ``dsp_free[T]``
falls one edge after that register holds the first beat for T, so it is low in
the second cycle after the beat was on the pins. It rises one edge after the
edge at which the result of T is taken. The dispatcher sends to T only after it has seen the
free bit of T fall and rise again.

A result is taken at a clock edge where ``res_valid`` and ``res_ready`` are both
high. The offer and its fields are held until then.

The fetch round trip, from the tile request register to the tile response
register, is 4 cycles without contention (section 13.1).

4. Ingress Packets
==================

4.1 Formats
-----------

An ingress packet is one or more 128-bit beats, the last with TLAST. The type
code is in bits [127:120] of beat 0. The packet types are listed below.

==================  =====  =====  =======================================================
Type                Code   Beats  Content
==================  =====  =====  =======================================================
Query               0x01   2      pose, tag and root address of one query
Memory write        0x02   3      one 256-bit bank word
Register write      0x03   1      one register
Barrier             0x04   1      request for a barrier record
==================  =====  =====  =======================================================

The query packet carries the following fields.

======  ============  ========================================================
Beat    Bits          Field
======  ============  ========================================================
0       [15:0]        center x (signed 16)
0       [31:16]       center y (signed 16)
0       [47:32]       center z (signed 16)
0       [59:48]       half-extent x (unsigned 12)
0       [71:60]       half-extent y (unsigned 12)
0       [83:72]       half-extent z (unsigned 12)
0       [99:84]       host tag
0       [110:100]     root node address
1       [107:0]       rotation, entry r_ij at [12(3i+j)+11:12(3i+j)] (signed 12)
======  ============  ========================================================

The memory write, register write and barrier packets carry the following fields.

==============  ======  ==========  ===============================================
Packet          Beat    Bits        Field
==============  ======  ==========  ===============================================
Memory write    0       [10:0]      word address
Memory write    1       [127:0]     word bits [127:0]
Memory write    2       [127:0]     word bits [255:128]
Register write  0       [39:32]     register address
Register write  0       [31:0]      register data
Barrier         0       [15:0]      barrier tag
==============  ======  ==========  ===============================================

All other bits of a packet are reserved and ignored.

4.2 Framing and Malformed Packets
---------------------------------

The start-of-packet bit is not on the wire. The fabric side of the ingress marks
a beat as a start beat when it is the first beat after a fabric reset or when
the beat before it had TLAST. A packet is therefore the run of beats from a
start beat to the next beat with TLAST.

A packet is malformed when any of the following holds:

* its type code is unknown,
* TLAST comes before its last beat,
* its last beat lacks TLAST, in which case all beats up to and including the
  next beat with TLAST belong to it,
* it is a register write to an undefined address,
* a start beat arrives before it has ended.

A malformed packet is dropped whole and adds one to the dropped-packet counter.
A memory write is applied only after its last beat has been checked. A start
beat that cuts a packet begins the next packet. After
a core reset the parser drops beats until a start beat arrives, and this counts
as one dropped packet if any beat was dropped. The rules above amount to one
test on each run of beats from a start beat to TLAST, which is kept only if its
type is known, its length matches the type and its register address is defined.

5. Registers
============

The register map is listed below. Register writes are the only access, so the
host keeps a copy.

=========  ==========  ======  =======  =====================================================
Address    Name        Bits    Reset    Function
=========  ==========  ======  =======  =====================================================
0x00       MARGIN      [7:0]   0        added to each half-extent of later queries, in LSB
=========  ==========  ======  =======  =====================================================

Bits [31:8] of a MARGIN write are ignored. No other register is defined.

6. Query Context
================

The dispatcher adds MARGIN to the half-extents and computes the world box once
per query (section 8). The tile receives the query as a 320-bit context, laid
out as follows.

=============  ===========================================================
Bits           Field
=============  ===========================================================
[15:0]         host tag
[31:16]        center x (signed 16)
[47:32]        center y (signed 16)
[63:48]        center z (signed 16)
[76:64]        grown half-extent gx (unsigned 13)
[89:77]        grown half-extent gy (unsigned 13)
[102:90]       grown half-extent gz (unsigned 13)
[210:103]      rotation, entry r_ij at [103+12(3i+j)+11:103+12(3i+j)] (signed 12)
[226:211]      world box minimum x (signed 16)
[242:227]      world box minimum y (signed 16)
[258:243]      world box minimum z (signed 16)
[274:259]      world box maximum x (signed 16)
[290:275]      world box maximum y (signed 16)
[306:291]      world box maximum z (signed 16)
[317:307]      root node address
[319:318]      zero
=============  ===========================================================

7. Bank Words
=============

7.1 Memory
----------

The bank memory holds 2048 words of 256 bits in four banks. The bank of a word
is address bits [1:0]. Words are written only by memory-write packets, and the
memory is not cleared by either reset.

7.2 Node Word
-------------

A node word holds two child entries, the left child in bits [127:0] and the
right child in bits [255:128]. Each 128-bit entry is laid out as follows.

=============  ==========================================================================
Bits           Field
=============  ==========================================================================
[15:0]         box minimum x (signed 16)
[31:16]        box minimum y (signed 16)
[47:32]        box minimum z (signed 16)
[63:48]        box maximum x (signed 16)
[79:64]        box maximum y (signed 16)
[95:80]        box maximum z (signed 16)
[106:96]       pointer to a node word, or to the first triangle word of a leaf
[110:107]      triangle count minus one (leaf only, 1 to 16 triangles; ignored in a node)
[111]          leaf flag
[112]          valid flag (an invalid child does not hit)
[127:113]      zero
=============  ==========================================================================

7.3 Triangle Word
-----------------

A triangle word holds three vertices. Coordinate c (0 for x, 1 for y, 2 for z)
of vertex k is at bits [48k+16c+15:48k+16c] as a signed 16-bit value. Bits
[255:144] are zero. The triangles of a leaf are at consecutive addresses.

7.4 Host Promises
-----------------

The host loads only trees that satisfy these conditions:

* a walk holds at most 12 entries on its stack (section 9), which a
  tree of at most 12 node levels satisfies,
* a leaf holds 1 to 16 triangles and ends at or below address 2047,
* each word that a walk reads has been written since power-up.

The engine does not check them, and its results are undefined when one fails.

8. Arithmetic
=============

8.1 Units
---------

Coordinates are signed 16-bit values at 0.125 mm per LSB. Rotation entries are
signed 12-bit values at 2^-10 per LSB, so 1024 stands for 1.0. The pose maps box
coordinates to world coordinates as world = c + R * local. The rotation is used
as given, and the engine does not check that it is orthonormal.

8.2 World Box
-------------

The grown half-extent is g_j = h_j + MARGIN, an unsigned 13-bit value. The
world box of the query is computed per axis i as::

    S_i   = |r_i0| * g_0 + |r_i1| * g_1 + |r_i2| * g_2
    w_i   = (S_i + 1023) >> 10
    min_i = sat16(c_i - w_i)
    max_i = sat16(c_i + w_i)

where sat16 clamps to [-32768, 32767]. The rounding is outward, and the
saturation leaves all overlap results unchanged because node boxes are 16-bit.

8.3 Node Test
-------------

A child hits when its valid flag is set and, on each axis i, child min_i <=
world max_i and world min_i <= child max_i, compared as signed values. A child
that touches the world box on a face, an edge or a corner hits.

8.4 Triangle Test
-----------------

Each vertex v is moved into the box frame::

    d_i = v_i - c_i
    p_j = clamp18( (r_0j * d_0 + r_1j * d_1 + r_2j * d_2) >> 10 )

where >> is an arithmetic shift of the exact sum (rounding toward minus
infinity) and clamp18 clamps to [-131072, 131071]. The edges are
e0 = p1 - p0, e1 = p2 - p1 and e2 = p0 - p2, and all later products are exact.
The box in this frame is [-g_j, g_j] on each axis j.

The triangle hits unless one of the following 13 axes separates it from the
box. Equality does not separate, so touching counts as a hit.

==========  ==============================  ==================================================
Axes        Axis                            Separated when
==========  ==============================  ==================================================
1 to 3      box face j                      min_k p_k[j] > g_j, or max_k p_k[j] < -g_j
4           normal n = e0 x e1              abs(n . p0) > g_0 abs(n_0) + g_1 abs(n_1) + g_2 abs(n_2)
5 to 13     u_j x e_m, j and m in 0..2      min_k a_k > r, or max_k a_k < -r
==========  ==============================  ==================================================

For the nine edge axes, with j1 = (j+1) mod 3 and j2 = (j+2) mod 3, the
projection of vertex k is a_k = p_k[j2] * e_m[j1] - p_k[j1] * e_m[j2] and the
box radius is r = g_j1 * abs(e_m[j2]) + g_j2 * abs(e_m[j1]). An axis that is
zero does not separate, which follows from the rules because both sides are then
zero. The order in which the tester evaluates the axes changes only its cycle
count (at most 16 cycles per triangle), not the result.

8.5 Widths
----------

The widths below hold all intermediate values of sections 8.2 and 8.4 without
overflow. A design that keeps at least these widths gives the model's results.

==================================  ============  ==================================
Value                               Width         Range
==================================  ============  ==================================
g_j                                 unsigned 13   0 to 4350
S_i                                 unsigned 25   0 to 26,726,400
w_i                                 unsigned 15   0 to 26,100
c_i - w_i, c_i + w_i                signed 17     -58,868 to 58,867
d_i                                 signed 17     -65,535 to 65,535
sum of r_ij * d_i                   signed 30     -402,647,040 to 402,647,040
p_j                                 signed 18     -131,072 to 131,071
e_m                                 signed 19     -262,143 to 262,143
n components                        signed 38
n . p0                              signed 57
normal radius                       unsigned 52
a_k                                 signed 37
edge radius                         unsigned 32
==================================  ============  ==================================

9. Traversal
============

Each query is walked by one thread as follows.

1. The node word at the root address is fetched.
2. Both children of a node word are tested (section 8.3). When both hit, the
   right child's entry is pushed on the stack and the walk descends to the left
   child. When one hits, the walk descends to it. When neither hits, the walk
   pops the stack, and ends with a miss if the stack is empty.
3. Descending or popping to a node fetches that node word. Descending or
   popping to a leaf tests its triangles in address order, from the pointer to
   the pointer plus count minus one, fetching each triangle word before it is
   tested. A thread requests the next triangle of a leaf only after the
   verdict on the one before, so each triangle costs a fetch on top of the
   tester's at most 16 cycles.
4. The first triangle that hits ends the query with a hit, and the result
   carries its word address. When the last triangle of a leaf misses, the walk
   pops the stack, and ends with a miss if the stack is empty.

The stack holds 12 entries. The words-fetched count of a query includes the root,
each node word and each triangle word that the walk read.

10. Egress Records
==================

10.1 Result Record
------------------

A result record is one 64-bit beat with TLAST, laid out as follows.

=========  ============================================================
Bits       Field
=========  ============================================================
[63:56]    0x01
[55]       hit
[54:44]    triangle word address, 0 on a miss
[43:32]    zero
[31:16]    words fetched, saturating at 65535
[15:0]     host tag
=========  ============================================================

10.2 Barrier Record
-------------------

A barrier record is four 64-bit beats, TLAST on beat 3, laid out as follows.
The counters start from zero when the core reset synchronizer releases, on the
fourth core edge after ``rst_core_n`` rises (the fifth if it resolves late).

======  =========  ====================================================
Beat    Bits       Field
======  =========  ====================================================
0       [63:56]    0x02
0       [15:0]     barrier tag
0       [55:16]    zero
1       [63:0]     core edges from the release to the edge that writes beat 1, less two
2       [63:0]     bank words read for queries since the core reset
3       [63:32]    queries completed since the core reset
3       [31:0]     packets dropped since the core reset
======  =========  ====================================================

Words read counts the fetches of queries only, so it equals the sum of the
unsaturated words-fetched counts of the completed queries. Memory writes are
not counted. A query is completed when its result record has been written into
the egress FIFO.

11. Ordering
============

The outcome wherever two requests can meet on one address or resource is given
below.

========================================  =========================================================================
Case                                      Outcome
========================================  =========================================================================
Results of different queries              Any order. The host matches them by host tag.
Barrier and results                       The record follows all results of queries ahead of the barrier, and precedes all results of later queries.
Configuration packet and queries          A memory write, register write or barrier acts only after all earlier queries have completed. Later packets are not read until it has acted, and the ingress accepts their beats until its FIFO is full.
Memory write to a word a query reads      An earlier query reads the old word, and a later query reads the new one.
MARGIN write and queries                  Each query uses the MARGIN in force when it was taken, in stream order.
Barrier counters                          They count the queries and dropped packets ahead of the barrier in the stream, and no others.
Several tiles on one bank                 Arbitration order is free. It changes only timing, not results or counts.
Several threads on one tile               Request order is free within the priority of section 3.3, and it does not change a result. A thread has at most one fetch in flight, so the other threads of its tile can hold its request back for at most two cycles for each response or dispatch of theirs.
Finished results of one tile              The tile offers them in turn, starting after the thread whose result was taken last (after a reset, at the lowest thread), so a finished result waits for at most two others of its tile. The collector serves the tiles in turn as well.
========================================  =========================================================================

Each query returns one result. A packet that is dropped returns nothing,
and a dropped barrier writes no record.

12. Reset Behaviour
===================

A port does not accept a transfer while the logic behind it is in reset. Each
reset acts on the logic of a domain from the second edge of that domain's clock
after the pin falls, or the third if its synchronizer resolves late, and the
edges below are counted the same way.

A fabric reset holds ``m_axis_tvalid`` low from the moment ``rst_fabric_n``
falls. ``s_axis_tready`` falls on the second fabric edge, and beats accepted at
the edges before that are lost with the ingress FIFO. The port stays low until
both sides of the FIFOs have cleared their pointers and acknowledged each other.
The host is expected to share ``rst_fabric_n``, so that a fabric reset also ends
the packet that the host was sending and the record that it was receiving. A
host that shares it must hold it low over at least three fabric edges, so that
the logic is in reset before the host can offer a beat again.

A core reset reaches the ingress port through a stop request from the core.
The core raises it on the third core edge after ``rst_core_n`` falls, and
``s_axis_tready`` falls on the second fabric edge after that. Every beat
accepted before then that the core had not read is discarded unread. Such beats
produce no result or record and are not counted as dropped. The core drops the
request on the fifth core edge after ``rst_core_n`` rises, or once those beats
are discarded if that is later, and ``s_axis_tready`` rises on the second fabric
edge after that. If the host then continues a packet that the reset cut, its
beats carry no start bit, and the parser drops them up to TLAST and counts one
dropped packet. A core reset is not reported at the ports, so the host learns
of it from the system that asserts ``rst_core_n``. The effect of each reset
alone is listed below.

=================================  ========================================  ==========================================
Item                               ``rst_core_n`` alone                      ``rst_fabric_n`` alone
=================================  ========================================  ==========================================
Bank memory (mesh)                 kept                                      kept
Queued and running queries         lost, with their results                  kept, and their results wait
Ingress FIFO                       entries not yet read are discarded, not   emptied; beats that the parser had not
                                   counted                                   read are lost, not counted
Egress FIFO                        emptied once the offered record is out    emptied, and its records are lost
Record offered on ``m_axis``       finished                                  lost
Counters                           restart from zero                         kept
MARGIN                             returns to 0                              kept
Parser                             drops beats until a start beat            drops and counts the packet of which it
                                                                             had read part
=================================  ========================================  ==========================================

The egress side learns of a core reset from the same stop request, so records
published before the reset can still be offered up to the first fabric edge
after ``s_axis_tready`` falls. Every record is whole, and the records published
before the reset that are still in the FIFO after that edge are lost. A record
that the collector had partly written when a fabric reset cleared the FIFO is
written again from its first beat, so the host never sees a fragment.
Since memory writes wait for an idle engine, no write is in progress at a core
reset. A transfer in the first cycle after a reset ends behaves as specified,
although ``s_axis_tready`` may still be low then. No beat accepted after
``s_axis_tready`` has risen again is lost.

13. Performance
===============

13.1 Figures
------------

The specification sets the following figures for the engine.

========================================  ============  =============================================
Figure                                    Value         Measured by
========================================  ============  =============================================
node-test loop                            1 cycle       tile bench, ``node_loop_cycles``
fetch round trip                          at most 8     top bench, ``fetch_round_trip_cycles``
bank words per core cycle, sustained      at least 3.0  top bench, ``bank_words_per_cycle``
========================================  ============  =============================================

The sustained figure is measured over the steady state, while every thread is
busy, without the fill and the drain of the stream. The specification's minimum
is three quarters of a bank word per cycle for each thread of a tile, up to three of the four words that the banks can return in a
cycle, which is 2.25 at ``THREADS`` = 3 and 3.0 at 4. The engine is held to 3.0
at every ``THREADS`` value. The round trip is the latency difference of
two single queries over their depth difference, less one, because each extra
tree level costs one round trip and one loop cycle.

13.2 Sustained Workload
-----------------------

A query takes two ingress beats, which is 5 ns or four core cycles at full
ingress rate. Sustaining 3 bank words per cycle therefore needs more than 12
words per query, and the workload must also keep the triangle tester from
becoming the bottleneck.

The sustained workload is a round bin of 1 m radius whose wall and floor carry
320 small triangles, one per leaf, under a tree of 319 node words and 11 levels.
It runs 384 queries with boxes placed inside the bin, half-extents of 1000 to
3000 LSB, random rotations and a MARGIN of 20. Its figures are listed below.

==========================================  ===============
Figure                                      Value
==========================================  ===============
Words fetched                               9854
Node words                                  8398
Triangle words                              1456
Words per query                             25.7
Node-to-triangle ratio                      5.77
Hits                                        99 of 384
==========================================  ===============

At 3.0 words per cycle over 12 tiles, each tile receives 0.25 words per cycle,
of which 14.8% are triangles. That is 0.037 triangles per cycle, so the tester
is busy at most 59% of cycles even at 16 cycles per triangle.

The workload is written by ``model/generate.py`` into ``tests/cases/sustained``,
and its expected results come from the bit-exact model in
``model/ledger_model.py``.
