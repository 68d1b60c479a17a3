.. ----------------------------------------------------------------------------
.. 2026-12-22_top_route.rst: ledger_bvh clock tree, routing and views
.. ----------------------------------------------------------------------------

=============================================
ledger_bvh Clock Tree, Route and Hand-off
=============================================

1. Run
======

The top was taken from its placed database (``3_place.odb`` of 903836e)
through the cts, grt, route and finish stages and the hand-off views, each
by make with six threads::

    make BLOCK=ledger_bvh FLOW_THREADS=6 -o build/ledger_bvh/3_place.odb cts
    make BLOCK=ledger_bvh FLOW_THREADS=6 -o build/ledger_bvh/3_place.odb grt route finish
    make BLOCK=ledger_bvh FLOW_THREADS=6 -o build/ledger_bvh/3_place.odb views

The work tree held uncommitted edits to the flow library (the split of
routing into grt and route, and trial settings in ``common.tcl``). The
edit to ``common.tcl`` changes the stamps of the floorplan and place
stages, so ``-o`` keeps make from placing the top again. A run from the
floorplan rebuilds both. The tile is represented by its views after its
clock tree (``build/ledger_bvh/tile``) and the SRAMs by their typical view,
so every figure here is an estimate.

The stages compare as follows, at SS for setup and FF for hold. The place
and cts figures use placement parasitics, the global-route figures
global-route parasitics.

.. table:: ledger_bvh by stage

   ===============================  =========  ===========  =========  ========  ========  ========  ===========
   Stage                            WNS (ps)   TNS (ps)     Hold (ps)  Cells     Util (%)  Overflow  Time (min)
   ===============================  =========  ===========  =========  ========  ========  ========  ===========
   place (input, not rerun)         +30.5      0            +9.6       40,994    82.40     0         about 30
   cts, SRAMs on leaf nets          -68.0      -1,750.8     -4.0       48,971    82.79     n.a.      9.9
   cts, SRAMs on own buffers        +4.1       0            +9.8       45,504    82.64     n.a.      10.3
   global route, before repair      -269.7     -23,452.8    -22.7      45,504    82.64     0         n.a.
   global route, after repair       -49.5      -356.0       -10.6      46,279    82.76     0         42.4
   detailed route, iteration 0      n.a.       n.a.         n.a.       46,279    82.76     0         55, stopped
   ===============================  =========  ===========  =========  ========  ========  ========  ===========

No detailed route finished, so the ECO, finish and view stages have no
database of their own and no DRC count exists (section 4).

2. Clock Tree
=============

The tree was built twice through the cts stage. In the first run each SRAM
clock pin was joined to the leaf net of the nearest core register, as
``clock.tcl`` did in the earlier scratch trees. The leaf buffer that took
the SRAMs of banks 0 and 1 drove 23 sinks and a long wire to the macro
pins, and the first SRAM was clocked 160 ps after its input registers::

    23  112.7   43.6   41.8  503.3 ^ clkbuf_leaf_146_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
              361.4  159.7  662.9 ^ g_bank[0].u_bank.g_half[0].u_sram.u_macro/clk (fakeram7_256x256)

Hold repair then started from -220.2 ps at the SRAM write data and put
7,509 hold buffers on the SRAM inputs. Those on the write data also delay
the write path from bank 0 to bank 3, which missed setup by 68.0 ps after
the last legalization::

    -68.0     25  g_bank[0].u_bank.g_half[0].u_sram.wdata[172]_reg/QN   g_bank[3].u_bank.g_half[0].u_sram.wdata[44]_reg/D

The 360 ps of slew at the SRAM clock pins would also fail the clock slew
limit at sign-off. ``clock.tcl`` now gives each SRAM a leaf buffer of its
own, of the type of the nearest register's leaf buffer, 2 um outside the
macro edge by its clock pin and fed from the net above that leaf buffer::

    clock: g_bank\[0\].u_bank.g_half\[0\].u_sram.u_macro/clk on clknet_5_30_0_clk_core_regs through sram_clock_buffer_0, nearest register 4.5 um away
    clock: registers 730.7 ps, tile registers 740.3 ps, 1 delay buffers added

The two runs compare as follows, at SS for setup and FF for hold with
placement parasitics. Each took about 10 minutes at six threads.

.. table:: Clock tree runs

   ====================================  ================  ================
   Figure                                SRAM on leaf net  SRAM own buffer
   ====================================  ================  ================
   Worst hold before repair              -220.2 ps         -99.6 ps
   Hold buffers                          7,509             4,034
   WNS / TNS after repair                -68.0 / -1,750.8  +4.1 / 0 ps
   Worst hold after repair               -4.0 ps           +9.8 ps
   Logic cells                           48,971            45,504
   Cell area (um2)                       6,570.9           6,319.2
   ====================================  ================  ================

``make top-clock-report`` reads the tree after repair. The tile registers
are taken at the tile clock pin plus the tile model's clock tree path
(219.3 ps late at SS, 82.3 ps early at FF). They are clocked 31 ps after
the mean core register at SS and 7 ps after it at FF, so the balance at the
register root holds. The SRAMs are still clocked 50 to 70 ps after the
mean register, because each SRAM buffer hangs on a long branch of the net
above its leaf, which is why the SRAM write data still needed hold buffers.

.. table:: Clock arrival by sink group after repair (ps)

   ============================  ======  ==============  ==============
   Sinks                         Count   SS late, mean   FF early, mean
   ============================  ======  ==============  ==============
   Core registers                4,436   844.4           511.5
   Fabric registers              620     243.4           137.6
   Tile clock pins               12      656.6           436.0
   Tile registers (with model)   12      875.9           518.3
   SRAM clock pins               9       913.9           562.0
   ============================  ======  ==============  ==============

The core tree spans 474.6 to 1,095.0 ps, a skew of 620.3 ps, and the
fabric tree 132.8 to 249.9 ps, a skew of 117.1 ps. The latest core sinks
are the tile reset registers (``tile_rst_n_q[4]_reg``, 1,095.0 ps), which
stand next to their tiles at the ends of long branches, about 250 ps after
the mean. The skew of the registers on port paths was not checked.

3. Global Route
===============

The grt stage routes globally with the capacity held back by
``grt_layer_adjustments`` (M2 0.30, M3 0.15, M4 to M7 0.10), clock nets on
M4 to M7, and the M6 corridor blockages of the floorplan. It then repairs
slew, setup and hold on global-route parasitics between
``global_route -start_incremental`` and ``-end_incremental``. The first
route had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3766804       1286043           34.14%             0 /  0 /  0
    M3             5426790        944629           17.41%             0 /  0 /  0
    M4             4322810       1246843           28.84%             0 /  0 /  0
    M5             4433464        408898            9.22%             0 /  0 /  0
    M6             3866626        648470           16.77%             0 /  0 /  0
    M7             4376458          2026            0.05%             0 /  0 /  0
    Total         26192952       4536909           17.32%             0 /  0 /  0

M7 carries almost nothing, so the trunk stays on M4 and M6 as the band
derivation assumed. The routed wires cost 274 ps against placement
parasitics, on the response trunk to the far tiles and on the results of
tiles 0 and 1 into the collector::

    -269.7      6  g_bank[3].u_bank.response_q[42]_reg/QN     g_tile[0].u_tile/rsp_data[765]
    -236.8     16  g_tile[1].u_tile/res_valid                 u_collector.capture_tag_q[11]_reg/D

Repair added 548 slew buffers, resized 1,117 cells, added 122 setup
buffers and 243 hold buffers (775 cells in all), and left 4 endpoints
failing after its own pass. After the incremental route the figures were
-49.5 / -356.0 ps and a hold of -10.6 ps on one path, from tile 10's result
into the collector. The stage took 42 minutes, of which the repair with
its incremental routing took about 25 and the supply check 6. Fifteen
endpoints fail, all on the trunk to tiles 0, 4 and 6, the results of tile 0
into the collector, and one tile scan input::

    -49.5      6  g_bank[2].u_bank.response_q[2]_reg/QN      g_tile[0].u_tile/rsp_data[484]
    -33.3     18  g_tile[0].u_tile/res_valid                 u_collector.capture_words_q[1]_reg/D
    -26.0      0  scan_tile_in[56]                           g_tile[7].u_tile/scan_in[0]

With no overflow and the misses under 50 ps on global-route parasitics,
detailed routing was started.

4. Detailed Route and Extraction
================================

The route stage started from ``5_1_grt.odb`` with at most 64 iterations.
Pin access took 1:44, and iteration 0 began after track assignment of
536,264 wires. The tile's detailed route ran beside it with eight threads,
and the top's run held 16 to 22 GB. The stage log ends as follows::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 1106 violations.
        elapsed time = 00:03:15, memory = 15856.39 (MB).
        Completing 20% with 5877 violations.
        elapsed time = 00:06:38, memory = 17052.82 (MB).
        Completing 30% with 6936 violations.
        elapsed time = 00:08:43, memory = 16859.83 (MB).
        Completing 40%
    make: *** [flow/lib/stages.mk:98: build/ledger_bvh/5_route.odb] Error 1

The process was ended by a SIGTERM from outside the run, 55 minutes after
the stage started and at the same moment as the tile's route. The log is
written in blocks, so how far iteration 0 got after 40% is not known. The
last line above is make's. No
routed database, DRC report, antenna report or extraction exists for this
run. The worst paths are therefore those of the global route after repair,
at SS for setup and at FF for hold::

    -49.5      6  g_bank[2].u_bank.response_q[2]_reg/QN      g_tile[0].u_tile/rsp_data[484]
    -33.7      5  g_bank[3].u_bank.response_q[67]_reg/QN     g_tile[0].u_tile/rsp_data[790]
    -33.3     18  g_tile[0].u_tile/res_valid                 u_collector.capture_words_q[1]_reg/D
    hold -10.6    g_tile[10].u_tile                          u_collector.capture_tag_q[7]_reg/D

The same stage was started again outside make, on six threads, with
its output written line by line (scratch folder, ``FLOW_BUILD``). It
repeated the first run exactly up to 30% of iteration 0, and then did not
reach 40% in the following 25 minutes, at 21 GB::

        Completing 30% with 6936 violations.
        elapsed time = 00:07:40, memory = 17153.91 (MB).

It was stopped at that point. The first 30% of the workers took under 8
minutes and the next 10% more than three times as long, so the router is
held up in one region of the die rather than slow everywhere. The first
places to look are the bank channels, where 523 SRAM pins per macro meet
the response registers and their hold buffers, and the repeaters in front
of the tile pins. Where the count stands at the end of iteration 0 decides
whether the M2 and M3 adjustments must rise before the next attempt.

5. Hand-off Views
=================

The view scripts were exercised in a scratch copy of the work tree in
which ``6_final.odb`` pointed at ``5_1_grt.odb``, with a DEF, netlist and
SDC written from it and a SPEF of one net. That run proves the scripts, not
the views, and took one minute::

    views: M6 open from 0.000 to 23.220 um in build/ledger_bvh/views/ledger_bvh.lef
    views: M6 open from 307.260 to 330.480 um in build/ledger_bvh/views/ledger_bvh.lef
    views: no layout at build/ledger_bvh/tile/ledger_tile.gds, ledger_tile stays an empty cell

The abstract (``flow/ledger_bvh/abstract.tcl``) takes out the floorplan's
M6 corridor blockages, stops if any signal wire, via, supply shape or pin
of the top lies on M6 in a corridor, and reads the written OBS back to
prove that no M6 obstruction reaches into either band. The tiles' own M6
obstructions already end at the corridor edge. ``make test-abstract-top``
adds an M6 strap in the south corridor and sees the script stop::

    Error: top_m6_in_corridor.tcl, 18 abstract: 1 nets of the top have M6 in a corridor, first VDD

The GDS holds the top's cells, wires and vias, with ``ledger_tile``,
``fakeram7_256x256`` and ``fakeram7_64x256`` as empty cells placed by
their instances (142 cells). The kit has no layout for either SRAM. The
tile's layout is merged once ``top-tile-views`` copies
``ledger_tile.gds`` from the finished tile. Liberty models at SS, TT and
FF were each written in a session of their own, the TT model with the
tile's typical model (``views_macro_libs``).

6. Not Run or Not Met
=====================

The following were not run or not met.

- Detailed route, ECO, finish (extraction and final timing at SS and FF
  with ``read_spef -corner``) and the hand-off views on a routed database.
  The whole top has to be rerun from its floorplan anyway, because the
  flow library's changes alter the floorplan and place stamps.
- DRC, antennas and the sign-off command. ASAP7's technology LEF has no
  antenna rules, and the tile abstract has no antenna values, so
  ``check_antennas`` could not see a violation at a tile pin even if the
  route had finished.
- Static IR drop. No stage of the flow analyses the power grid, so the
  M8 and M9 resistances (PSM-0021) were not given. Signoff's ir check uses
  the kit's resistances.
- Skew of the registers on port paths, shift mode timing and flat timing.
- Fifteen endpoints miss setup by up to 49.5 ps on global-route
  parasitics (the trunk to tiles 0, 4 and 6, tile 0's results into the
  collector, one tile scan input), and one hold path misses by 10.6 ps.
- The SRAMs are clocked 50 to 70 ps after the mean core register, and
  4,034 hold buffers were needed.

The figures rest on the tile's views after its clock tree and the SRAMs'
typical view, so all of them are estimates.
