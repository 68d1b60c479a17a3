..
   ----------------------------------------------------------------------------
   design_review.rst: review findings with their fixes and tests
   ----------------------------------------------------------------------------

=====================================
LEDGER-BVH Design Review Findings
=====================================

1. Findings
===========

The architecture plan was reviewed against the requirements before design work began. Each finding below was
shown by a concrete failing case, fixed in the plan or the specification, and is covered by the test or run named
in the last column. Bench runs are named as ``bench:RUN`` (top bench ``ledger_bvh_tb``) and ``tile:RUN`` (tile bench
``ledger_tile_tb``). Findings R16 to R18 came from a second review of the plan.

.. list-table:: Findings, fixes and coverage
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A triangle word arriving while the tester is busy is overwritten by the next response, and its thread hangs.
     - high
     - One-entry triangle buffer per tile with a credit. A triangle fetch is issued only while the credit is free.
     - tile:leaves (two threads reach leaves one cycle apart with a touching first triangle, both results return)
   * - R2
     - The barrier record overtakes results still waiting in tile result ports.
     - high
     - A query completes when its result is written into the egress FIFO. The barrier waits for that count and is
       written whole before any later result.
     - bench:backpressure
   * - R3
     - Results carry no identity, and their order depends on scheduling.
     - high
     - 16-bit host tag in the query and the result. Result order is free.
     - bench:ordering
   * - R4
     - A pop after a triangle miss wins the request port over a loop fetch, so that thread fetches two cycles after its
       response.
     - medium
     - The node-loop fetch outranks every other request source.
     - tile:leaves (assertion of a request on the cycle after every node response that continues the walk)
   * - R5
     - The round-trip figure included the loop cycle.
     - medium
     - ``fetch_round_trip_cycles`` is the latency difference over the depth difference, less one.
     - bench:latency. With one more register on every bank output the figure moved from 4 to 5 (run record
       2026-12-22_return_path in runs/).
   * - R6
     - A fabric reset alone leaves the parser mid-packet, so the next packet merges into the cut one.
     - high
     - Start-of-packet bit with every ingress beat. The parser drops and counts a packet that a start bit cuts short.
     - bench:reset_fabric, bench:malformed
   * - R7
     - A level-based reset exchange acts late on entry and replays stale FIFO entries on exit.
     - high
     - Each FIFO side leaves reset only after the other side acknowledges cleared pointers.
     - bench:reset_core, bench:reset_fabric
   * - R8
     - A core reset under egress back-pressure withdraws TVALID and cuts a record without TLAST.
     - high
     - The egress output stage and framing reset only with ``rst_fabric_n``. Records are published whole.
     - bench:reset_core
   * - R9
     - Thread state behind clock gates never sees the synchronous reset.
     - high
     - The clock-gate wrapper ORs the reset into its enable.
     - four-state Icarus simulation, scan flush run
   * - R10
     - Grown half-extents and the world box overflow their natural widths.
     - high
     - 13-bit grown half-extents, world box computed at full width, rounded outward and saturated.
     - bench:limits, tile:limits, model self-test
   * - R11
     - The center band cannot carry the trunk.
     - high
     - Trunk on M4 and M6 in the bands and on M6 over the SRAMs. 128-bit memory-write path.
     - top global route of top_full_2 (runs/2026-12-23_top_full_2.rst): 0 overflow, with 29.8% of the die's M4
       capacity and 15.5% of its M6 capacity used, and detailed route to 0 violations. top_full_3
       (runs/2026-12-23_top_full_3.rst, sections 3, 4 and 7), with 4,270 long-wire buffers: 0 overflow at 29.93% of
       M4 and 15.47% of M6, detailed route to 0 violations, and its ECO's routing left only Recheck markers with
       no rule-check marker near them; the sign-off routing check is in section 9 of that record. top_full_4
       (runs/2026-12-23_top_full_4.rst): 0 overflow at 29.22% of M4 and 20.64% of M6, detailed route and ECO to 0
       markers; its sign-off routing check was not run, since its views were not written. top_full_6
       (runs/2026-12-24_top_full_6.rst, section 5): 0 overflow at 17.60% of all routing resources (per layer not
       recorded) and detailed route to 0 violations. top_full_7 (runs/2026-12-25_top_full_7.rst, sections 3 and
       4): 0 overflow at 29.23% of M4 and 20.38% of M6, detailed route to 0 violations
   * - R12
     - The tile outline is too small for its own flip-flops.
     - high
     - Outline derived from the flip-flop and logic area at 58% utilization.
     - tile synthesis area and the floorplan check: tile_full_3 synthesizes to 33,211 cells and places at 58.42%,
       and check_floorplan passes (runs/2026-12-22_tile_signoff.rst)
   * - R13
     - Multipliers in the corridor third, which has no M6, drop too much voltage.
     - medium
     - Multipliers in the middle third under M6. M5 straps at half pitch in the corridor third.
     - tile IR-drop run of the sign-off command on tile_full_3 with the workload's activity: 0.657% on VDD and
       0.684% on VSS against the tile's 1%, the worst point at (27.5, 56.4) um, inside the corridor third
   * - R14
     - The top's cell estimate leaves out broadcast repeaters and SRAM hold buffers.
     - medium
     - Buffers counted in the top's placed estimate. SRAM input registers on the SRAMs' clock branch.
     - top repair_design and hold repair counts of top_full_2 (runs/2026-12-23_top_full_2.rst): 12,719 and 7,468
       buffers from repair_design and 1,170 hold buffers at placement, 1,858 hold buffers after the clock tree, 848
       buffers and 233 hold buffers at global route, 42,597 cells after repair. top_full_3
       (runs/2026-12-23_top_full_3.rst): 40,977 cells after the clock tree, 45,943 after the global-route repair
       (4,270 long-wire buffers among them) and 46,426 after its ECO (483 added). top_full_4
       (runs/2026-12-23_top_full_4.rst): 45,339 cells after the clock tree, 47,843 after the global-route repair
       and 48,610 after its ECO (767 added, 148 of them hold buffers). top_full_6
       (runs/2026-12-24_top_full_6.rst, sections 3 and 5): 44,521 cells after the clock tree (1,289 hold buffers) and
       47,183 after the global-route repair (246 hold buffers). top_full_7 (runs/2026-12-25_top_full_7.rst,
       sections 2, 3 and 5): 44,517 cells after the clock tree, 47,171 after the global-route repair and 47,870
       after the ECO's first round (699 added, 41 of them hold buffers)
   * - R15
     - The tile's M3 pins cannot be reached with the SRAMs against the tile rows.
     - medium
     - Pin-access gap between each tile row and the spine's macros.
     - floorplan check of pin sides, detailed route at the top. In top_full_1 the spine's straps ran up to the
       tile edge and the route stalled at 454 violations there. With a pin band of 2.16 um between core and tile
       rows, top_full_2 routed to 0 violations (runs/2026-12-23_top_full_2.rst), and so did top_full_3 with the
       tile views of tile_full_4 (runs/2026-12-23_top_full_3.rst, section 4), and so did top_full_4
       (runs/2026-12-23_top_full_4.rst)
   * - R16
     - Each reset reached live logic in the other clock domain asynchronously. A fabric reset alone could drop the
       core side's valid flag in the middle of a memory-write beat, and a core reset alone could drop
       ``s_axis_tready`` near a fabric edge during a TLAST beat, so that the host and the framing tracker disagree.
     - high
     - One domain's reset reaches the other only through synchronizers, and each domain's logic is reset on its own
       clock's edges. The two FIFO sides exchange their state over a two-bit Gray-coded link, each side clears its
       pointers only after it has seen the other stopped, and a core reset stops the ingress port through a stop
       request and its answer.
     - bench:reset_core, bench:reset_fabric, bench:write_reset, bench:reset_core_split, bench:reset_fabric_split
   * - R17
     - The plan's SRAM rows turned the 256x256 macros by 90 degrees, which ASAP7 forbids because it has one gate
       direction. Upright, each macro is 33.25 x 84 um with every pin on one edge, so the plan's band heights, trunk
       tracks and fetch wire lengths no longer held.
     - high
     - Only R0, MX, MY and R180 are used. The eight bank macros stand upright in one row along the spine, each bank's
       two macros facing each other across a channel of bank logic, with logic bands north and south of the row.
     - floorplan check of macro orientation, top placement and global route recorded in runs/
   * - R18
     - A fabric reset in the middle of a barrier record cleared the egress FIFO while the core-side collector kept its
       place, so the remaining beats were later published as a short record.
     - high
     - When the link leaves its run state, the egress write pointer falls back to the last published record and the
       collector restarts the record from its first beat.
     - bench:barrier_reset (a fabric reset at every beat of a barrier record)
