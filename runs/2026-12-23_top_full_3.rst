.. ----------------------------------------------------------------------------
.. 2026-12-23_top_full_3.rst: third full run of ledger_bvh
.. ----------------------------------------------------------------------------

==================================
ledger_bvh Third Full Run
==================================

1. Run
======

Run ``top_full_3`` rebuilt the top from synthesis on the final views of
``tile_full_4`` (``make top-tile-views TILE_STAGE=6_final``), with
``make top-cts`` and then ``make top-views``, all at ``FLOW_THREADS=8``.
Its flow is that of commit 1a5660c. It differs from ``top_full_2``
(runs/2026-12-23_top_full_2.rst) in these ways:

- the tile views are those of ``tile_full_4`` (same abstract, new models)
- each tile clock pin is driven by a BUFx12f of its own, 1 um inside the
  core below the pin
- registers more than 40 um from their leaf buffer are fed from the net
  above it, in groups by place, through leaf buffers of their own
- the global-route stage first buffers wires over 200 um and repairs slew
  to 30% below the limit on placement parasitics, routes again, and after
  the incremental repair runs repair_design once more
- the ECO stage repairs the routed top on its extracted parasitics

Two earlier attempts with the same starting point were stopped and are not
part of the run:

- the global-route repair with a 30% slew margin on global-route
  parasitics ran 55 minutes without an end (twice, in and out of
  incremental mode), since the resizer reroutes the changed nets after each
  repair;
- with a 150 um wire limit, and each far register hung alone on the upper
  net, the global-route stage ended at -37.3 ps with 7,635 added buffers.
  The worst path started at a bank response register clocked about 100 ps
  late, behind an upper tree net that 43 such pins loaded with 99 fF. That
  attempt was stopped before detailed route, and the clock tree was built
  again with the registers grouped.

The SRAMs have a typical view only, so every timing figure is an estimate.

.. table:: ledger_bvh by stage (setup at SS, hold at FF; the flow's own figures)

   =================================  =========  ===========  =========  ========  ==========  ========
   Stage                              WNS (ps)   TNS (ps)     Hold (ps)  Cells     Area (um2)  SLVT (%)
   =================================  =========  ===========  =========  ========  ==========  ========
   place, on its global route         -61.8      -1,253.6     -11.6      37,222    5,425.7     0.0
   place, after repair on it          +30.0      0            -11.6      37,592    5,540.5     0.3
   place, after hold repair           +66.1      0            +9.8       38,763    5,625.9     0.2
   cts                                +16.2      0            +9.9       40,977    5,850.2     0.3
   global route, before repair        -184.6     -10,308.4    -26.8      40,977    5,850.2     0.3
   after long-wire and slew repair    -189.3     -4,042.2     -38.4      45,247    7,198.9     0.3
   global route, after repair         -21.6      -40.2        -5.5       45,943    7,374.9     0.6
   =================================  =========  ===========  =========  ========  ==========  ========

2. Clock Tree
=============

The tree step printed::

   clock: tile insertion delay 302.76694 ps at SS
   clock: 100 registers more than 40 um from their leaf buffer
   clock: 100 of them behind tree buffers, fed in 19 groups by leaf buffers of their own
   clock: 0 of them behind clock gates, each split by a buffer
   clock: 12 tile clock pins each driven by a buffer of its own
   clock: registers 825.1 ps, tile registers 839.0 ps, 0 delay buffers added
   clock: registers 850.7 ps, tile registers 839.0 ps, 1 delay buffers added

A probe session read the tree on placement parasitics with the tree's own
wire estimate (M5) at SS. The twelve tile clock pins had 18.8 to 21.9 ps of
slew (up to 281 ps on the same estimate in top_full_2). The mean core
register was clocked at 881.0 ps. Most far registers were not
late any more, but ``tile_rst_n_q[5]`` came at 1,000.5 ps and
``tile_rst_n_q[4]`` at 961.6 ps: their group buffer hangs on a long upper
net behind two buffers that the tree's wire repair added. The worst
clock-pin slew on that estimate was 51.3 ps (``u_parser.write_data_q[25]``).

3. Global Route and Repair
==========================

No global route of the stage had overflow. After the long-wire and slew
repair the usage was::

   M2 32.68%   M3 17.84%   M4 29.93%   M5 11.48%   M6 15.47%   M7 0.16%   Total 17.60%   overflow 0

The long-wire and slew repair found 3,501 long wires and inserted 4,270
buffers in 3,931 nets. The incremental repair then inserted 504 buffers
for slew, repaired setup, added hold buffers and, after timing repair, 8
more buffers for slew (696 cells in all); 6 pins stayed over the slew limit on
global-route parasitics (21 in top_full_2). The worst setup paths were the
response trunk from banks 2 and 3 into tiles 0 and 6::

   -21.6      8  g_bank[3].u_bank.response_q[16]_reg/QN     g_tile[0].u_tile/rsp_data[739]
    -9.7      5  g_bank[2].u_bank.response_q[32]_reg/QN     g_tile[0].u_tile/rsp_data[514]
    -7.5      7  g_bank[3].u_bank.response_q[28]_reg/QN     g_tile[0].u_tile/rsp_data[751]
    -1.3     16  g_tile[1].u_tile/res_valid                 u_collector.capture_words_q[11]_reg/D

4. Detailed Route and Extraction
================================

Detailed route started at 08:59 and ended with 0 violations at about 10:05,
after 3,309 violations at the end of iteration 0 (19,768 in top_full_2).
The ECO stage then extracted the routed top (``eco_start``)::

   setup at SS   -69.2 ps, TNS -1,676.0 ps
   hold at FF    -58.9 ps
   slew          106 pins over the limit (650 at sign-off in top_full_2)
   capacitance   0 pins over the limit

The worst setup paths run from ``g_tile[0].u_tile/res_valid`` into the
collector (15 levels, -69.2 ps). The bank response paths, which led at
global route, are no longer among the worst.

5. ECO Stage: Stopped
=====================

The ECO's repair printed::

   eco: 3155 drivers of slow nets swapped to SLVT
   eco: 483 cells added, 5 resized or moved, 3324 Vt swaps, 0 removed
   eco: 1067 nets routed again: 919 changed, 1301 over new cells, 0 without pin access before
   eco: 6548 nets on Vt-swapped cells keep their wiring
   eco: 2220 signal nets without wiring go to the router
   eco: 5236 markers after pass 21 0 3 8 0 8 0.95 3 1
   eco: 36 markers after pass 15 -4 8 16 32 128 0.95 0 0

In the third pass the router stopped on DRT-1231 (a pin without access
point, ``u_parser.head_q[90]_reg/SE``), and the process was then killed by
the kernel's out-of-memory killer at 49 GB resident (the machine has 47 GB). The stage
wrote no database, so finish, views and the sign-off run did not run on
``top_full_3``, and ``build/ledger_bvh/6_final.odb`` is still that of
``top_full_2``.

Two things in the ECO are too large for the top as it stands: the slew
target of 300 ps swapped 3,155 drivers to SLVT, so 6,548 nets were given
their wires back and 2,220 nets went to the router, and the first pass over
the whole top with 21-gcell workers held about 40 GB before the pass that failed.

6. Partial Sign-off on the Routed Database
==========================================

After the ECO stopped, the sign-off command judged timing alone on the
routed database before the ECO::

   signoff run signoff/ledger_bvh.toml --only slack,clocks,electrical \
       -D top_odb=build/ledger_bvh/5_route.odb --out build/signoff_top3_route -j 8

Its lines, shortened (each miss also printed the top_full_2 pending row it
falls under)::

   OPEN  electrical   7 of 13 items passed, 1383 s
           fail slew/func/SS: 106 pins over; worst place33479/A 0.4211 ns (at most 0.32)
           fail slew/func/TT: 9 pins over; worst place37499/A 0.4017 ns (at most 0.32)
           fail slew/func/FF: 8 pins over; worst place37499/A 0.3986 ns (at most 0.32)
   OPEN  slack        35 of 42 items passed, 1383 s
           fail setup/func/SS: -0.069197 ns, g_tile[0].u_tile/res_valid to u_collector.capture_tag_q[1]_reg/D; 52 of 25138 endpoints miss
           fail hold/func/SS: -0.021933 ns, scan_in[3] to u_dispatcher.g_lane[0].u_lane.context_q[265]_reg/SI; 4 endpoints miss
           fail hold/func/TT: -0.037778 ns, scan_tile_in[40] to g_tile[5].u_tile/scan_in[0]; 29 endpoints miss
           fail hold/func/FF: -0.058888 ns, g_bank[2].u_bank.tag_valid_q[2]_reg/QN to g_tile[2].u_tile/rsp_valid[2]; 100 endpoints miss
   FAIL  clocks       14 of 17 items passed, 1795 s
           fail pending/port_skew/*: nothing fails under the pending row ledger_bvh:clocks:port_skew/*: remove the row
           fail slew/func/TT: 63.783 ps (at most 60), tile_rst_n_q[8]_reg/CLK; 4 of 5079 pins over

The shift mode gave the same figures. Against top_full_2's full sign-off:
slew misses fell from 650 to 106 pins at SS and the worst from 687.3 to
421.1 ps; hold at FF from -83.3 ps (182 endpoints) to -58.9 ps (100); port
skew at the port registers now passes; clock-pin slew at TT fell from
99.9 ps (8 pins) to 63.8 ps (4 pins, tile reset registers); setup went from
-57.7 ps (33 endpoints) to -69.2 ps (52), on the result path of tile 0 into
the collector.

The run used ``--only`` on a database before the ECO, so it is no sign-off.
The pending row on port skew stays until a whole run on a final database
passes that item.

7. ECO Stage Run Again
======================

The ECO stage was run again from the routed database of section 4 with the
flow of commit f1c6001 (``make top-views FLOW_THREADS=8 TILE_STAGE=6_final``,
which found every earlier stage up to date). That flow splits the stage into
sessions:

- ``eco.tcl`` extracts the routed top (the ``eco_start`` figures of section
  4, unchanged);
- ``eco_route.tcl`` repairs and globally routes the changes, as before, and
  writes ``5_2_eco_repaired.odb``;
- ``eco_drt.tcl`` routes that database in a session of its own, without the
  timing graph, both corners' parasitics and the resizer, with
  ``MALLOC_ARENA_MAX=4``;
- ``eco_fix.tcl`` runs when markers are left, and ``eco_recheck.tcl`` when
  only Recheck markers are left after that.

The repair printed the same counts as in section 5, with one more net
routed again (``net43599``, listed by the stopped attempt for DRT-1231)::

   eco: 3155 drivers of slow nets swapped to SLVT
   eco: 483 cells added, 5 resized or moved, 3324 Vt swaps, 0 removed
   eco: 1068 nets routed again: 919 changed, 1301 over new cells, 1 without pin access before
   eco: 2221 signal nets without wiring go to the router

The first router session (12:42 to 13:32) peaked at 40.5 GB resident,
against 49 GB when the stage was killed in section 5::

   eco: 5251 markers after pass 21 0 3 8 0 8 0.95 3 1
   eco: 59 markers after pass 15 -4 8 16 32 128 0.95 0 0
   eco: 12 markers after pass 7 -2 8 24 48 192 0.95 0 0
   (12 markers after each of the 8 passes that followed)

All 12 were Recheck markers on three scan-enable nets of 52 to 79 pins
(``net43599``, ``net43575``, ``net43604``). The router's connectivity check
leaves such a marker where it trims a redundant piece of a net. At
``net43599`` the net reached the SE pin of
``u_parser.write_data_q[43]_reg`` at both ends of the pin's own M2 bar
(SDFHx1 has one), and the trimmed end came back after every pass. A first
try of the second session began with a marker pass, which ended at once
with 0 markers, since a new session knows no markers; it was stopped
before it wrote anything, and the second session now begins with a pass
over the whole block. The second session (13:42 to 14:27, peak 40.9 GB)
gave the three nets their wiring of the routed database back::

   eco: 170 markers after pass 21 0 3 8 0 8 0.95 3 1
   eco: 21 markers after pass 15 -4 8 16 32 128 0.95 0 0
   eco: 9 markers after pass 17 -2 8 512 1024 4096 0.95 2 0   (last pass)

It left 9 Recheck markers on ``net43599`` (3) and ``net43604`` (6). The
last step ran the router's rule check over the whole block (6 minutes,
25.6 GB)::

   eco: net43599, 3 Recheck markers within 197.031 171.795 199.059 173.854
   eco: net43604, 6 Recheck markers within 216.401 264.086 219.399 266.133
   eco: the rule check found 0 markers near the Recheck markers and 762 elsewhere

so the second session's database became the stage result. The 762
markers elsewhere (489 Lef58EolKeepOut, 109 Metal Spacing, 76
Lef58SpacingEndOfLine, 67 Corner Spacing, 21 Min Width) are not judged by
the stage; the sign-off command's routing check, which leaves out the bare
check's false markers at its tiles' edges, judges the layout (section 9).
A check of two 6 um boxes found the same Corner Spacing marker at
(195.498, 174.281) on M3 in the routed database before the ECO, which the
router had reported clean; a 2 um box around that marker found nothing. The
step was seen to fail on a bad input: with one Recheck marker written on
``net12693`` at a marker of the whole-block check, it stopped with "the
rule check found 5 markers near the Recheck markers".

The stage's extracted figures (flow's own, SS setup, FF hold)::

   setup   -38.1 ps, TNS -238.2 ps (eco_start: -69.2 ps, -1,676.0 ps)
   hold    -9.9 ps (eco_start: -58.9 ps)
   slew    16 pins over the limit (eco_start: 106)
   cap     0 pins over the limit

Every remaining setup miss runs from ``g_tile[0].u_tile/res_valid`` into
the collector's capture registers (14 endpoints, 15 levels). In the worst
path the tile's pin is clocked at 450.8 ps and its output arrives 454.3 ps
later; the top then spends about 300 ps in wires (eight wire segments of
19 to 55 ps between tile 0, at the left end of the upper row, and the
collector in the spine) and
the rest in the collector's selection logic, against a capture clock at
711 ps. Vt swaps and buffering have taken this path as far as the ECO can;
what is left is the structure of the result path (a 12-way selection in
the cycle after the tile's own output logic).

The stage's metrics file counts the 4,357,274 fill cells, so its
``cell_area_um2`` (134,201.4) and ``utilization_pct`` (161.77) are not the
logic's; the repair's own report gives 46,426 cells and 7,410.2 um2.

8. Finish and Views
===================

Finish and all views (LEF, SS, TT and FF models, netlist, constraints, GDS)
were written from the ECO's result by the same make run (15:02 to 15:10).
The layout picture is ``runs/2026-12-23_top_full_3.png`` (made with
``flow/lib/snapshot.tcl`` and ``flow/lib/png8.py`` from ``6_final.odb``; it
shows the macros, the M6 straps and the tiles, not the standard cells or
signal wiring).

A ``make snapshot`` with its default tile stage, run at 15:22, rewrote the
top's tile views from the tile's CTS database and began to rebuild the top
from its floorplan; it was stopped at 15:43. The final database and views
were not touched. A sign-off run begun at 15:21 was stopped, the tile's
final views were copied back (the abstract and the three models compared
equal to ``build/ledger_tile/views``), and the sign-off run of section 9
was started at 15:46. The top's floorplan database in the build folder is
now one written from the CTS tile views; the next top run starts from
synthesis.

9. Sign-off
===========

The whole sign-off run on the final database, started at 15:46::

   signoff run signoff/ledger_bvh.toml -j 8

ended at 17:52 with::

   SIGNOFF FAIL ledger_bvh (not signed off): 25 passed; failed: clocks, levels; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Its lines for the checks that did not pass (each miss also printed the
top_full_2 pending row it fell under; shortened)::

   OPEN  electrical   7 of 13 items passed, 4265 s
           fail slew/func/SS: 16 pins over; worst place33563/A 0.5094 ns (at most 0.32), place33427/A 0.4873 ns
           fail slew/func/TT: 10 pins over; worst place33563/A 0.4542 ns (at most 0.32)
           fail slew/func/FF: 7 pins over; worst place33563/A 0.4277 ns (at most 0.32)
           (shift mode: the same)
   OPEN  slack        39 of 42 items passed, 4270 s
           fail setup/func/SS: -0.038144 ns (at least 0), g_tile[0].u_tile/res_valid to u_collector.capture_tag_q[1]_reg/D; 14 of 25138 endpoints miss, by 0.2382 ns in all
           fail hold/func/FF: -0.001697 ns (at least 0), scan_tile_in[42] to g_tile[5].u_tile/scan_in[2]; 1 of 25119 endpoints miss
           fail hold/shift/FF: -0.001697 ns (at least 0), scan_tile_in[42] to g_tile[5].u_tile/scan_in[2]; 1 of 25106 endpoints miss
   FAIL  clocks       14 of 17 items passed, 5534 s
           fail pending/port_skew/*: nothing fails under the pending row ledger_bvh:clocks:port_skew/*: remove the row
           fail slew/func/TT: 63.838 ps (at most 60), tile_rst_n_q[8]_reg/CLK; 4 of 5079 pins over
           fail slew/shift/TT: the same
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/ledger_tile: nothing fails under the pending row ledger_bvh:levels:ledger_tile: remove the row
   OPEN  record       0 of 1 items passed, 0 s

Passed, among others: lvs (7 of 7), drc (3 of 3), routing (6 of 6, the
router's checker afresh over the whole layout), grid, ir (VDD 1.74%, VSS
1.79% against 2%), power (205.6 mW, 156.3 mW of it in the macros), macros,
crossings, equiv, gatesim, placement, parasitics, corners, sdc,
constrained, exceptions, structure, size, rtl, mutants, coverage, bench,
design, lock and goals. Hold at SS is +24.9 ps and at TT +14.9 ps; port
skew 18.0 ps.

The two rows that nothing failed under (port skew, and the tile views of
tile_full_3) are removed from ``signoff/pending``, and the other top rows
now give the figures above. With them removed, every miss of this run is on
the pending list; the run itself was judged with the old list and so ends
in FAIL.

The top's own scan-shift script passed on the final netlists
(``make scan-shift BLOCK=ledger_bvh CHECK_TILE_STAGE=6_final
CHECK_TOP_STAGE=6_final CHECK_THREADS=4``)::

   PASS top_trace    12 of 12 chains traced, lengths 310 to 444 (limit 600), 5056 of 5056 scan flops
   PASS tile_trace   96 of 96 tile chains traced through 12 tiles, tile lengths 501 to 502, 4009 of 4009 tile scan flops
   PASS top_shift    12 of 12 chains shift as traced, lengths 310 to 444, 4 inverted
   PASS tile_shift   96 of 96 chains shift as traced, lengths 501 to 502, 84 inverted

10. Flat Timing
===============

Flat timing was run afterwards on its own (``make flat-timing
CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final CHECK_THREADS=2``, 12
minutes). It read both levels' final netlists and the flow's SPEF of each,
the tile's under each of its 12 paths::

   FLAT-TIMING FAIL func  ff  setup WNS     144.0 ps  TNS         0.0 ps  hold WNS     -5.2 ps  TNS     -15.1 ps
   FLAT-TIMING FAIL func  ss  setup WNS    -191.3 ps  TNS     -2916.2 ps  hold WNS     24.4 ps  TNS       0.0 ps
   FLAT-TIMING FAIL shift ff  setup WNS     564.9 ps  TNS         0.0 ps  hold WNS     -5.2 ps  TNS     -15.1 ps
   FLAT-TIMING PASS shift ss  setup WNS     233.1 ps  TNS         0.0 ps  hold WNS     24.4 ps  TNS       0.0 ps

The worst setup path runs from ``g_bank[3].u_bank.response_q[43]_reg``
into ``g_tile[0].u_tile/buffer_word[43]_reg`` through the tile pin
``rsp_data[766]``, which the sign-off run passed with +15.9 ps. Its top net
(``net35530``, 100 fF, four tiles) has 8.6 kOhm of wire between its driver
and tile 0, an Elmore delay of 476 ps in the top's SPEF. Flat timing reads
437.6 ps of wire and a transition of 1,311.4 ps at the tile's input buffer,
which then takes 213.2 ps::

   place35530/Y (BUFx6f_ASAP7_75t_SL)          slew    40.6  delay  57.9  1199.1
   g_tile[0].u_tile/input2709/A (BUFx4)        slew 1311.4  delay 437.6  1636.7
   g_tile[0].u_tile/input2709/Y (BUFx4)        slew    75.3  delay 213.2  1849.9
   ...
   slack (VIOLATED)                                                       -191.3

The tile's timing model gave each input check as one value, written at no
input transition, and no ``max_transition`` on its pins, so neither the
top's repair nor the sign-off run saw the slow edge (the sign-off slew
check reads limits from Liberty). A model written at 80 and 320 ps of
transition gave the setup check of this pin as -41.1 and -15.2 ps, against
-61.7 ps at none. The views of commit ffbaae0 write the model at seven
transitions and join the checks into tables, with a ``max_transition`` of
320 ps on every input (doc/floorplan_tile.rst, section 11). The hold misses
at FF are tile scan inputs fed from ``scan_tile_in`` (worst
``g_tile[5].u_tile/u_node_loop.response_q[224]_reg/SI``, -5.2 ps).

11. Not Run
===========

- The floorplan check on this run's final database.
- ``--record``: the run has misses, so the top's figures are not in
  ``runs/signoff.csv``.
- The tile with the split ECO scripts of f1c6001: not rebuilt, so the tile's
  signed-off figures are those of the earlier scripts.
