.. ----------------------------------------------------------------------------
.. 2026-12-23_top_full_4.rst: fourth full run of ledger_bvh
.. ----------------------------------------------------------------------------

==================================
ledger_bvh Fourth Full Run
==================================

1. Run
======

Run ``top_full_4`` rebuilt the top from an empty build folder with the flow
and RTL of commit ffbaae0, by ``make top-views FLOW_THREADS=8
TILE_STAGE=6_final``, started at 19:08. Its tile views are those of
``tile_full_4``'s final database written with the view scripts of ffbaae0,
which ``tile_clean_2`` then reproduced from a fresh clone
(runs/2026-12-23_tile_clean_2.rst). It differs from ``top_full_3``
(runs/2026-12-23_top_full_3.rst) in these ways:

- the collector selects a result on ``ready_q`` alone, as an AND-OR, so that
  a tile's ``res_valid`` reaches no capture enable (RTL)
- the tile's timing model gives each input check as a table over the input
  transition (5 to 320 ps) and limits every tile input to 320 ps, so the
  top's repair and sign-off see the transition at each tile pin
- registers more than 25 um (was 40) from their leaf buffer get a leaf
  buffer of their group
- the ECO repairs hold to a 20 ps margin (was 10) and its slew repair uses
  no BUFx2 or BUFx3

The SRAMs have a typical view only, so every timing figure is an estimate.

.. table:: ledger_bvh by stage (setup at SS, hold at FF; the flow's own figures)

   =================================  =========  ===========  =========  ========  ==========  ========
   Stage                              WNS (ps)   TNS (ps)     Hold (ps)  Cells     Area (um2)  SLVT (%)
   =================================  =========  ===========  =========  ========  ==========  ========
   place, on its global route         -29.2      -60.5        -11.3      40,778    5,906.8     0.0
   place, after repair on it          +30.1      0            -11.3      41,470    6,126.9     0.2
   place, after hold repair           +50.7      0            +9.7       42,697    6,216.4     0.2
   cts                                +3.0       0            +10.0      45,339    6,472.7     0.3
   global route, before repair        -148.5     -5,168.3     -25.8      45,339    6,472.7     0.3
   after long-wire and slew repair    -195.3     -4,788.6     -10.2      45,660    6,553.1     0.3
   global route, after repair         -15.5      -37.9        +10.0      47,843    7,181.4     0.5
   =================================  =========  ===========  =========  ========  ==========  ========

On its global route, placement now started at -29.2 ps against -61.8 ps in
``top_full_3``. The result path is no longer among the worst: after the
global-route repair of the place stage, ``u_collector.ready_q[5]`` into the
capture registers had +88.9 ps, and ``g_tile[5].u_tile/res_valid`` into
``select_mask_q`` +50.8 ps. The placement's slew repair inserted 12,828
buffers in 2,196 nets (12,719 in 2,091 in ``top_full_3``); the tile inputs'
new limit shows mainly in the global-route stage, whose incremental repair
found 1,880 slew violations and inserted 2,016 buffers (829 and 504 before).

The floorplan check passed on the placed database::

   PASS pin_side     228 fabric pins on the west edge, 192 tile scan pins beside their tiles
   PASS slvt         94 of 42697 logic cells SLVT (0.2%), limit 32%
   PASS channels     10 channels in 2 tile rows, 5.292 to 5.292 um, limit 10 um
   PASS scan         12 chains, lengths 310 to 444, 5056 of 5056 scan flops
   PASS tile_scan    96 of 96 tile chains from scan_tile_in through the tiles to scan_tile_out
   check_floorplan: PASS

2. Clock Tree
=============

The tree step printed::

   clock: 109 registers more than 25 um from their leaf buffer
   clock: 109 of them behind tree buffers, fed in 28 groups by leaf buffers of their own
   clock: 12 tile clock pins each driven by a buffer of its own
   clock: registers 829.1 ps, tile registers 839.0 ps, 0 delay buffers added

3. Global Route and Repair
==========================

No global route of the stage had overflow. After the repair the usage was::

   M2 27.97%   M3 17.08%   M4 29.22%   M5 12.69%   M6 20.64%   M7 0.28%   Total 17.64%   overflow 0

The long-wire and slew repair on placement parasitics inserted 321 buffers
in 231 nets, the incremental repair 2,016 buffers for slew and 153 hold
buffers, and the last slew repair 18 buffers. The worst setup paths are the
response trunk from bank 3 into tiles 0 and 6, as in ``top_full_3``::

   -15.5      8  g_bank[3].u_bank.response_q[35]_reg/QN     g_tile[0].u_tile/rsp_data[758]
   -10.1      9  g_bank[3].u_bank.response_q[61]_reg/QN     g_tile[6].u_tile/rsp_data[784]
    -9.9      7  g_bank[3].u_bank.response_q[129]_reg/QN    g_tile[0].u_tile/rsp_data[852]
    -2.4     10  g_bank[3].u_bank.response_q[126]_reg/QN    g_tile[0].u_tile/rsp_data[849]
     2.4     16  g_tile[11].u_tile/res_valid                u_collector.select_mask_q[10]_reg/D

4. Detailed Route and Extraction
================================

Detailed route ran from about 20:52 to 22:35. Its iterations ended with
these violation counts::

   iteration   0       1      2     3    4    5    6
   violations  20,786  2,645  1,326  30   1    1    0

Iteration 0 left six times as many violations as in ``top_full_3`` (3,309),
with 1,900 more cells; the cause was not analysed in this run. The route
ended with 0 violations. The ECO stage then extracted the routed top
(``eco_start``, the flow's own figures)::

   setup at SS   -40.7 ps, TNS -72.7 ps     (top_full_3: -69.2 ps, -1,676.0 ps)
   hold at FF    -68.0 ps                   (top_full_3: -58.9 ps)
   slew          170 pins over the limit    (top_full_3: 106)
   capacitance   0 pins over the limit

Four endpoints miss setup, all on the response trunk from bank 3 into
tile 0 (worst ``g_bank[3].u_bank.response_q[48]_reg`` to
``g_tile[0].u_tile/rsp_data[771]``, 9 levels). The result path into the
collector no longer appears among the worst paths. The worst hold path runs
from ``u_dispatcher.g_lane[1].u_lane.dsp_data_q[44]_reg`` into tile 8,
whose hold check at FF is now read from the model's table at the pin's
transition. The slew count now includes the tile inputs, which the model
limits to 320 ps.

5. ECO Stage, First Attempt: Stopped
====================================

The first ECO, with a hold margin of 20 ps, printed::

   [INFO RSZ-0051] Resized 39 instances: 0 up, 0 up match, 0 down, 39 VT    (setup +25.1 ps after the Vt swaps)
   eco: 375 drivers of slow nets swapped to SLVT
   [INFO RSZ-0046] Found 3795 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 290 hold buffers.
   [INFO RSZ-0038] Inserted 68 buffers in 68 nets.
   eco: 3889 cells added, 0 resized or moved, 414 Vt swaps, 0 removed
   eco: 6467 nets routed again: 7403 changed, 6552 over new cells, 0 without pin access before
   [ERROR GRT-0116] Global routing finished with congestion.

The global-route stage repairs hold to a margin of 10 ps, so a 20 ps margin
in the ECO put 3,795 endpoints under repair (267 in ``top_full_3`` at
10 ps), and the 3,889 cells that the hold repair added overflowed the
incremental global route. No database was written. The margin is back at
10 ps, and the ECO was started again from the routed database.

6. ECO Stage Run Again, Finish, Views
=====================================

With the hold margin at 10 ps the ECO printed::

   [INFO RSZ-0046] Found 385 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 148 hold buffers.
   [INFO RSZ-0038] Inserted 68 buffers in 68 nets.
   eco: 767 cells added, 0 resized or moved, 414 Vt swaps, 0 removed
   eco: 0 markers after pass 7 -2 8 24 48 192 0.95 0 0

and its extracted figures (the flow's own, not sign-off's) were setup at SS
+13.5 ps (TNS 0), hold at FF -30.9 ps, 11 slew pins over the limit, 0 route
markers, 48,610 cells and 1.3% SLVT. Finish wrote ``6_final.odb`` at 00:14.

The views stage then stopped in the SS timing model: a delay table of the
top's outputs changes with the input transition, and
``flow/lib/model_tables.py`` stops on any difference outside a setup or
hold check ("line 184 differs outside a check"). The top's views, its GDS
and its sign-off run were therefore not made in this run. This record first
took the table for one of a combinational arc from an input to an output;
``top_full_5`` found it to be the arc from ``clk_fabric`` to
``m_axis_tvalid`` (runs/2026-12-24_top_full_5.rst, section 5).

7. Not Run
==========

- The top's views, sign-off run, flat timing, scan shift and layout picture
  on ``top_full_4``.
