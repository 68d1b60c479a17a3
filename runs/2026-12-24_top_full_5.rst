.. ----------------------------------------------------------------------------
.. 2026-12-24_top_full_5.rst: fifth full run of ledger_bvh
.. ----------------------------------------------------------------------------

==================================
ledger_bvh Fifth Full Run
==================================

1. Run
======

Run ``top_full_5`` rebuilt the top from an empty build folder on a replaced
machine, with the RTL of ffbaae0 and the flow of 8982734, by ``make
top-views FLOW_THREADS=8 TILE_STAGE=6_final``, started at 04:43. The top's
synthesis had run at 03:04 in the same folder, beside the tile. Its tile
views are those of ``tile_full_5`` (runs/2026-12-24_tile_full_5.rst).

Against ``top_full_4`` (runs/2026-12-23_top_full_4.rst) the flow differs
only in the model-joining script of the views stage (section 5). Every
stage before the views runs the same scripts at the same thread count. The SRAMs have a typical view only,
so every timing figure is an estimate.

2. Placement, Clock Tree and Global Route
=========================================

.. table:: ledger_bvh by stage (setup at SS, hold at FF; the flow's own figures)

   =================================  =========  ===========  =========  ========  ==========  ========
   Stage                              WNS (ps)   TNS (ps)     Hold (ps)  Cells     Area (um2)  SLVT (%)
   =================================  =========  ===========  =========  ========  ==========  ========
   place, on its global route         -29.2      -60.5        -11.3      40,778    5,906.8     0.0
   place, after repair on it          +30.1      0            -11.3      41,470    6,126.9     0.2
   place, after hold repair           +50.7      0            +9.7       42,697    6,216.4     0.2
   cts                                +3.0       0            +10.0      45,339    6,472.7     0.3
   global route, before repair        -148.5     -5,168.3     -25.8      45,339    6,472.7     0.3
   global route, after repair         -15.5      -37.9        +10.0      47,843    7,181.4     0.5
   =================================  =========  ===========  =========  ========  ==========  ========

Every figure equals ``top_full_4``'s. The global route ended without
overflow at 17.64% of the die's routing resources, as in ``top_full_4``.
Floorplan to the end of the global-route stage ran from 04:43 to 06:32.

3. Detailed Route
=================

Detailed route ran from 06:32 to 07:54; its router reported 1 hour 5 minutes
of elapsed time at 8 threads and a peak of 23.0 GB. Its iterations ended with
the same violation counts as ``top_full_4``::

   iteration   0       1      2      3    4    5    6
   violations  20,786  2,645  1,326  30   1    1    0

The router's table for iteration 0, by type and layer (rows with a count)::

   Viol/Layer       M1    M2     V2   M3     V3   M4     V4   M5    V5   M6    V6  M7
   CutSpcTbl         0     0      0    0    241    0    933    0   140    0    13   0
   EOL               0   603      0  160      0  257      0   11     0   10     0   0
   Metal Spacing    25   302      0  597      0 1380      0   44     0   17     0   0
   Recheck           6  1857      0 1415      0 1324      0  478     0  112     0   6
   Short             0  1152     37  529     57 1833    143  970    40  412    16   7
   eolKeepOut        0  3468      0  506      0 1481      0  159     0   45     0   0

The violations are spread over M2 to M6 and every type; no layer or type
holds most of them. ``top_full_3``'s table was not kept, so the rise from
its 3,309 is still not explained. The route stage's own figures on its
global-route parasitics: setup -19.1 ps (TNS -41.5 ps), hold +10.0 ps,
47,843 cells.

4. Extracted Timing Before the ECO
==================================

The ECO stage extracted the routed top at 07:56 (``eco_start``, the flow's
own figures): setup at SS -40.7 ps (TNS -72.7 ps) and hold at FF -68.0 ps,
as in ``top_full_4``. While the ECO's repair ran, the timing probe
(``flow/ledger_bvh/timing_probe.tcl`` with ``PROBE_STAGE=5_route``) read the
routed database with that SPEF and listed the hold misses at FF::

   hold paths at FF under 0 ps: 178
   hold     setup    endpoint                                  startpoint
   -68.0    333.7    tile_rst_n_q[6]_reg/SI                    scan_in[0]
   -54.7    959.9    g_tile[8].u_tile/dsp_data[44]             u_dispatcher.g_lane[1].u_lane.dsp_data_q[44]_reg/QN
   -51.9    452.7    g_tile[8].u_tile/scan_in[5]               scan_tile_in[69]
   -51.5    975.3    g_tile[8].u_tile/dsp_data[35]             u_dispatcher.g_lane[1].u_lane.dsp_data_q[35]_reg/QN
   -44.0    923.1    g_tile[8].u_tile/rsp_data[55]             g_bank[0].u_bank.response_q[55]_reg/QN

By tile, 129 of the 178 misses are inputs of tile 8 (worst -54.7 ps), 8 of
tile 2, 7 of tile 9, 5 of tile 11, 4 of tile 10, 3 of tile 5 and 2 of tile
3; the others are SRAM write-data pins of bank 0 (worst -7.1 ps) and the
scan input above. Every tile endpoint has more than 400 ps of setup slack,
so setup does not bar hold buffers there.

The path in full points to the cause. Its clock pin is reached at
FF at 417.9 ps, 13.1 ps after the launching dispatcher register (404.8 ps),
and the tile model asks 130.3 ps of hold behind that pin, since the tile's
own tree delays its registers. The register's branch is 23 buffers in
series with short wires; the tile's branch is 13 cells, among them long-wire
buffers of 46.0, 57.3 and 93.1 ps at FF, whose wire delay does not shrink
from SS to FF as the cells' does. The tree is balanced against the tile's
insertion delay at SS (302.8 ps), so a branch made mostly of wire clocks its
tile late at FF, where every input of the tile then needs more delay. The
probe's process ended before it wrote its slew section, and its output was
cut there; its error output was not kept, so the cause is not known.

5. ECO, Finish and Views
========================

The ECO printed the same counts as ``top_full_4``'s (148 hold buffers, 68
slew buffers, 767 cells added, 414 Vt swaps, 0 markers after its router's
passes) and the same extracted figures: setup at SS +13.5 ps (TNS 0), hold
at FF -30.9 ps, 11 slew pins over the limit, 48,610 cells, 1.3% SLVT.
Finish wrote ``6_final.odb`` at 08:59.

The views stage then stopped in the SS model, as ``top_full_4``'s had, on
the same line. Its seven differing tables belong to arcs from
``clk_fabric`` to outputs (the first to ``m_axis_tvalid``), not to arcs from
inputs to outputs: the timer carries the worst slew of a gate's inputs to
its output, so a fabric input that meets those paths in a gate slows them,
by up to 14.2 ps at SS between 5 and 320 ps of input transition. The
model-joining script now writes each such value at its largest over the
models, and keeps stopping on any other difference. The views were then
written (09:18 to 09:25), with the GDS. The top's synthesis ran again when
make was first called for the views, since its stamp now hashed the tile
views that did not exist at 03:04; the netlist came out the same (same
SHA-256), so no later stage ran again.

6. Partial Sign-off on the Final Database
=========================================

With the build folder's final database and the tile views::

   signoff run signoff/ledger_bvh.toml --only slack,clocks,electrical \
       --out build/signoff_top5_partial -j 8

Its lines, shortened (the slack and electrical checks took 29 minutes, the
clocks check 38)::

   OPEN  electrical   7 of 13 items passed, 1764 s
           fail slew/func/SS: 11 pins over; worst place40662/A 0.3555 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst place40662/A 0.3346 ns
           fail slew/func/FF: 1 pins over; worst place40662/A 0.3245 ns
   FAIL  slack        40 of 43 items passed, 1764 s
           fail pending/setup/func/SS: nothing fails under the pending row: remove the row
           fail hold/func/FF: -0.03094 ns, g_bank[0].u_bank.response_q[69]_reg/QN to g_tile[8].u_tile/rsp_data[69]; 17 of 25119 endpoints miss
   FAIL  clocks       13 of 17 items passed, 2274 s
           fail port_skew/func/SS/clk_core: 0.1892 ns (at most 0.0625), tile_rst_n_q[6]_reg/CLK at 0.8789, mean 0.6897
           fail pending/slew/*: nothing fails under the pending row: remove the row
   (shift mode: the same figures)

Setup at SS and the clock-pin slew now pass, and their pending rows are
removed. Port skew fails on one register, tile_rst_n_q[6]; its cause is not
yet analysed. This run used ``--only``, so it is no sign-off; the whole run
of the command on ``top_full_5`` has not been made.

7. Tile Clock Arrival
=====================

The timing probe on the final database lists the clock arrival at each
tile clock pin against the mean of the top's 5,100 register clock pins
(SS 667.0 ps, FF 370.0 ps)::

   tile clock pin                SS        FF    SS - mean    FF - mean
   g_tile[0].u_tile/clk_core   433.6     250.5       -233.3       -119.6
   g_tile[1].u_tile/clk_core   432.4     249.4       -234.6       -120.6
   g_tile[2].u_tile/clk_core   548.1     333.5       -118.9        -36.5
   g_tile[3].u_tile/clk_core   491.7     289.7       -175.3        -80.4
   g_tile[4].u_tile/clk_core   465.7     272.3       -201.3        -97.8
   g_tile[5].u_tile/clk_core   522.3     317.0       -144.6        -53.1
   g_tile[6].u_tile/clk_core   443.9     258.5       -223.1       -111.5
   g_tile[7].u_tile/clk_core   447.4     261.2       -219.5       -108.8
   g_tile[8].u_tile/clk_core   599.9     369.8        -67.0         -0.3
   g_tile[9].u_tile/clk_core   541.7     323.8       -125.3        -46.2
   g_tile[10].u_tile/clk_core  519.7     310.1       -147.3        -59.9
   g_tile[11].u_tile/clk_core  574.9     354.2        -92.0        -15.9

The tile's own registers are 302.8 ps behind its clock pin at SS and about
151 ps at FF (the tile's mean, runs/2026-12-24_tile_full_5.rst figures read
by the same probe). The twelve tile pins are spread over 167.6 ps at SS:
tiles 0 and 1 about 70 ps later than the intended -302.8 ps, tile 8 236 ps
later. This spread, more than the change from SS to FF of section 4, is
what sets tile 8's hold misses. The tree step balances the register tree
against the mean of the tile pins, not the tile pins against each other.
The next change is in ``flow/ledger_bvh/clock.tcl``: balance the twelve
tile clock pins among themselves before the register tree is balanced
against them. It was not made in this run.

8. Not Run
==========

- ``--record`` for the top.
- Flat timing, the top's scan shift and the layout picture were run later,
  in the session of section 9 (section 10).

9. Whole Sign-off Run
=====================

The whole sign-off run on the final database, with the tile views of
``tile_full_5``, at commit b79cb71 (pending rows as in that commit),
started at 14:20 in a later session on the same machine and build folder::

   signoff run signoff/ledger_bvh.toml -j 8

ended at 16:27 with::

   SIGNOFF OPEN ledger_bvh (not signed off): 26 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every miss falls under a pending row, and no row stands without a miss.
The misses are those of the partial run of section 6, in both modes:
hold at FF -30.9 ps (17 endpoints; +26.0 ps at SS, +6.9 ps at TT), slew
(11 pins at SS, worst 355.5 ps at ``place40662/A``; 1 at TT and FF) and
port skew (189.2 ps at SS on ``tile_rst_n_q[6]_reg``, 173.3 at TT, 164.6
at FF). Setup at SS is +13.5 ps in the functional mode and +237.6 ps in
the shift mode.

Passed, among others: lvs, drc (3 of 3), routing (6 of 6), grid, ir
(1.29% worst, 9.0 mV, static with the supplies on the M9 pin shapes),
power (202.4 mW, 156.3 mW of it in the macros), macros, crossings, equiv,
gatesim, placement, parasitics, corners, sdc, constrained, exceptions,
structure, size, rtl, mutants, coverage, bench, design, levels, lock and
goals. The run reads 48,610 placed cells at the top and 400,567 over both
levels. The check times were 4,289 s for electrical and slack, 4,887 s for
clocks, 6,335 s for ir and 7,511 s for routing.

10. Flat Timing, Scan Shift and Layout Picture
==============================================

After the sign-off run, in the same session, on the final databases of
``tile_full_5`` and ``top_full_5``::

   make flat-timing CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final CHECK_THREADS=2
   make scan-shift BLOCK=ledger_bvh CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final CHECK_THREADS=4

Flat timing (492,907 instances, propagated clocks, each level's SPEF)
fails, on hold at FF only::

   FLAT-TIMING FAIL func  ff  setup WNS     337.0 ps  TNS         0.0 ps  hold WNS    -42.4 ps  TNS    -585.8 ps
   FLAT-TIMING PASS func  ss  setup WNS       1.0 ps  TNS         0.0 ps  hold WNS     22.4 ps  TNS       0.0 ps
   FLAT-TIMING FAIL shift ff  setup WNS     585.9 ps  TNS         0.0 ps  hold WNS    -42.4 ps  TNS    -585.8 ps
   FLAT-TIMING PASS shift ss  setup WNS     237.6 ps  TNS         0.0 ps  hold WNS     22.4 ps  TNS       0.0 ps

The worst hold endpoints are inside tile 8, on the path that sign-off reads
at the tile pin: ``g_tile[8].u_tile/u_node_loop.response_q[69]_reg/D``
-42.4 ps and ``g_tile[8].u_tile/buffer_word[69]_reg/D`` -35.2 ps, then tile
scan inputs of tiles 11 and 2 (-21.2 to -17.3 ps). Flat hold is 11.5 ps
worse than sign-off's -30.9 ps at the tile pin. Setup at SS passes flat
(+1.0 ps), where top_full_3 read -191.3 ps.

The scan shift simulation passes at both levels: 12 top chains of 310 to
444 flip-flops and 96 tile chains of 501 to 502, each shifting as traced
(built in 533 s).

The layout picture of the final top is ``runs/2026-12-24_top_full_5.png``
(``flow/lib/snapshot.tcl`` and ``flow/lib/png8.py``, 4 threads).
