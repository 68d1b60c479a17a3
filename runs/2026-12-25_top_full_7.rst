.. ----------------------------------------------------------------------------
.. 2026-12-25_top_full_7.rst: seventh full run of ledger_bvh
.. ----------------------------------------------------------------------------

==================================
ledger_bvh Seventh Full Run
==================================

1. Run
======

Run ``top_full_7`` starts from ``top_full_5``'s placement (the same
``3_place.odb``, as ``top_full_6``; synthesis, floorplan and placement were
not run again) and runs the tree step and every later stage by
``make top-views FLOW_THREADS=8 TILE_STAGE=6_final`` on the tile views of
``tile_full_5``. Against ``top_full_6`` (runs/2026-12-24_top_full_6.rst)
the flow differs in four places:

- ``flow/ledger_bvh/clock.tcl``, after the tree: a register on a port path
  that stands more than 25 ps from its clock's mean arrival is hung on a
  leaf net at the mean, beside one of its registers (8ed923b), followed by
  a new estimate of the parasitics (479c6d1);
- ``flow/lib/eco_drt.tcl``: the ECO's second router session takes the
  nets at markers of every type, not only at Recheck markers (479c6d1);
- ``flow/lib/eco_recheck.tcl``: the router's whole-block rule check judges
  the markers of every type that the second session leaves (479c6d1);
- ``flow/lib/eco_stage.sh``: the ECO runs a second round on its own result
  when the first round's extraction misses setup, hold, slew or
  capacitance (50e9d5a).

The tree step was started at 01:37 with the flow of d0ab076 and stopped
after its port-register moves with ``[ERROR EST-0104] inconsistent
parasitics state`` in the next ``repair_clock_nets``; the same error came
back on a copy of ``top_full_6``'s tree and went away with a new
``estimate_parasitics -placement`` after the moves (479c6d1). The run of
this record started at 01:43 with that flow. Its make was stopped during
global route (the global-route session itself ran on to its end) and
started again at 02:59 with the flow of 50e9d5a, which changes only the
ECO; the tree and global route stages are those of 479c6d1.

2. Tree Step
============

``4_cts.odb``, 01:43 to 01:52: +1.5 ps setup and +10.0 ps hold on
placement parasitics, 44,517 cells (``top_full_6``: +1.5 ps, +10.0 ps,
44,521). The lone-register step moved ``tile_rst_n_q[3]`` and
``tile_rst_n_q[6]``, as in ``top_full_6``. The port-register step found 88
registers on port paths; ``clk_core``'s mean arrival was 832.4 ps over
4,467 registers, with 78 leaf nets of at least four registers within 10 ps
of it, and it moved four registers::

   tile_rst_n_q[6]           at 861.5 ps, moved 52.2 um
   u_ingress_fifo.beat_q[97] at 863.4 ps, moved 12.6 um
   u_arbiter.slot_addr_q[1][25] at 804.2 ps, moved 30.5 um
   tile_rst_n_q[0]           at 896.5 ps, moved 153.6 um

``clk_fabric`` (mean 221.6 ps over 633 registers) had none to move.

3. Global Route
===============

``5_1_grt.odb``, 01:52 to 02:59: no overflow on any layer, 17.62% of the
routing resource used (M4 29.23%, M2 28.03%, M6 20.38%). On global-route
parasitics before the repair -161.7 ps setup and -62.8 ps hold; after the
repair -22.3 ps setup and -4.6 ps hold, 47,171 cells (``top_full_6``:
-16.5 ps, -4.6 ps, 47,183).

4. Detailed Route
=================

``5_route.odb``, 02:59 to 04:28 (detailed route 1 h 12 min at 8 threads,
peak 23.6 GB): 0 violations after the last pass, 47,171 cells.

5. ECO, Round 1
===============

The stage started at 04:28 with ``flow/lib/eco_stage.sh``. Extracted
before the repair (``eco_start``): setup at SS -106.4 ps (TNS -304.1 ps),
hold at FF -36.5 ps, 194 pins over the slew limit, 0 over the capacitance
limit (``top_full_6``: -42.6 ps, -23.1 ps, 235 pins). Seven of the eight
setup misses run from bank 3's ``response_q`` into tile 0's ``rsp_data``;
the eighth, -2.8 ps, from tile 5's ``req_valid`` into the arbiter. The
worst path (``response_q[128]`` to ``g_tile[0].u_tile/rsp_data[851]``)
spends 352 ps of its 834 ps in wires: it is a chain of the placement
stage's buffers, BUFx2 and BUFx3 among them, and the wire into
``place36581/A`` alone takes 117.9 ps with a 356.1 ps transition, over the
320 ps limit. The same bank-3-to-tile-0 paths were the worst after global
route (-22.3 ps on ``response_q[6]``, where wires take 330 ps of the data
path's 768 ps).

The repair session (04:32 to 04:36) swapped 373 drivers of slow nets to
SLVT, held the 18 ps and 13 ps hold uncertainty at the 12 tile and 9 SRAM
clock pins, and ended without a net lacking a global-route tree, at
+25.1 ps setup and +10.0 ps hold on its estimates: 699 cells added, 1
resized or moved, 413 Vt swaps; 1,819 nets routed again and 3,243 signal
nets without wiring sent to the router.

The first router session (04:36 to 05:32, peak 42.3 GB) ended its whole
block pass with 5,242 markers, its first marker pass with 71 and every
later pass with the same 10: nine Recheck markers on two nets
(``net45975``, three, and ``net45932``, six) and one Metal Spacing marker
between ``net45975`` and VSS on M3. Its extraction: setup at SS -34.9 ps
(TNS -58.5 ps; two endpoints, bank 3's ``response_q[126]`` and
``[124]`` into tile 0), hold at FF +3.5 ps, 4 pins over the slew limit,
47,870 cells. Setup read 60 ps worse extracted than on the repair
session's estimates (+25.1 ps).

The second router session (``eco_fix.tcl``, 05:33 to 06:08, peak
31.6 GB) gave both nets their wiring of the routed database back (their
pins were unchanged). Its pass over the whole block ended with 78
markers, its first marker pass with 6 and every later pass with the same
6, all Metal Spacing markers between clock nets of ``clk_core`` and VSS on
M1 and M2, none on the two nets::

   clknet_0_clk_core            (364.810, 167.904) M2
   clknet_2_3_1_clk_core_regs   (439.114, 213.804) M2
   delaynet_0_clk_core          (63.522, 172.773) M1 and (63.526, 172.764) M2
   delaynet_4_clk_core          (160.042, 171.189) M2
   delaynet_8_clk_core          (286.402, 169.569) M2

Five of these six boxes are those of the probe on ``top_full_6``'s
database (runs/2026-12-24_top_full_6.rst, section 8), on a tree built
again; the nets are the top of the ``clk_core`` tree and its delay
buffers, which the ECO did not change, and neither the route stage nor
the ECO's first session reported them. The router's rule check over the
whole block (``eco_recheck.tcl``, 06:08 to 06:14) found no marker within
1 um of any of the six, and 570 elsewhere::

   eco: the rule check found 0 markers near the session's 6 markers and 570 elsewhere
   eco: the session's 6 markers (Metal Spacing) are clean under the rule check, and the database is the stage result

Round 1's result, extracted: setup at SS -35.1 ps (TNS -59.0 ps, the same
two endpoints), hold at FF +3.5 ps, 5 pins over the slew limit, 0 over the
capacitance limit, 47,870 cells. Setup and slew miss, so the stage started
round 2 from it at 06:14 (``5_2_eco_1.odb``).

6. The Tile's ECO With the Round Script
=======================================

The scripts of 479c6d1 and 50e9d5a change the tile's ECO stage inputs.
The tile's ECO stage was run again with the flow of 50e9d5a
(``make tile-eco FLOW_THREADS=8``, 02:48 to 03:21) in a copy of the build
folder outside the checkout: one round, as the tile asks, ending without
markers. Its ``5_2_eco.odb`` is byte-identical to ``tile_full_5``'s, its
SPEF differs only in the date line of the header, and its metrics are the
same. The new stamp, database and reports were copied into the build
folder, so the tile's finish and views did not run again on that
account. ``make tile-views`` then wrote the tile's views again, since the
views stage's stamp predated 5db604a: the LEF and the three Liberty files
are byte-identical to the top's tile model, and the GDS differs only in
its date records.

7. Placement Buffers on the Bank Response Paths
===============================================

In every timing report of this run the worst setup paths run from bank 3's
``response_q`` into tile 0's ``rsp_data`` through chains of the placement
stage's buffers, among them BUFx2 and BUFx3 driving wires of 55 to 118 ps
with transitions of 180 to 356 ps (section 5). The ECO's slew repair keeps
BUFx2 and BUFx3 out (``eco_repair_dont_use``), the placement stage's
``repair_design`` does not. A placement stage with the same cells kept out,
or a shorter wire length for the bank response nets, needs a run from
placement; it has not been made.

8. ECO, Round 2
===============

Round 2 (06:14 to 06:39) extracted round 1's result again (-35.1 ps,
+3.5 ps, 5 slew pins, as above) and started its repair session from it.
The session stopped on RSZ-0074 (no tree from the global route) eight
times, each time on another net, and the stage's rule of at most eight
tries ended the round::

   eco: 7 nets without a tree from their global route kept from the slew repair: net31993 net32111 net38213
        net35888 net34899 {u_dispatcher.g_lane\[1\].u_lane.dsp_data_q[37]} {g_bank\[0\].u_bank.response_q[8]}
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_parser.write_data_q\[119\]_reg/QN' and
        net '_04105_' at grid (187815, 181545): found route to 1 pins, expected 2
   eco: round 2 failed, the stage result is round 1's database (5_2_eco_1.odb)
   eco: stage result from round 1

In round 1 the same session, on the routed database, had stopped on no
net. A probe of the repair session of round 2 (06:40 to 06:47, 6 threads,
in a probe folder) that first routed every net globally again, with the
global-route stage's settings, stopped on the first of the same nets
(``net31993``, driven by ``place31993`` at (414.7, 69.3) um, beside the
top edge of tile 8's neighbour), so the guides of round 1 are not the
cause; that change was not kept. The cause is not known. The stage result
is round 1's database, and ``eco.metrics`` counts the failure
(``eco_round_failed 2``).

9. Finish and Views
===================

Finish (06:39) and views (06:40 to 06:48) ran on round 1's result:
setup at SS -35.1 ps (TNS -59.0 ps), hold at FF +3.5 ps, 47,870 cells,
1.4% SLVT (flow's own figures on the extracted final database).

10. Build Folder Incident
=========================

At 06:53 ``make top-snapshot SNAPSHOT_STAGE=6_final`` was started without
``TILE_STAGE=6_final``, so its tile-view rule took the default tile stage
(``4_cts``) and wrote the top's tile models again from the tile's tree
database, which made the floorplan stage out of date; it ran the floorplan
again and was stopped in placement at 07:12. ``3_place.odb`` and every later
database were not touched. The whole sign-off run started at 06:52 on
``top_full_7`` read the tile models from the same folder and was stopped at
07:13 during its DRC. The tile's hand-off LEF and three Liberty files were
copied back (their hashes equal those in the tree, global-route and route
stamps), the floorplan was run again with them (byte-identical to the one
of 06:59, so the tile models do not reach the floorplan database), and the
placement stamp, whose content is then that of the placement that
``3_place.odb`` came from, was given a date before that database. The
tile GDS in the top's tile folder is now the one of 03:33 (section 6),
which differs from the one merged into ``top_full_7``'s GDS only in its
date records; the top's views stage will therefore run again.

A timing-only sign-off run (``signoff run signoff/ledger_bvh.toml -j 8
--only timing --out build/signoff_top7_timing``) was started at 07:14 on
the restored files; it is no sign-off.

11. Scan Shift and Layout Picture
=================================

``make top-scan-shift CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final``
(07:20 to 07:26, 3 threads) on the final netlists::

   PASS top_shift    12 of 12 chains shift as traced, lengths 310 to 444, 4 inverted
   PASS tile_shift   96 of 96 chains shift as traced, lengths 501 to 502, 84 inverted
   scan_shift: PASS

The layout picture of the final top is ``runs/2026-12-25_top_full_7.png``
(``make top-snapshot SNAPSHOT_STAGE=6_final TILE_STAGE=6_final``).

12. Timing-Only Sign-off Run and Flat Timing
============================================

``signoff run signoff/ledger_bvh.toml -j 8 --only timing --out
build/signoff_top7_timing`` (07:14 to 07:45; no sign-off, since only the
timing group ran). The tool's lines::

   OPEN  electrical   11 of 13 items passed, 1421 s
           fail slew/func/SS: 5 pins over; worst place35381/A 0.3243 ns (at most 0.32), place44740/A 0.3243 ns (at most 0.32)
           fail slew/shift/SS: 5 pins over; worst place35381/A 0.3243 ns (at most 0.32), place44740/A 0.3243 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 1424 s
   FAIL  slack        41 of 43 items passed, 1425 s
           fail setup/func/SS: -0.035083 ns (at least 0), g_bank[3].u_bank.response_q[126]_reg/QN to g_tile[0].u_tile/rsp_data[849]; 2 of 25138 endpoints miss, by 0.05897 ns in all
           fail pending/hold/*: nothing fails under the pending row ledger_bvh:slack:hold/*: remove the row
   PASS  corners      11 of 11 items passed, 1425 s
   PASS  constrained  19 of 19 items passed, 1846 s
   FAIL  clocks       16 of 17 items passed, 1846 s
           fail pending/port_skew/*: nothing fails under the pending row ledger_bvh:clocks:port_skew/*: remove the row
   PASS  exceptions   3 of 3 items passed, 1847 s
   PASS  sdc          21 of 21 items passed, 1847 s
   figures: period_ns=1.25 setup_slack_ns=-0.035083 hold_slack_ns=0.003525 timed_endpoints=50635 exceptions=20 excepted_endpoints=3800 max_delays_ns=3.75

Hold is met in every mode and corner (worst +3.5 ps), and the port skew
is 18.3 ps against the 62.5 ps limit (``top_full_5``: -30.9 ps hold,
189.2 ps port skew), so the pending rows for hold and port skew were
removed. Setup misses at SS in func on the two endpoints of section 5 and
now has a pending row; 5 pins are over the slew limit, worst 324.3 ps
(``top_full_5``: 11, worst 355.5 ps), under the slew row, whose figure was
brought up to date.

Flat timing across the hierarchy (``make flat-timing
CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final``, 07:31 to 07:40)::

   FLAT-TIMING PASS func  ff  setup WNS     358.9 ps  TNS         0.0 ps  hold WNS      2.0 ps  TNS       0.0 ps  (propagated clocks, SPEF)
   FLAT-TIMING FAIL func  ss  setup WNS     -49.8 ps  TNS      -113.9 ps  hold WNS     24.4 ps  TNS       0.0 ps  (propagated clocks, SPEF)
   FLAT-TIMING PASS shift ff  setup WNS     566.3 ps  TNS         0.0 ps  hold WNS      2.0 ps  TNS       0.0 ps  (propagated clocks, SPEF)
   FLAT-TIMING PASS shift ss  setup WNS     230.3 ps  TNS         0.0 ps  hold WNS     24.4 ps  TNS       0.0 ps  (propagated clocks, SPEF)

Flat hold now passes (``top_full_5``: -42.4 ps inside tile 8); flat setup
at SS reads -49.8 ps, 14.7 ps worse than the top with the tile's models.
The flat worst path was not read.

13. Not Run (First Session)
===========================

At the end of the session of sections 1 to 12, these had not run:

- the whole sign-off run on ``top_full_7`` (stopped, section 10), and so
  its function, logic, layout and decks checks (DRC, LVS, routing, IR
  drop, power among them);
- a second ECO round that ends (section 8);
- a placement stage that keeps BUFx2 and BUFx3 off the bank response
  paths (section 7).

Sections 14 and later come from the next session on the same machine and
build folder.

14. ECO Round 2 With the Slew Repair Kept to Violating Nets
===========================================================

Commit d979be2 changes two ECO scripts:

- ``flow/lib/eco_route.tcl``: in a later round the slew repair runs on
  the nets over ``eco_slew_target_ps`` (300 ps) or the capacitance limit
  only, with the target in place of the Liberty limit while it runs;
  every other signal net is kept from it (``dont_touch`` on the database
  nets, taken off afterwards). Round 1 takes the same steps as before.
- ``flow/lib/eco_stage.sh``: ``ECO_FIRST_ROUND=n``, set by hand, starts
  the stage at round n from the result that round n-1 left in the build
  folder, put back as it stood when that round ended.

The top's round 1 was not run again: its steps do not change, and its
result (``5_2_eco_1.odb``, section 8) was kept. The ECO stamp was written
with the new scripts (``tclsh flow/lib/stamp.tcl ledger_bvh eco ...``) and
round 2 was started by hand::

   BLOCK=ledger_bvh FLOW_THREADS=8 ECO_FIRST_ROUND=2 \
       flow/lib/eco_stage.sh build/ledger_bvh "openroad -no_init -exit -threads 8" 4

A clean rebuild runs both rounds in one stage; that has not been done
with these scripts. The tile's ECO stage was run again with them
(``make tile-eco FLOW_THREADS=8`` in a copy of the build folder, 08:36 to
09:07, 13.1 GB peak): its ``5_2_eco.odb`` is byte-identical to
``tile_full_5``'s and its metrics are equal, so its stamp, database,
SPEF, reports and logs were copied into the build folder.

The first try of round 2 (08:36) was killed by the kernel's out-of-memory
killer at 08:59 in the router's first pass (37.9 GB resident), with the
tile's ECO running beside it; the stage then fell back to round 1 as
designed. The top's ECO router is to run alone. The second try ran alone
(09:32 to 10:43). Its repair session::

   Repair move sequence: VTSwapSpeed          WNS -35.083 -> 25.855 ps, 21 cells swapped to SLVT
   eco: 21 drivers of slow nets swapped to SLVT
   Inserted 6 hold buffers                     hold WNS -5.810 -> 10.020 ps (with the extra pin uncertainty)
   eco: slew repair of this round on 129 nets over 300 ps or the capacitance limit, 51100 other nets kept from it
   Inserted 128 buffers in 128 nets.
   eco: 177 cells added, 0 resized or moved, 42 Vt swaps, 0 removed
   eco: 953 signal nets without wiring go to the router

No net stopped the repair on RSZ-0074. The estimate after the repair read
+1.3 ps setup, on ``g_bank[3].u_bank.response_q[87]`` into tile 6, with a
new net (``wire52956`` to ``place37072/A``) estimated at 118.7 ps of wire
and 360.6 ps of transition. The router::

   eco: 3508 markers after pass 21 0 3 8 0 8 0.95 3 1
   eco: 12 markers after pass 15 -4 8 16 32 128 0.95 0 0
   eco: 0 markers after pass 7 -2 8 24 48 192 0.95 0 0

Extracted (the stage's ``eco.metrics``): setup at SS +13.5 ps (TNS 0),
hold at FF +3.0 ps, 0 pins over the slew limit, 0 over the capacitance
limit, 0 router markers, 48,047 cells, 1.5% SLVT. The second router
session and its rule check did not run, since no marker was left.
Against round 1: setup -35.1 to +13.5 ps, hold +3.5 to +3.0 ps, slew pins
5 to 0.

15. Finish and Views After Round 2
==================================

``make top-views FLOW_THREADS=8 TILE_STAGE=6_final`` (10:44 to 11:00):
finish and views ran again, nothing before them. Finish: setup +13.5 ps,
hold +3.0 ps, 48,047 cells.

Scan shift on the final netlists (``make top-scan-shift
CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final CHECK_THREADS=3``, 11:02
to 11:08)::

   PASS top_trace    12 of 12 chains traced, lengths 310 to 444 (limit 600), 5056 of 5056 scan flops
   PASS tile_trace   96 of 96 tile chains traced through 12 tiles, tile lengths 501 to 502, 4009 of 4009 tile scan flops
   PASS tile_shift   96 of 96 chains shift as traced, lengths 501 to 502, 84 inverted
   scan_shift: PASS

Flat timing across the hierarchy (``make flat-timing
CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final CHECK_THREADS=4``, 10:52
to 10:59)::

   FLAT-TIMING FAIL func  ff  setup WNS     362.0 ps  TNS         0.0 ps  hold WNS     -0.5 ps  TNS      -0.5 ps  (propagated clocks, SPEF)
   FLAT-TIMING FAIL func  ss  setup WNS      -2.1 ps  TNS        -2.1 ps  hold WNS     24.4 ps  TNS       0.0 ps  (propagated clocks, SPEF)
   FLAT-TIMING FAIL shift ff  setup WNS     565.9 ps  TNS         0.0 ps  hold WNS     -0.5 ps  TNS      -0.5 ps  (propagated clocks, SPEF)
   FLAT-TIMING PASS shift ss  setup WNS     230.0 ps  TNS         0.0 ps  hold WNS     24.4 ps  TNS       0.0 ps  (propagated clocks, SPEF)

Flat timing misses by one endpoint each way. Setup at SS: -2.1 ps from
``g_bank[3].u_bank.response_q[128]_reg`` through the placement-stage
buffers of section 7 (``place36585``, a BUFx2 with 108.9 ps, and
``place36580``, a BUFx3 with 120.3 ps, each with its wire) and the tile's
input buffer ``input2804`` into ``g_tile[0].u_tile/buffer_word[128]_reg``.
The top with the tile's Liberty model reads +13.5 ps on the same bank
response paths, so the model is about 15 ps kind to this input. Hold at
FF: -0.5 ps into ``g_tile[8].u_tile/dsp_data_q[39]_reg``, through the
ECO's ``hold52717`` and the tile's ``hold3533``; the model reads +3.0 ps
at worst. Both are misses of the project's own check, which the sign-off
command does not make (its timing is that of the tile's Liberty view, as
its note says).

16. Whole Sign-off Run on Round 2's Result
==========================================

``signoff run signoff/ledger_bvh.toml -j 8 --record`` (10:59 to 13:04),
with the rows for setup, slew and the record taken out of
``signoff/pending`` before it started. The tool's lines, with its notes
left out::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 42 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  structure    6 of 6 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  gatesim      24 of 24 items passed, 231 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          7 of 7 items passed, 344 s
   PASS  placement    4 of 4 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 620 s
   PASS  lvs          7 of 7 items passed, 1848 s
   PASS  grid         7 of 7 items passed, 2148 s
   PASS  crossings    7 of 7 items passed, 2375 s
   PASS  power        4 of 4 items passed, 3583 s
   PASS  electrical   13 of 13 items passed, 4132 s
   PASS  parasitics   3 of 3 items passed, 4136 s
   PASS  slack        42 of 42 items passed, 4137 s
   PASS  corners      11 of 11 items passed, 4137 s
   PASS  macros       15 of 15 items passed, 4664 s
   PASS  drc          3 of 3 items passed, 5334 s
   PASS  ir           2 of 2 items passed, 6084 s
   PASS  clocks       16 of 16 items passed, 6557 s
   PASS  constrained  19 of 19 items passed, 6557 s
   PASS  exceptions   3 of 3 items passed, 6557 s
   PASS  sdc          21 of 21 items passed, 6557 s
   PASS  routing      6 of 6 items passed, 7424 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ledger_tile: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ledger_bvh (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Items read from the run's report: setup at SS +13.5 ps
(``g_bank[3].u_bank.response_q[128]_reg/QN`` to
``g_tile[0].u_tile/rsp_data[851]``), hold +3.5 ps at worst, port skew
18.4 ps at SS on ``clk_core`` (limit 62.5), clock-pin slew 34.4 ps at TT,
no pin over the 320 ps slew limit, static IR drop 1.30% on VDD (9.12 mV)
and 1.24% on VSS with ideal supplies on the M9 pins, power 116.7 mW
(TT, func, the workload test; 70.7 mW of it in the macros). Against
``top_full_5``'s 202.4 mW (156.3 mW in the macros) the macros' share is
85.6 mW lower, which is twelve times the tile's own run's 7.13 mW: with no
tile run on this GDS (the levels miss below), the power check counted the
tiles at what their Liberty states, which is nothing, as its note says
("the power of fakeram7_256x256, ledger_tile, fakeram7_64x256 is only what
Liberty and power.macro_mw state, if anything"). The recorded
``power_mw`` of this run therefore leaves the tiles out.

The only miss is the levels check. The tile's own sign-off run (under
the sign-off folder, SIGNOFF PASS on ``tile_full_5``, 2026-12-24) judged
a tile GDS with another hash: the tile's views were written again on
2026-12-25 at 03:33 (section 6), and that GDS differs from the one judged
only in its date records. The top's GDS and tile folder carry the new
one. The figures of this run are in ``runs/signoff.csv`` (``--record``).

17. The Tile's Sign-off on Its Current GDS
==========================================

``signoff run signoff/ledger_tile.toml -j 8`` (13:04 to 13:14) on the
tile's build folder as it stands: ``tile_full_5``'s databases, with the
ECO's stamp and files of section 14 and the views of 03:33 (section 6)::

   SIGNOFF PASS ledger_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every figure is the one recorded in ``runs/signoff.csv`` (the record
check passes 15 of 15): setup +3.0 ps, hold +9.4 ps, 7.13 mW, 16,336
timed endpoints. This run judges the tile GDS that the top's tile folder
and GDS carry.

18. Findings for the Next Runs
==============================

- The views stage writes GDS with KLayout's default options, which put
  the date of writing into the GDS. Writing the views again therefore
  gives a GDS with a new hash that no sign-off run has judged, which is
  what failed the levels check of section 16. Writing without the date
  records (``gds2_write_timestamps`` off in KLayout's save options) would
  make the GDS repeat exactly; that change has not been made, since it
  changes the views of both levels and with them the judged GDS.
- In round 2 the setup repair by Vt swaps reached +25.9 ps against the
  25 ps margin; the slew repair's 128 buffers then took the estimate to
  +1.3 ps, with no setup repair after them, and extraction read +13.5 ps.
  Flat timing, 15 ps harder than the tile's model at bank 3's inputs of
  tile 0, misses by 2.1 ps. A setup repair by Vt swaps after the slew
  repair (footprints unchanged, so no new wiring) has not been tried.
- A clean rebuild of the top with the scripts of d979be2 runs round 1 and
  round 2 in one stage; it has not been run. The top's flow from
  placement to views took about 6 h over the runs of this record, and its
  whole sign-off run 2 h, so a clean rebuild and its sign-off do not fit
  in one working session on this machine.

19. Whole Sign-off Run With the Tile Judged
===========================================

After section 17, ``signoff run signoff/ledger_bvh.toml -j 8 --record``
(13:20 to 15:17) on the same top files. A run without ``--record``,
started at 13:15, was stopped at 13:19: it would have compared the power
with the 116.7 mW recorded in section 16, which left the tiles out. The
tool's lines, with its notes left out::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 27 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    6 of 6 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 98 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      24 of 24 items passed, 203 s
   PASS  rtl          7 of 7 items passed, 310 s
   PASS  crossings    7 of 7 items passed, 348 s
   PASS  mutants      2 of 2 items passed, 560 s
   PASS  power        4 of 4 items passed, 1169 s
   PASS  placement    4 of 4 items passed, 2163 s
   PASS  parasitics   3 of 3 items passed, 2996 s
   PASS  electrical   13 of 13 items passed, 2996 s
   PASS  slack        42 of 42 items passed, 2997 s
   PASS  corners      11 of 11 items passed, 2997 s
   PASS  lvs          7 of 7 items passed, 3396 s
   PASS  grid         7 of 7 items passed, 4098 s
   PASS  constrained  19 of 19 items passed, 4523 s
   PASS  clocks       16 of 16 items passed, 4523 s
   PASS  exceptions   3 of 3 items passed, 4523 s
   PASS  sdc          21 of 21 items passed, 4524 s
   PASS  macros       15 of 15 items passed, 5192 s
   PASS  drc          3 of 3 items passed, 5724 s
   PASS  ir           2 of 2 items passed, 5893 s
   PASS  routing      6 of 6 items passed, 7031 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_bank_words_per_cycle=3.357 bench_workload_from_ns=4882.1 bench_workload_to_ns=8937.1 bench_fetch_round_trip_cycles=4 synth_cells=26746 die_area_um2=2.7596e+05 core_area_um2=1.6159e+05 cell_area_um2=6810.6 wire_length_um=2.6545e+06 power_mw=202.33 period_ns=1.25 setup_slack_ns=0.013456 hold_slack_ns=0.003522 timed_endpoints=50635 exceptions=20 excepted_endpoints=3800 max_delays_ns=3.75
   SIGNOFF PASS ledger_bvh: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The power is now 202.3 mW, 116.7 mW plus the twelve tiles' 85.6 mW, as
section 16 expected; every other figure equals that run's. The figures
are in ``runs/signoff.csv``. The record check was not compared in this
run, since ``--record`` writes the figures; the next run without it
compares them.

What this sign-off covers: the top as built in the build folder, from
``top_full_5``'s placement through the tree, global route and route of
``top_full_7`` (flows of 479c6d1 and 50e9d5a), ECO round 1 with the
scripts of 50e9d5a and ECO round 2 with those of d979be2, started by hand
(section 14); the tile of ``tile_full_5``. Neither level has been rebuilt
from a clean checkout with the flow of d979be2, and ``make signoff`` has
not been run end to end. The flat timing of the project's own check
misses by 2.1 ps (setup) and 0.5 ps (hold), section 15; the sign-off
command times the tiles by their Liberty views.
