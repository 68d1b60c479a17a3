# LEDGER-BVH

LEDGER-BVH is the any-hit collision engine of a robot motion-planning SoC. It tests posed robot-link boxes against an
environment mesh stored as a binary tree of axis-aligned boxes over triangles, one query per hardware thread, and
returns for each query whether a triangle touches or overlaps the box. It is built as an ASAP7 hard macro for 800 MHz
at the slow corner (SS, 0.63 V, 100 C) in two levels: twelve copies of one hardened tile (`ledger_tile`, three thread
contexts, a node tester and a separating-axis tester) and a top level (`ledger_bvh`) with four SRAM banks, the query
queue, the 128-bit ingress and 64-bit egress AXI4-Stream ports and the control.

![The top of run top_full_7 after its ECO and finish: two rows of six tiles around the spine with the SRAM row and the M6 straps shown](runs/2026-12-25_top_full_7.png)

## Status

The design is **not signed off**. It is signed off when one `make signoff` from a clean checkout gives SIGNOFF PASS
at both levels and the project's own scripts pass (flat timing, scan shift, four-state simulation, floorplan and
scan targets on the final databases). That run has not been made. Of the current RTL the tile has been laid out
and gives SIGNOFF PASS on its own (tile_full_7); the top's flow on the tile's views was started by `make signoff`
and has not ended. Each known miss stands in `signoff/pending`.

The RTL of both levels changed after the last layouts. The tile's result port offers its finished threads in turn,
so that a finished result no longer waits without bound when the egress is the bottleneck. At the top each clock
domain's logic is reset on its own clock's edges, `m_axis_tvalid` is low whenever `rst_fabric_n` is low, and a core
reset stops the ingress port through a stop request and its answer (the specification, section 5.2). The bench
tests `result_stream`, `reset_core_split` and `reset_fabric_split` cover both changes.

The last layouts, of the RTL before that change, were judged level by level by the sign-off command. The tile gave
SIGNOFF PASS with 28 checks on tile_full_5 (flow of 8982734, `runs/2026-12-24_tile_full_5.rst`) and again on its
views as the top carried them (`runs/2026-12-25_top_full_7.rst`, section 17). The top gave SIGNOFF PASS with 29
checks on top_full_7 after its second ECO round (flow of d979be2, same record, section 19). That top was built by
stages over several runs, and on it the project's flat timing missed by one endpoint each way (-2.1 ps setup at SS
and -0.5 ps hold at FF). Those figures are kept below as what they are.

RTL freeze is declared at commit ec4c3d8. A later RTL change needs a reason from a run report, a review finding or a
failing test, given in its commit message. Two changes have been made since: at ffbaae0 the collector selects a
result on `ready_q` alone, because every setup miss of top_full_3's sign-off ran from a tile's `res_valid` through
the old selection (`runs/2026-12-23_top_full_3.rst`, section 9), and at 468d12e the result port and reset change above, each
part shown first by a bench test that failed on the RTL before it (`runs/2026-12-25_reset_split.rst`).

Closed:

- specification, interface datasheet and design review (R1 to R18), with a test or run named for each finding
- bit-exact Python model with its self-test, and the generator of every test case in `tests/cases`
- RTL of both levels at full size: twelve tiles of three threads, four banks of two `fakeram7_256x256`, the
  `fakeram7_64x256` query queue, 128-bit ingress and 64-bit egress
- top and tile testbenches from the specification, with coverage and mutants in CI
- continuous integration: `.ci/run` in a clean clone of f182acc with an empty HOME passed 19 steps of 19 in 19
  minutes, among them coverage and mutants at both levels
- the tile of the current RTL, tile_full_7 (flow of 1cd8150, `runs/2026-12-26_tile_full_7.rst`): SIGNOFF PASS with
  27 checks (setup +16.6 ps at SS, hold +9.3 ps at FF, clock slew 56.6 ps against 60, power 7.12 mW, IR drop
  0.672%), and on its final database the project's floorplan and scan targets (utilization 58.34% placed) and the
  scan shift through all 8 chains
- on the RTL before the change above: the tile and the top each with SIGNOFF PASS (tile_full_5, top_full_7), the
  tile rebuilt from fresh clones with the same stage figures, netlist and models (tile_clean, tile_clean_2), the
  project's floorplan and scan targets on the placed tile, and the scan shift through all 12 top and 96 tile
  chains on the final netlists of top_full_5 and top_full_7

Open:

- the top of the current RTL, top_full_9 on tile_full_7's views (`runs/2026-12-26_top_full_9.rst`): placement
  +62.9 ps setup and +9.8 ps hold, clock tree +4.5 and +4.0 ps, global route with repair -27.4 ps setup and +8.1 ps
  hold with no overflow, detailed route to 0 violations (extracted -49.9 ps setup at SS, -39.0 ps hold at FF, 193
  pins over the slew limit, the worst paths from bank 3's responses into tiles 0 and 6). The ECO's first round
  ended at +2.0 ps setup and +2.8 ps hold extracted, with 8 pins over the slew limit and 8 router markers (Metal
  Spacing to VSS, six of them on the `clk_core` tree's nets) that the router's rule check does not find; its second
  round, for the slew pins, has not run to its end (stopped with the working session, to go on from round 1's
  result); its finish, views, the top's sign-off, flat timing and the four-state simulation on it
  have not run. The top's flow from placement to views takes about 7 h and its whole sign-off run 2 h, so the run
  spans sessions, and `make signoff` from a clean checkout has never run end to end in one invocation
- the ECO stage's sessions discard the standard output of OpenROAD, where a Tcl error is printed, so a failing
  session shows only its log's tail. On tile_full_7 its marker passes could not clear two M3 ends 14 nm from VSS
  via-stack pads, and the stage's new last session routed the whole tile again (about 50 minutes); at the top such a
  session would take about as long as the route stage
- flat timing across the hierarchy (`signoff/pending`, `flat_timing`): on top_full_7 it missed by -2.1 ps setup at
  SS (bank 3 into tile 0's `buffer_word`, through placement-stage BUFx2 and BUFx3 buffers) and -0.5 ps hold at FF
  (into tile 8's `dsp_data_q[39]`), where the top with the tile's Liberty model read +13.5 and +3.0 ps. The top's
  placement-stage repair on routed wires now keeps BUFx2 and BUFx3 out, and its ECO repairs with 56 ps of setup and
  22 ps of hold uncertainty at the tile clock pins (the SDC gives 40 and 8 ps); whether that meets flat timing is
  not yet known. The ECOs of earlier top runs judged their hold repairs' setup margin without the SDC's setup
  uncertainty at the tile and SRAM clock pins, since a pin's own hold uncertainty leaves its setup uncertainty at
  zero in the timer; the stage now refuses a hold value at a pin without a setup value there
- the top's route stage held 34 GB and was killed once for want of memory when the tile's ECO ran beside it, and
  the top's ECO stage peaked at 42 GB in its router sessions and took about 1 h 45 min a round when markers were
  left, so the top's routers run alone on this 48 GB machine. The ECO accepts a router marker of any type only
  when the router's whole-block rule check finds no marker within 1 um of it, and does not judge the rule check's other markers, which the sign-off routing check does. A fresh
  router session over the whole block reported Metal Spacing markers between the `clk_core` tree's top nets and
  VSS that the route stage did not report (top_full_6 probe and top_full_7); their cause is not known

## Targets and measured results

The table below compares each target of the specification with the latest measurement. The layout figures are of
the RTL before the result port and reset change unless the row names tile_full_7, the tile of the current RTL. Runs are recorded in
`runs/`, where `runs.csv` gives the commit of each. The SRAMs have a typical view only, so every top-level timing
figure is an estimate.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Node-test loop | 1 cycle | 1 (`node_loop_cycles`) | tile_full_4, e8803cf | met |
| Fetch round trip | at most 8 cycles | 4 (`fetch_round_trip_cycles`) | top bench, ec4c3d8 | met |
| Sustained bank words | at least 3.0 a cycle | 3.357 (`bank_words_per_cycle`, 3 threads a tile) | top bench, ec4c3d8 | met |
| Tile setup at SS, 1.25 ns | no negative slack | +16.6 ps (sign-off, func) | tile_full_7, 1cd8150 (runs/2026-12-26_tile_full_7.rst) | met |
| Tile hold at FF | no negative slack | +9.3 ps (sign-off, func and shift) | tile_full_7, 1cd8150 | met |
| Top setup and hold | no negative slack | +13.5 ps setup at SS and +3.5 ps hold, whole sign-off run; flat timing -2.1 ps setup at SS and -0.5 ps hold at FF (one endpoint each) | top_full_7 after ECO round 2, d979be2 (runs/2026-12-25_top_full_7.rst, sections 15 and 19) | open (flat timing missed) |
| Tile utilization | 58% | 58.34% placed (62.65% on the final database, not judged) | tile_full_7, 1cd8150 (placement of tile_full_6) | met |
| Channels between tiles | at most 10 um | 5.292 um | top_full_2, dd6bf26 | met |
| Uncertainty, derates, port delays | 40/75 ps setup, 8 ps hold, 5%, 1.0 ns in, 1.25 ns out | in the SDC of each mode; the sign-off sdc check passes on the tile | tile_full_4 | met |
| SLVT share | at most 32% per level | tile 4.2% (1,548 of 36,923 logic cells), top 1.5% (the flow's count on the final database) | tile_full_7, 1cd8150; top_full_7 after ECO round 2 | met |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.672% (worst rail, 4.70 mV); top 1.30% worst rail (9.12 mV), with ideal supplies on the M9 pins | tile_full_7, 1cd8150; top_full_7 after ECO round 2 (runs/2026-12-25_top_full_7.rst, section 19) | met |
| Scan chains | 8 per tile, 12 at the top, at most 600 flops | tile 8 of 501 to 502, top 12 of 310 to 444; shift passes on the final netlists | tile_full_7, 1cd8150; top_full_5 (runs/2026-12-24_top_full_5.rst, section 10) | met |
| Coverage | 90% of lines and branches | tile 99.4% and 99.2%, top 99.8% and 99.8% | CI at 542a741 | met |
| Mutants | 85% of all, 70% in control logic | tile 28 of 30 and 20 of 20, top 28 of 30 and 19 of 20 with one proved equivalent (survivors in runs/2026-12-22_mutants.rst, section 4) | CI at 542a741 | met |
| Sign-off | SIGNOFF PASS at both levels from one `make signoff` on a clean checkout, with the project's scripts passing | not run; of the current RTL, tile SIGNOFF PASS (27 checks) on its own and the top not yet laid out; on the RTL before the result port and reset change, tile SIGNOFF PASS (28 checks) and top SIGNOFF PASS (29 checks), each level judged on its own | tile_full_7, 1cd8150 (runs/2026-12-26_tile_full_7.rst); tile_full_5, 8982734 (runs/2026-12-24_tile_full_5.rst); top_full_7 after ECO round 2, d979be2 (runs/2026-12-25_top_full_7.rst, section 19) | open |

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

`build/` is meant to be a link to a folder under `/var/cache`, and every result in it is rebuilt from the committed
files. A stage runs again only when the content of its inputs changes.
