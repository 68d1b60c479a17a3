..
   ----------------------------------------------------------------------------
   spec.rst: LEDGER-BVH specification and implementation plan
   ----------------------------------------------------------------------------

=====================================
LEDGER-BVH Specification
=====================================

1. Design
=========

LEDGER-BVH is an any-hit collision engine for a robot motion-planning SoC. A query is one posed robot-link box
(center, half-extents, rotation) tested against an environment mesh, which the host stores in the block as a binary
tree of axis-aligned boxes over triangles. One thread runs each query to completion. It walks the tree left child
first with its own stack and stops at the first triangle that the separating-axis test finds touching or overlapping
the box. Results therefore never depend on scheduling.

The block is an ASAP7 hard macro, closed at 800 MHz at the slow corner (SS, 0.63 V, 100 C). It is built in two
levels: twelve copies of one hardened tile (``ledger_tile``) and a top level (``ledger_bvh``) that holds the banks,
the fabric interfaces and the control. The design has about 340,000 placed cells and nine SRAM macros.

What is seen at the ports and registers (packets, word formats, records, arithmetic, ordering and resets) is
specified in the interface datasheet. This document is the plan: units, pipelines, clocks, memories, budgets and
floorplan, with the main sizes and margins derived.

2. Units and Data Flow
======================

2.1 Top Level
-------------

The top contains the following units, in data-flow order.

.. list-table:: Top-level units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Ingress (``clk_fabric``)
     - AXI4-Stream slave. Tracks packet framing (TLAST) and writes a start-of-packet bit with every beat, so that a
       packet cut by a reset of either domain is dropped to its end.
   * - Ingress FIFO
     - Clocked-put, clocked-get synchronizing FIFO, fabric to core, four entries of 130 bits (data, TLAST,
       start-of-packet), with Gray-coded pointers. Sized in section 5.3.
   * - Parser
     - Decodes query, memory-write, register-write and barrier packets. Drops and counts malformed and cut packets.
       A configuration packet waits until every earlier query has completed. Holds the MARGIN register.
   * - Query queue and dispatcher
     - 64-query queue in the 64x256 SRAM (one query per word, one port shared by enqueue and dequeue). Adds the
       margin (13-bit grown half-extents), computes the world box once per query, picks a free thread by round robin
       over tiles and sends the query in five 64-bit beats. Two dispatch lanes serve tiles 0 to 5 and tiles 6 to 11,
       because one lane needs five cycles a query and the ingress can deliver one query every four cycles.
   * - Request slots
     - One slot for every thread of every tile (48). A thread has at most one fetch in flight, so a slot is always
       free when its tile writes it, and the request port needs no back-pressure.
   * - Bank arbiters (4)
     - Every cycle each tile nominates at most one waiting slot, and each bank grants one nominated tile by 12-way
       round robin. A tile is granted at most once a cycle, so it receives at most one response a cycle.
   * - Banks (4)
     - 512 words of 256 bits, two 256x256 SRAMs each. The bank is the low two bits of the word address, so
       consecutive words spread over the banks. Each bank drives a response bus broadcast to every tile. Its tag
       (valid decoded per tile, thread) leads the data by one cycle.
   * - Collector
     - 12-way round robin over the tiles' results into the egress FIFO. Counts a query as completed when its result
       is written into the FIFO. Emits the barrier record when that count covers every query accepted before the
       barrier, and writes it whole before any later result. Holds the performance counters.
   * - Egress FIFO
     - Core to fabric synchronizing FIFO for 64-bit records. A record is published to the fabric side only when its
       last beat is written. The output stage on ``m_axis`` resets only with ``rst_fabric_n``.

2.2 Tile
--------

Each of the twelve identical tiles contains the following units.

.. list-table:: Tile units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Thread contexts (``THREADS``)
     - Host tag, center, grown half-extents, rotation, world box, 12-entry node stack and state, in flip-flops behind
       clock gates. A thread is freed only when its result is taken and no fetch of its own is in flight.
   * - Response select
     - Four bank buses into one response register. The early tag selects the thread's context a cycle ahead of the
       data, so that the world box and the stack top of that thread are in registers when the word arrives.
   * - Node tester
     - Compares both child boxes against the thread's world box (touching is a hit), then pushes, pops or descends,
       left child first, and forms the next address.
   * - Triangle buffer
     - One triangle word in front of the tester, with a credit. A triangle fetch is issued only while the credit is
       free, so no triangle word can arrive with nowhere to go.
   * - Separating-axis tester
     - One box-triangle test at a time, at most 16 cycles a triangle, stopping at the first separating axis.
   * - Request port
     - One request a cycle. The node-loop fetch outranks pops after a triangle miss, root fetches and triangle fetches.
   * - Result port
     - One result per finished query, held until the collector takes it.

3. Fetch Loop
=============

The node-test loop (response register, child-box compare, stack push or pop, next address, request register) closes
in one cycle without timing exceptions. The response register samples the ``rsp_*`` pins through the 4:1 select and
the request register drives the ``req_*`` pins, so a one-cycle loop shows at the tile pins as a request two cycles
after its response data. The tile bench reports this as ``node_loop_cycles`` and asserts a request on the cycle
after every node response that continues the walk.

The fetch round trip, from the tile request register to the tile response register, is four cycles. The limit is
eight. The SRAM samples its address at the end of cycle 2, so it acts as the second register of the path. The budget
is as follows.

.. list-table:: Fetch round trip
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register loaded
     - Work in the cycle before it
   * - 0
     - Tile request register
     - Node test (the loop)
   * - 1
     - Request slot
     - Tile pins to the spine
   * - 2
     - SRAM address and enable
     - Nomination, 12-way arbitration, address select
   * - 3
     - Bank response register, early tag in the tile
     - SRAM read, half select
   * - 4
     - Tile response register
     - Broadcast trunk, tile pins, 4:1 select

Each extra level of an idle walk costs one round trip plus the loop cycle, so the top bench derives
``fetch_round_trip_cycles`` as the latency difference over the depth difference, less one.

With spread addresses, the four banks can return four words a cycle. The specification's throughput is three quarters
of a bank word per cycle per thread per tile, up to three of the four bank words, which at four threads is 3.0 words
a cycle for the block. The sustained workload of the benches averages 25.7 words a query (5.8 node words to each
triangle word). The ingress carries at most one query every four core cycles, so any workload above 12 words a query
can keep the banks at 3.0 words a cycle.

4. Memories
===========

The nine SRAMs are ASAP7 fakeram macros behind the project's own wrappers. Their timing views are typical only, so
every figure that rests on them is an estimate, and they carry a 10% derate.

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 25 25 10 20 20

   * - Use
     - Macro
     - Count
     - Size (um)
     - Wrapper
   * - Bank halves
     - ``fakeram7_256x256``
     - 8
     - 33.25 x 84.0
     - ``ledger_bank_sram``
   * - Query queue
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - ``ledger_queue_sram``

Both are single-port, with every signal pin on the left edge (M4). Bank writes come only from memory-write packets,
which wait until the engine is idle, and write whole words. The macros have no write mask. The SRAM inputs need
about 50 ps of hold at every corner, so the registers that drive them share the SRAMs' clock branch and the remaining
hold buffers are counted in the top's placed cells. The kit ships no simulation model of the 64x256 macro, so the
project's own model is used in simulation. The macros are placed upright only (R0, MX, MY or R180), because ASAP7 has
a single gate direction.

5. Clocks, Resets, Modes and Test
=================================

5.1 Clocks and Modes
--------------------

The clocks and modes are listed below.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - Period (func)
     - Period (shift)
     - Logic
   * - ``clk_core``
     - 1.25 ns
     - 10 ns
     - tiles, banks, queue, dispatcher, parser, collector
   * - ``clk_fabric``
     - 2.5 ns
     - 10 ns
     - fabric sides of the ingress and egress FIFOs

The two clocks are asynchronous and cross only at the top. Crossing paths are bounded with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``, never with clock groups. The mode ``func`` holds ``scan_en``
and ``test_mode`` at 0. The mode ``shift`` holds both at 1 and runs every clock at 10 ns.

5.2 Resets
----------

``rst_core_n`` and ``rst_fabric_n`` are active low and asserted asynchronously. Each domain has its own reset
synchronizer, bypassed in test mode. Its two asynchronously cleared flip-flops catch a pulse of any length, and two
plain flip-flops behind them give the reset of the domain's logic, which changes only at that domain's clock edges.
The first of the two can go metastable on the fall, so the logic enters reset on the second edge after the pin falls
or on the third. No asynchronously asserting reset reaches a data or enable term of synchronous logic. The one
exception is a port output: ``m_axis_tvalid`` is gated by the fabric synchronizer's cleared flip-flops, so that it is
low whenever ``rst_fabric_n`` is low. Logic resets are synchronous, because ASAP7 scan flip-flops have no asynchronous
reset. Each tile receives a synchronous ``rst_n`` from its own register, fed by the core reset synchronizer and placed
at the tile's pin, because one register cannot reach all twelve tiles across the die in a cycle.

One domain's reset reaches the other domain's logic only through a synchronizer. The two sides of the FIFOs exchange
their state through a two-bit Gray-coded link (down, ready, run, drop), each bit through a two-flop synchronizer.
On a fabric reset the fabric side stops on the second fabric edge, and ``s_axis_tready`` falls with it. The core side
sees it, stops its reader and writer, drops any half-written egress record, and clears its pointers only after it
has seen the fabric side stopped. The core then raises ready, the fabric answers with run, and the core follows. No
stale entry can be read again, because each side clears its pointers only while the other side is stopped. Beats
accepted before the fabric side stopped are lost with the ingress FIFO, so a host that shares ``rst_fabric_n`` must
hold it low over at least three fabric edges.

A core reset does not take the link down. From the edge after its logic enters reset, the core raises a stop request
to the fabric side of the ingress FIFO, through a two-flop synchronizer, and stops reading. The fabric side drops
``s_axis_tready`` on the edge that sees the request, writes nothing more, and answers one edge later. Once the core
has seen the answer for two edges, every write before the stop is visible to it, so it moves its read pointer up to
the write pointer then seen, one entry per cycle so that the pointer never jumps. It drops the request when that is
done and its reset has ended, and raises a new one only after the answer to the last has fallen. Nothing from before
the reset therefore reaches the parser, whatever the ratio of the clocks. A beat kept instead would run a query at
the reset value of MARGIN. On the egress side the fabric takes the rise of the same request as the core reset,
finishes the record already offered on ``m_axis`` and then discards the records published before the reset. What
each reset does to packets, queries, threads and records is stated in the interface datasheet.

5.3 Ingress FIFO Depth
----------------------

A write reaches the core's empty flag within three core edges and is read on the next. The fabric sees the freed
entry two fabric edges later, so an entry returns to the writer within four fabric cycles. Four entries therefore
carry one beat every fabric cycle, which is the full ingress rate. The structure follows the clocked put and get
interfaces of "A Modular Synchronizing FIFO for NoCs" (slides "Clocked FIFOs" and "Clocked FIFO throughput"), with
Gray-coded pointers in place of the per-stage full-empty control.

5.4 Scan and Clock Gating
-------------------------

Full scan covers every flip-flop except the synchronizer first stages and the reset synchronizers. Chains stay within
one clock domain. The tile has 8 chains and the top's own logic 12, each at most 600 flip-flops. Clock gates (ASAP7
ICG behind ``ledger_clock_gate``, test enable on ``scan_en``) gate the thread contexts and the tester registers. The
wrapper ORs the reset into the enable, so that gated state is reset like the rest.

6. Budgets
==========

6.1 Cells and Flip-Flops
------------------------

The size estimates and the scan budget are as follows. Synthesized counts are in the run records.

.. list-table:: Size and scan budget
   :header-rows: 1
   :widths: 16 16 14 18 36

   * - Level
     - Cells (estimate)
     - Scan chains
     - Flip-flops allowed
     - Flip-flops estimated
   * - Tile
     - 27,000
     - 8 x 600
     - 4,800
     - about 3,650 at 4 threads, with the triangle buffer
   * - Top, own
     - 17,000
     - 12 x 600
     - 7,200
     - about 4,900 before extra pipeline stages

The top's placed count exceeds its logic by the broadcast repeaters and the SRAM hold buffers, which the size check
leaves out.

6.2 Timing
----------

The timing budgets are as follows.

.. list-table:: Timing budgets
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Setup uncertainty
     - 40 ps on ``clk_core``, 75 ps on ``clk_fabric``
   * - Hold uncertainty
     - 8 ps
   * - Derate
     - 5% early and late on cells and nets, 10% on the SRAMs (typical view only)
   * - Ingress input delay
     - 1.0 ns on the ``s_axis`` inputs
   * - Egress output delay
     - 1.25 ns on the ``m_axis`` outputs
   * - Scan ports in shift mode
     - 2.5 ns of the 10 ns period
   * - SLVT share
     - at most 32% of the cells, per tile and top

6.3 Static IR Drop
------------------

The specification allows 3% of the 0.63 V supply per rail, 18.9 mV, for the two levels together, because a tile's own
drop adds to the drop of the top's grid at its pins. The tile is given 1% (6.3 mV) and the top 2% (12.6 mV). For the
analysis each 256x256 macro draws 6 mW and the 64x256 macro 2 mW.

7. Floorplan
============

.. include:: floorplan_tile.rst

.. include:: floorplan_top.rst

8. Verification
===============

A bit-exact Python model of the query and of the packet stream comes before the RTL, and writes the test vectors
into tests/cases. The top-level testbench is written from the specification and not from the RTL. It reads the
model's vectors, checks every result by host tag and every barrier record, and prints ``bank_words_per_cycle`` from
the sustained workload and ``fetch_round_trip_cycles`` from two idle walks of different depth. The tile has its own
testbench that emulates the spine and prints ``node_loop_cycles``. Each reset is tested alone, in mid-traffic, with
an access in the first cycle after it ends.

9. Risks
========

The main risks are listed below with their plans.

.. list-table:: Risks
   :header-rows: 1
   :widths: 45 55

   * - Risk
     - Plan
   * - The node-test loop starts at pins fed by four 256-bit buses, with a third of M6 gone in the tile
     - Early tag, pins interleaved by bit, response logic placed at the pin edge, loop timing read at placement
   * - The tester's multipliers crowd the tile
     - Multipliers pipelined within the 16-cycle budget and placed in the middle third of the tile
   * - The spine is routing-bound
     - Judged at global route of the first top floorplan
   * - Triangle-heavy workloads are bound by the tester, not the banks
     - The sustained workload states its words per query and node-to-triangle ratio
   * - The tile's corridor third has no M6 for power
     - Multipliers kept out of it, worst drop read from the tile's own IR run
