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
only in the model-joining script of the views stage, which now also joins
the top's combinational arcs from inputs to outputs into tables over the
input transition and the output load. Every stage before the views runs the
same scripts at the same thread count. The SRAMs have a typical view only,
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
