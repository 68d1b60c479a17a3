# LEDGER-BVH

LEDGER-BVH is the any-hit collision engine of a robot motion-planning SoC. It tests posed robot-link boxes against an
environment mesh stored as a binary tree of axis-aligned boxes over triangles, one query per hardware thread, and
returns for each query whether a triangle touches or overlaps the box. It is built as an ASAP7 hard macro for 800 MHz
at the slow corner (SS, 0.63 V, 100 C) in two levels: twelve copies of one hardened tile (`ledger_tile`, three thread
contexts, a node tester and a separating-axis tester) and a top level (`ledger_bvh`) with four SRAM banks, the query
queue, the 128-bit ingress and 64-bit egress AXI4-Stream ports and the control.

![The top of run top_full_7 (RTL of ffbaae0) after its ECO and finish: two rows of six tiles around the spine with the SRAM row and the M6 straps shown](runs/2026-12-25_top_full_7.png)

## Status

The design is **not signed off**. It is signed off when one `make signoff` from a clean checkout gives SIGNOFF PASS
at both levels and the project's own scripts pass (flat timing, scan shift, four-state simulation, floorplan and
scan targets on the final databases). No such run has ended: on this machine the whole run takes about 15 hours
(the tile 3 h 20 min; the top 2 h to global route, about 1 h 45 min of detailed route and about 2 h 35 min for
each ECO round; the sign-off of both levels about 2 h 30 min), longer than a working session. Started again on the
same build folder, it goes on from its last finished stage.

The RTL is that of 468d12e. It mends two reset races of the top, where the asynchronously asserted output of the
reset synchronizer fed synchronous logic unregistered: a core reset could let a beat that waited unread in the
ingress FIFO give a result after the reset, and a fabric reset could publish an ingress slot whose word had not been
written. Each clock domain's logic is now reset by a clocked copy of its synchronizer, and a core reset stops the
ingress port through a stop request and its answer (the specification, section 5.2). The same commit makes the
tile's result port offer its finished threads in turn. The bench tests `reset_core_split`, `reset_fabric_split` and
`result_stream` cover both changes; `runs/2026-12-25_reset_split.rst` gives their runs before and after the mend.

Layouts of that RTL:

- tile: tile_full_8, built by `make signoff` from an empty build folder on 12-27 (c0c4f35,
  `runs/2026-12-27_clean_build.rst`), gives SIGNOFF PASS with 27 checks, and the project's floorplan and scan targets
  and the scan shift through all 8 chains pass on its final database. Every stage figure, the recorded sign-off
  figures and the layout picture equal those of tile_full_7 (flow of 1cd8150), the tile built stage by stage before.
- top: no layout of this RTL has been finished. top_full_10, on tile_full_8's views, was started by the same
  `make signoff` at 09:30 and had routed to 0 violations (11:31 to 13:17, every stage figure equal to top_full_9's)
  and was in its ECO's first round when this README was written; the ECO's result, finish and views, the top's sign-off, flat timing, the scan
  shift at the top and the four-state simulation on it have not run. The run before it, top_full_9
  (`runs/2026-12-26_top_full_9.rst`), had reached the ECO's first round (+2.0 ps setup at SS, +2.8 ps hold at FF,
  8 pins over the slew limit) when the machine was replaced and its build folder lost.

The last finished top layout, top_full_7 (`runs/2026-12-25_top_full_7.rst`), is of the RTL of ffbaae0 (flow of
d979be2) and **still has both reset races**. It gave SIGNOFF PASS with 29 checks, judged on its own, and the
project's flat timing missed on it by -2.1 ps setup at SS and -0.5 ps hold at FF. Its figures in the table are
kept as what they are and are not figures of the RTL handed over.

RTL freeze is declared at commit ec4c3d8. A later RTL change needs a reason from a run report, a review finding or a
failing test, given in its commit message. Two changes have been made since: ffbaae0, the collector's selection on
`ready_q` alone (`runs/2026-12-23_top_full_3.rst`, section 9), and 468d12e, above. Each known miss stands in
`signoff/pending`.

Closed:

- specification, interface datasheet and design review (R1 to R18), with a test or run named for each finding
- bit-exact Python model with its self-test, and the generator of every test case in `tests/cases`
- RTL of both levels at full size: twelve tiles of three threads, four banks of two `fakeram7_256x256`, the
  `fakeram7_64x256` query queue, 128-bit ingress and 64-bit egress
- top and tile testbenches from the specification, with coverage and mutants in CI
- continuous integration: `.ci/run` in a clean clone of c0c4f35 with an empty HOME passed 19 steps of 19 in 18
  minutes, among them coverage and mutants at both levels
- the tile of the current RTL, tile_full_8 (above): SIGNOFF PASS with 27 checks (setup +16.6 ps at SS, hold +9.3 ps
  at FF, clock slew 56.6 ps against 60, power 7.12 mW, IR drop 0.672%), floorplan and scan targets (utilization
  58.34% placed) and the scan shift through all 8 chains on its final database

Open:

- the top of the current RTL and its sign-off, flat timing across both levels, the top's scan shift and the
  four-state simulation on the top's final database (above)
- flat timing across the hierarchy (`signoff/pending`, `flat_timing`): on top_full_7 it missed by -2.1 ps setup at
  SS (bank 3 into tile 0's `buffer_word`, through placement-stage BUFx2 and BUFx3 buffers) and -0.5 ps hold at FF
  (into tile 8's `dsp_data_q[39]`), where the top with the tile's Liberty model read +13.5 and +3.0 ps. The top's
  placement-stage repair on routed wires now keeps BUFx2 and BUFx3 out, and its ECO repairs with 56 ps of setup and
  22 ps of hold uncertainty at the tile clock pins (the SDC gives 40 and 8 ps); whether that meets flat timing is
  not known until a top of the current RTL is finished
- the ECO stage's sessions discard the standard output of OpenROAD, where a Tcl error is printed, so a failing
  session shows only its log's tail. When the marker passes cannot clear a marker that the rule check confirms, the
  stage's last session routes the whole block again (about 50 minutes on the tile); at the top such a session would
  take about as long as the route stage
- the top's route stage held 34 GB and was killed once for want of memory when the tile's ECO ran beside it, and
  the top's ECO stage peaked at 40.5 GB in its router sessions and took about 2 h 35 min a round, so the top's
  routers run alone on this 48 GB machine. The ECO accepts a router marker of any type only when the router's
  whole-block rule check finds no marker within 1 um of it, and does not judge the rule check's other markers, which
  the sign-off routing check does. Fresh router sessions over the whole top have reported Metal Spacing markers
  between nets of the `clk_core` tree and VSS that the route stage did not report (top_full_6 probe, top_full_7,
  top_full_9); their cause is not known
- the sizes that the locked limits allow (`signoff/pending`, `size_lock_tile`, `size_lock_top`): the locked cell
  counts are twice the specification's estimates, so the size checks allow more than the specification does; the
  synthesized sizes are within 1.5 times the estimates

## Targets and measured results

The table below compares each target of the specification with the latest measurement. Tile figures are of
tile_full_8, the tile of the current RTL that is handed over. No top of the current RTL has been finished, so every
top layout figure is of top_full_7, of the RTL of ffbaae0 with both reset races, and none of them is a figure of the
top handed over; those rows stay open. Runs are recorded in `runs/`, where `runs.csv` gives the commit of each. The
SRAMs have a typical view only, so every top-level timing figure is an estimate.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Node-test loop | 1 cycle | 1 (`node_loop_cycles`) | tile_full_8, c0c4f35 (runs/2026-12-27_clean_build.rst) | met |
| Fetch round trip | at most 8 cycles | 4 (`fetch_round_trip_cycles`) | top bench in CI, c0c4f35 | met |
| Sustained bank words | at least 3.0 a cycle | 3.357 (`bank_words_per_cycle`, 3 threads a tile) | top bench in CI, c0c4f35 | met |
| Tile setup at SS, 1.25 ns | no negative slack | +16.6 ps (sign-off, func) | tile_full_8, c0c4f35 | met |
| Tile hold at FF | no negative slack | +9.3 ps (sign-off, func and shift) | tile_full_8, c0c4f35 | met |
| Top setup and hold | no negative slack | current RTL: not measured. top_full_7: +13.5 ps setup at SS and +3.5 ps hold, whole sign-off run; flat timing -2.1 ps setup at SS and -0.5 ps hold at FF (one endpoint each) | top_full_7 after ECO round 2, d979be2 (runs/2026-12-25_top_full_7.rst, sections 15 and 19) | open |
| Tile utilization | 58% | 58.34% placed (62.65% on the final database, not judged) | tile_full_8, c0c4f35 | met |
| Channels between tiles | at most 10 um | 5.292 um (the floorplan, unchanged since) | top_full_2, dd6bf26 | met |
| Uncertainty, derates, port delays | 40/75 ps setup, 8 ps hold, 5%, 1.0 ns in, 1.25 ns out | in the SDC of each mode; the sign-off sdc check passes on the tile | tile_full_8, c0c4f35 | met |
| SLVT share | at most 32% per level | tile 4.2% (1,548 of 36,923 logic cells); top of the current RTL not measured (top_full_7: 1.5%, the flow's count) | tile_full_8, c0c4f35; top_full_7 after ECO round 2 | tile met, top open |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.672% (worst rail, 4.70 mV); top of the current RTL not measured (top_full_7: 1.30% worst rail, 9.12 mV, with ideal supplies on the M9 pins) | tile_full_8, c0c4f35; top_full_7 after ECO round 2 (runs/2026-12-25_top_full_7.rst, section 19) | tile met, top open |
| Scan chains | 8 per tile, 12 at the top, at most 600 flops | tile 8 of 501 to 502, shift passes on the final netlist; top of the current RTL not measured (top_full_5 and top_full_7: 12 of 310 to 444, shift passed) | tile_full_8, c0c4f35; top_full_5 (runs/2026-12-24_top_full_5.rst, section 10) | tile met, top open |
| Coverage | 90% of lines and branches | tile 99.4% and 99.2%, top 99.8% and 99.8% | CI, c0c4f35 | met |
| Mutants | 85% of all, 70% in control logic | tile 28 of 30 and 20 of 20, top 28 of 30 and 19 of 20 with one proved equivalent (the draw and survivors of CI at 542a741, runs/2026-12-22_mutants.rst, section 4) | CI, c0c4f35 | met |
| Sign-off | SIGNOFF PASS at both levels from one `make signoff` on a clean checkout, with the project's scripts passing | not reached: the run from an empty build folder had built the tile, whose sign-off run by hand beside the top's flow gave SIGNOFF PASS (27 checks), and had not finished the top. top_full_7 (RTL of ffbaae0): top SIGNOFF PASS (29 checks), judged on its own | tile_full_8 and top_full_10, c0c4f35 (runs/2026-12-27_clean_build.rst); top_full_7, d979be2 (runs/2026-12-25_top_full_7.rst, section 19) | open |

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification and plan: units, fetch loop, memories, clocks and resets, budgets, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, packets, word formats, records, arithmetic, ordering and reset behaviour |
| [doc/floorplan_tile.rst](doc/floorplan_tile.rst) | the tile's outline, fences, pins, port budgets, grid and clock tree |
| [doc/floorplan_top.rst](doc/floorplan_top.rst) | the top's outline, SRAM row, bands, trunk and clock tree |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the tests and runs that cover them |
| [runs/](runs/) | run table (runs.csv), the recorded sign-off figures (signoff.csv) and a record of each run that decided something |

## Tools

The project needs the tools of this machine kind and nothing else: the sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU
make and Python 3 (standard library only). The ASAP7 kit is read at run time from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command, called by `.ci/run`) |
| `make tile-STAGE`, `make top-STAGE` | one level up to a stage: synth, floorplan, place, cts, grt, route, eco, finish |
| `make tile-views`, `make top-views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC under `build/LEVEL/views` |
| `make top-tile-views TILE_STAGE=6_final` | the finished tile's views as the top's tile model |
| `make handoff` | both levels to their views, the tile first, copied to `build/handoff` |
| `make signoff` | `make handoff`, the sign-off command on both levels and the project's own checks |
| `make four-state` | four-state Icarus simulation: no unknown control output after reset |
| `make check-floorplan BLOCK=ledger_tile` | floorplan and scan targets held against the placed database (`FLOORPLAN_STAGE=6_final`: utilization still on the placed one, every other target on the final one, as `make signoff` does) |
| `make tile-scan-shift CHECK_TILE_STAGE=6_final` | scan shift simulation through every tile chain (`top-scan-shift` for the top) |
| `make flat-timing CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final` | flat timing of both levels' netlists and SPEF, every mode and corner |
| `signoff run signoff/ledger_tile.toml` | the tile's sign-off (then `signoff/ledger_bvh.toml` for the top) |

Two diagnostic scripts stand outside the build and CI, run by hand with `openroad -no_init -exit`: the top's
`flow/ledger_bvh/timing_probe.tcl` (hold and slew misses of a routed or finished top with their causes, last changed at
5db604a and run on top_full_5's routed database, `runs/2026-12-24_top_full_5.rst`) and `flow/ledger_bvh/place_probe.tcl`
(hold repair and global route on the placed top, last changed at fa755a2 and run on the upright top's placement,
`runs/upright_top_place.rst`). Neither has
run on the current flow.

`build/` is meant to be a link to a folder under `/var/cache`, and every result in it is rebuilt from the committed
files. A stage runs again only when the content of its inputs changes.
