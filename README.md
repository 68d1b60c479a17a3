# LEDGER-BVH

LEDGER-BVH is the any-hit collision engine of a robot motion-planning SoC. It tests posed robot-link boxes against an
environment mesh stored as a binary tree of axis-aligned boxes over triangles, one query per hardware thread, and
returns for each query whether a triangle touches or overlaps the box. It is built as an ASAP7 hard macro for 800 MHz
at the slow corner (SS, 0.63 V, 100 C) in two levels: twelve copies of one hardened tile (`ledger_tile`, three thread
contexts, a node tester and a separating-axis tester) and a top level (`ledger_bvh`) with four SRAM banks, the query
queue, the 128-bit ingress and 64-bit egress AXI4-Stream ports and the control.

![The top of run top_full_3 after its ECO and finish: two rows of six tiles around the spine with the SRAM row and the M6 straps shown](runs/2026-12-23_top_full_3.png)

## Status

The tile is **signed off**: its run tile_full_4 (commit e8803cf) ends in SIGNOFF PASS with 28 checks passed. The top
is **not signed off**.

RTL freeze is declared at commit ec4c3d8. A later RTL change needs a reason from a run report, a review finding or a
failing test, given in its commit message. One change has been made since: at ffbaae0 the collector selects a result
on `ready_q` alone, because every setup miss of top_full_3's sign-off ran from a tile's `res_valid` through the old
selection (`runs/2026-12-23_top_full_3.rst`, section 9).

Closed:

- specification, interface datasheet and design review (R1 to R18), with a test or run named for each finding
- bit-exact Python model with its self-test, and the generator of every test case in `tests/cases`
- RTL of both levels at full size: twelve tiles of three threads, four banks of two `fakeram7_256x256`, the
  `fakeram7_64x256` query queue, 128-bit ingress and 64-bit egress
- top and tile testbenches from the specification, with coverage and mutants in CI
- the tile: SIGNOFF PASS on tile_full_4, which is tile_full_3 (908aa84, built from an empty folder to GDS) taken
  through the ECO stage by `make tile-eco` with the scripts of e8803cf, in a copy of the build folder (148 Vt swaps,
  55 hold buffers, 0 route markers), then finish and views. A second whole run with `--record` (SIGNOFF PASS, 27 checks and the record written) put
  the tile's figures in `runs/signoff.csv`.
  Setup at SS +3.0 ps, hold at FF
  +9.4 ps, DRC, LVS, routing, IR drop, power, clocks, equivalence, RTL comparison and gate-level simulation pass
  (`runs/2026-12-22_tile_eco.rst`)
- the project's own checks on the finished tile: floorplan and scan targets, and the scan shift through all 8 chains
- the top on tile_full_4's views (top_full_3, flows of 1a5660c and, from its ECO on, f1c6001) from synthesis to
  GDS and views; DRC, LVS, routing, IR drop (1.79% worst rail), power (205.6 mW), macros, port skew and the tile
  views pass in its sign-off run, and the scan shift passes through all 12 top and 96 tile chains on its final
  netlists (`runs/2026-12-23_top_full_3.rst`)
- the top (top_full_2, flow of dd6bf26) from synthesis to GDS and views in one make run of 2 hours 46 minutes:
  global route without overflow, detailed route to 0 violations, and the scan shift through all 12 top and 96 tile
  chains on the final netlists (`runs/2026-12-23_top_full_2.rst`)
- the top's rtl check, which fails no longer since synthesis keeps the RTL's register names, and the GDS stream, which
  now places the mirrored tiles where the database has them
- the tile rebuilt from a fresh clone of c62a5a1 (`make tile-views FLOW_THREADS=6`, run tile_clean): every stage
  figure and the abstract and timing models came out the same as tile_full_4's, and the sign-off command gave
  SIGNOFF PASS with 28 checks (`runs/2026-12-23_tile_clean.rst`). This is the tile half of `make signoff`
- the tile rebuilt again from a fresh clone of ffbaae0 (run tile_clean_2, with the ECO stage split into sessions and
  the slew-indexed timing models): the same stage figures and the same netlist, abstract, SDC and models as
  tile_full_4, SIGNOFF PASS with 27 checks (the lock check is not applicable outside the working checkout), and the
  scan shift and floorplan check pass (`runs/2026-12-23_tile_clean_2.rst`)
- the tile rebuilt a third time, on a replaced machine from an empty build folder with the flow of 8982734 (run
  tile_full_5): the same stage figures, SIGNOFF PASS with 28 checks, and the scan shift and floorplan check pass
  (`runs/2026-12-24_tile_full_5.rst`)
- continuous integration: `.ci/run` in a clean clone of 8982734 with an empty HOME passed 18 steps of 18 in 15
  minutes on 15 cores (beside a top-level flow), among them coverage and mutants at both levels and the
  model-joining script's own test

Open:

- the top's run top_full_4 (flow and RTL of ffbaae0, ECO hold margin of e2672f8): global route without overflow at
  -15.5 ps, detailed route and ECO to 0 markers; the ECO's extracted figures are +13.5 ps setup at SS, -30.9 ps hold
  at FF and 11 slew pins (the flow's own, not sign-off's). Its views stopped in the SS timing model, since seven
  tables of the top's arcs from `clk_fabric` to its outputs change with the input transition and the model-joining
  script accepted changes only in checks, so top_full_4 has no views or sign-off run (`runs/2026-12-23_top_full_4.rst`,
  sections 5 to 7). Its build folder went with the replaced machine. Run
  top_full_5 rebuilds the top from an empty build folder with the same flow at the same thread count. Through
  detailed route (0 violations) and its ECO every stage figure of top_full_5 equals top_full_4's; its views were
  written once the model-joining script took those tables at their largest values. A partial sign-off run
  (`--only slack,clocks,electrical`, no sign-off) on its final database passes setup at SS and clock-pin slew, and
  misses hold at FF (-30.9 ps, 17 endpoints, tile 8's inputs), slew (11 pins at SS, worst 355.5 ps) and port skew
  (tile_rst_n_q[6], 189.2 ps against 62.5 ps). The twelve tile clock pins are spread over 167.6 ps at SS, tile 8
  the latest; the tree step does not balance them among themselves (`runs/2026-12-24_top_full_5.rst`, sections 5
  to 7). The whole sign-off run on top_full_5 (`signoff run signoff/ledger_bvh.toml -j 8`, 2 h 7 min) ends in
  SIGNOFF OPEN: 26 checks pass, and slack, clocks and electrical miss only under their pending rows (the same three
  misses; setup at SS +13.5 ps, IR drop 1.29%, power 202.4 mW; section 9). Not signed off
- the tile clock pins' spread and the hold misses at tile 8 (`runs/2026-12-24_top_clock_arrival.rst`): neither the
  placement nor a global-route estimate predicts the extracted arrivals (up to 81.4 ps apart, by branch), and a
  balance on extracted parasitics, tried on top_full_5's routed database, broke setup on the bank response paths
  (-131.3 ps), which rely on distant tiles being clocked late, so the spread stays. The hold endpoints met the ECO's
  10 ps margin on its estimates and miss once extracted; the ECO's slew repair also undoes the hold of one endpoint.
  A hold round on the routed, extracted top is the next step. The tree step now feeds far register groups from the
  nearest leaf buffer's upper net (235b74f), which on placement parasitics takes tile_rst_n_q[6] from 216.2 to
  136.7 ps behind the mean register, still over the 62.5 ps port-skew limit; no stage after the tree step has run
  with it
- the top's whole sign-off run on top_full_3 (flow of f1c6001, tile_full_4's views) ends in SIGNOFF FAIL with 25 checks passed; it failed clocks and levels only on two pending rows that
  nothing failed under any more (port skew and the tile views), which are now removed, so every remaining miss is
  pending
  (`runs/2026-12-23_top_full_3.rst`, section 9). DRC, LVS, IR drop, power, crossings, equivalence, gate-level
  simulation, macros and port skew pass. Still missing, each in `signoff/pending`: setup at SS -38.1 ps on 14
  endpoints, all on the result path from tile 0 into the collector (15 levels, about 300 ps of wire); hold at FF
  -1.7 ps on one tile scan input; 16 pins over the 320 ps slew limit at SS (worst 509.4 ps); clock-pin slew 63.8 ps
  at TT on 4 tile reset registers (limit 60). The setup path is now a matter of the result path's structure, not
  of the ECO; the clock slew of the tile reset registers needs a change in the clock tree step
- the top's ECO stage needs about two hours and peaks at 41 GB in each of its two router sessions; it accepted 9
  Recheck markers (trimmed loops through SE-pin M2 bars) after the router's rule check of the whole block found no
  marker near them. That rule check lists 762 markers elsewhere, which the stage does not judge; the sign-off
  routing check does
- flat timing across the hierarchy on top_full_5 fails on hold at FF only: -42.4 ps (TNS -585.8 ps) inside tile 8,
  on the path that sign-off reads at the tile pin (-30.9 ps); setup at SS passes at +1.0 ps, where top_full_3 read
  -191.3 ps before the models gave each input check as a table over the input transition
  (`runs/2026-12-24_top_full_5.rst`, section 10). The top's figures are not yet in `runs/signoff.csv`: top_full_5's
  whole run is the first with nothing but pending misses, and the run with `--record` has not been made
- `make signoff` has not yet been run end to end in one invocation; both levels were built by the make targets it
  calls, and only the tile has been rebuilt and signed off from a clean clone

## Targets and measured results

The table below compares each target of the specification with the latest measurement. Runs are recorded in
`runs/`, where `runs.csv` gives the commit of each. The SRAMs have a typical view only, so every top-level timing
figure is an estimate.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Node-test loop | 1 cycle | 1 (`node_loop_cycles`) | tile_full_4, e8803cf | met |
| Fetch round trip | at most 8 cycles | 4 (`fetch_round_trip_cycles`) | top bench, ec4c3d8 | met |
| Sustained bank words | at least 3.0 a cycle | 3.357 (`bank_words_per_cycle`, 3 threads a tile) | top bench, ec4c3d8 | met |
| Tile setup at SS, 1.25 ns | no negative slack | +3.0 ps (sign-off, func) | tile_full_4, e8803cf; repeated by tile_clean_2, ffbaae0, and tile_full_5, 8982734 | met |
| Tile hold at FF | no negative slack | +9.4 ps (sign-off, func) | tile_full_4, e8803cf; repeated by tile_clean_2, ffbaae0, and tile_full_5, 8982734 | met |
| Top setup and hold | no negative slack | +13.5 ps setup at SS and -30.9 ps hold at FF (17 endpoints, inputs of tile 8), sign-off; flat timing +1.0 ps setup at SS and -42.4 ps hold at FF (inside tile 8) | top_full_5, 8982734 (runs/2026-12-24_top_full_5.rst, sections 9 and 10) | open |
| Tile utilization | 58% | 58.42% placed | tile_full_3, 908aa84 | met |
| Channels between tiles | at most 10 um | 5.292 um | top_full_2, dd6bf26 | met |
| Uncertainty, derates, port delays | 40/75 ps setup, 8 ps hold, 5%, 1.0 ns in, 1.25 ns out | in the SDC of each mode; the sign-off sdc check passes on the tile | tile_full_4 | met |
| SLVT share | at most 32% per level | tile 4.2%, top 7.7% | tile_full_4, top_full_3 | met |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.684% (worst rail); top 1.29% worst rail (9.0 mV), with ideal supplies on the M9 pins | tile_full_4; top_full_5 (runs/2026-12-24_top_full_5.rst, section 9) | met |
| Scan chains | 8 per tile, 12 at the top, at most 600 flops | tile 8 of 501 to 502, top 12 of 310 to 444; shift passes on the final netlists | tile_full_5, top_full_5 (runs/2026-12-24_top_full_5.rst, section 10) | met |
| Coverage | 90% of lines and branches | tile 99.4% and 99.2%, top 99.8% and 99.5% | ec4c3d8 | met |
| Mutants | 85% of all, 70% in control logic | tile 28 of 30 and 20 of 20, top 27 of 30 and 19 of 20 (survivors in runs/2026-12-22_mutants.rst) | ec4c3d8 | met |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (28 checks); top SIGNOFF OPEN: 26 checks pass, slack (hold at FF -30.9 ps), electrical (slew, 11 pins) and clocks (port skew 189.2 ps) miss, each in `signoff/pending` | tile_full_5, 8982734 (runs/2026-12-24_tile_full_5.rst); top_full_5, 8982734 (runs/2026-12-24_top_full_5.rst, section 9) | tile met, top open |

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
| `make check-floorplan BLOCK=ledger_tile` | floorplan and scan targets held against the placed database |
| `make tile-scan-shift CHECK_TILE_STAGE=6_final` | scan shift simulation through every tile chain (`top-scan-shift` for the top) |
| `make flat-timing CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final` | flat timing of both levels' netlists and SPEF, every mode and corner |
| `signoff run signoff/ledger_tile.toml` | the tile's sign-off (then `signoff/ledger_bvh.toml` for the top) |

`build/` is meant to be a link to a folder under `/var/cache`, and every result in it is rebuilt from the committed
files. A stage runs again only when the content of its inputs changes.
