.. ----------------------------------------------------------------------------
.. 2026-12-23_top_full_2.rst: second full run of ledger_bvh
.. ----------------------------------------------------------------------------

==================================
ledger_bvh Second Full Run
==================================

.. figure:: 2026-12-23_top_full_2.png

   top_full_2 after detailed route, before fill (M6 and the supply nets shown).

1. Run
======

Run ``top_full_2`` rebuilt the top from synthesis with
``make top-grt FLOW_THREADS=8 TILE_STAGE=6_final`` and then
``make top-views FLOW_THREADS=8 TILE_STAGE=6_final``, on the flow of
commit dd6bf26 and the final views of ``tile_full_3``. It differs from
``top_full_1`` (runs/2026-12-22_top_signoff.rst) in four ways:

- synthesis keeps the RTL's register names (``synth_register_names``)
- a pin band of 2.16 um without rows or straps lies between the core and
  each tile row, and the die is 4.32 um taller
- registers more than 40 um from their leaf buffer get a buffer halfway
  along the leaf wire
- placement repairs setup with a 30 ps margin on its global route

The SRAMs have a typical view only, so every timing figure is an estimate.

.. table:: ledger_bvh by stage (setup at SS, hold at FF)

   =============================  =========  ===========  =========  ========  =========  ========  ========
   Stage                          WNS (ps)   TNS (ps)     Hold (ps)  Cells     Area (um2) SLVT (%)  Minutes
   =============================  =========  ===========  =========  ========  =========  ========  ========
   synth                          n.a.       n.a.         n.a.       27,106    4,264.5    0.0       0.2
   place, on its global route     +32.0      0            -11.2      37,665    5,547.7    0.3       n.a.
   place, after hold repair       +64.8      0            +10.0      38,835    5,633.0    0.3       20
   cts                            +3.2       0            +9.5       41,231    5,868.6    0.4       9
   global route, before repair    -174.1     -9,808.7     -56.4      41,231    5,868.6    0.4       n.a.
   global route, after repair     -21.4      -32.2        +0.7       42,597    6,162.9    0.6       38
   detailed route, estimated      -14.5      -27.2        +0.7       42,597    6,162.9    0.6       65
   extracted (eco, finish)        -57.7      -662.9       -63.7      42,597    6,162.9    0.6       17
   =============================  =========  ===========  =========  ========  =========  ========  ========

2. Clock Tree
=============

The leaf split placed 72 buffers. The balance of the register tree against
the tiles added one delay buffer at its root::

   clock: 72 registers more than 40 um from their leaf buffer, each split by a buffer
   clock: registers 820.7 ps, tile registers 841.4 ps, 0 delay buffers added
   clock: registers 846.2 ps, tile registers 841.4 ps, 1 delay buffers added

``flow/ledger_bvh/clock_report.tcl`` read the tree after repair. The tile
registers are taken at the tile clock pin plus the tile model's own tree
(302.2 ps at SS, 115.0 ps at FF).

.. table:: Clock arrival by sink group after repair (ps)

   ============================  ======  ==============  ==============
   Sinks                         Count   SS late, mean   FF early, mean
   ============================  ======  ==============  ==============
   Core registers                4,436   1,029.8         624.2
   Fabric registers              620     240.6           135.9
   Tile clock pins               12      671.3           448.2
   Tile registers (with model)   12      973.5           563.2
   SRAM clock pins               9       1,064.4         649.0
   ============================  ======  ==============  ==============

The report's late arrivals carry the 5% derate on the top's tree and none
on the model's own 302.2 ps, which accounts for most of the 56 ps between
core and tile registers. The latest core register arrives at 1,238.6 ps.

3. Global Route and Repair
==========================

The global route had no overflow::

   M2 32.76%   M3 16.17%   M4 29.77%   M5 10.52%   M6 15.46%   M7 0.05%   Total 17.06%   overflow 0

Repair inserted 848 buffers on 1,648 nets for slew and capacitance,
resized 893 cells and added 233 hold buffers (1,366 cells in all). After
the incremental route the worst setup paths were the tile results into
the collector and one response bit::

   -21.4     13  g_tile[0].u_tile/res_valid                  u_collector.capture_words_q[11]_reg/D
    -9.9     14  g_tile[5].u_tile/res_valid                  u_collector.capture_valid_q_reg/D
    -0.9      8  g_bank[3].u_bank.response_q[22]_reg/QN      g_tile[6].u_tile/rsp_data[745]

M7 carries 0.05% of its capacity. The global router leaves the long trunk
nets on M2 to M6, which is one reason the trunk needs as many repeaters as
it has.

4. Detailed Route
=================

The route stage ran at eight threads and peaked at 23.0 GB. The violation
count per iteration was::

   19,768  2,809  1,537  104  8  0

Iterations 0 and 1 took 23.3 and 28.6 minutes, the rest 11 minutes
together. In top_full_1 the same stage stalled at 454 violations, all at
the north tile row's edge, so the pin band has removed that cause (finding
R15).

Fill put 4,414,198 physical cells into the spine (fillers, taps and end
caps), and the database grew to 1.1 GB. The ECO stage, whose repair is
off, extracted the routed database and passed it on unchanged. The views
stage wrote the LEF, the GDS (562 MB) and one Liberty model per corner,
each in a session of its own. The whole top flow took 2 hours 46 minutes
from synthesis to the last view.

5. Extracted Timing and Its Cause
=================================

Extraction moved setup from -14.5 to -57.7 ps and hold from +0.7 to
-63.7 ps. The worst setup paths start at the tiles' result outputs, and
the worst hold paths end at the tiles' scan and response inputs::

   -57.7     21  g_tile[5].u_tile/res_valid                  u_collector.select_mask_q[11]_reg/D
   -47.2      8  g_bank[3].u_bank.response_q[132]_reg/QN     g_tile[6].u_tile/rsp_data[855]
   hold -63.7    scan_tile_in[43]                            g_tile[5].u_tile/scan_in[3]

Both come from the clock at the tile pins. The tile tree ends in six
nets, each driven by one buffer and reaching the clock pins of two
neighbouring tiles. These wires are 70 to 170 um long and, once routed,
lie mostly on M2 to M4, although the global router was given M4 to M7 for
clock nets. The net to tiles 4 and 5, for example, has 144 um of M4, 44 um
of M5, 26 um of M3 and 7 um of M2. At FF the last segment into
``g_tile[5].u_tile/clk_core`` has 405.7 ps of slew and 134.8 ps of wire
delay::

   wire45414/Y (BUFx16f_ASAP7_75t_SL)               20.0   314.5
   g_tile[5].u_tile/clk_core (ledger_tile)  405.7  134.8   449.3

The slow edge makes the tile model ask 130.9 ps of hold at its inputs, and
it clocks the tile late, which costs setup on the paths out of the tile.
Even the placement estimate gave these pins 261 to 281 ps of slew at SS
on eight of the twelve tiles, but the flow checks no slew on clock nets
before sign-off, and the global-route repair leaves clock nets alone. For
the next run each tile clock pin gets a buffer of its own, 1 um inside the
core below the pin (``buffer_tile_clocks`` in the top's clock settings).
On this run's tree it brought the estimated slew at the tile pins to
about 22 ps. The global-route guides of these nets, which carry the CLOCK
type, lie on M1 to M5 (19 M2 guides on the net to tiles 0 and 1). The
global router gives its clock layer range (M4 to M7 here) only to clock
nets that reach no sink, and a net that ends on the tile clock pins is a
leaf net that takes the signal range. With a buffer at each tile pin the
long wire becomes a net between two buffers. No ECO was run on this
database.

6. Project Checks
=================

The floorplan check on the placed top passed all ten items, among them::

   PASS pin_side     228 fabric pins on the west edge, 192 tile scan pins beside their tiles
   PASS channels     10 channels in 2 tile rows, 5.292 to 5.292 um, limit 10 um
   PASS scan         12 chains, lengths 310 to 444, 5056 of 5056 scan flops

The scan shift simulation (``make top-scan-shift CHECK_TILE_STAGE=6_final
CHECK_TOP_STAGE=6_final``) passed on the final netlists of both levels::

   PASS top_shift    12 of 12 chains shift as traced, lengths 310 to 444, 4 inverted
   PASS tile_shift   96 of 96 chains shift as traced, lengths 501 to 502, 84 inverted

The same script had passed on the final netlists of top_full_1 before
(7.8 minutes, 4.7 GB).

Flat timing (``make flat-timing ... CHECK_THREADS=1``, both levels' final
netlists and SPEF, 486,234 instances, 23 minutes, 7.0 GB) failed in every
mode and corner on hold, and at SS on setup::

   FLAT-TIMING FAIL func  ff  setup WNS     185.3 ps  TNS         0.0 ps  hold WNS    -96.9 ps  TNS   -6097.4 ps
   FLAT-TIMING FAIL func  ss  setup WNS    -167.3 ps  TNS   -26402.0 ps  hold WNS    -50.6 ps  TNS    -250.5 ps
   FLAT-TIMING FAIL shift ff  setup WNS     470.8 ps  TNS         0.0 ps  hold WNS    -96.9 ps  TNS   -6097.4 ps
   FLAT-TIMING FAIL shift ss  setup WNS     163.7 ps  TNS         0.0 ps  hold WNS    -50.6 ps  TNS    -250.5 ps

In top_full_1 the func SS setup figure was -470.2 ps. The worst setup
endpoint is now ``g_tile[0].u_tile/u_node_loop.response_q[150]_reg/D``
(-167.4 ps) and the worst hold path starts at ``scan_tile_in[43]``, both
at tiles whose clock pin has the slow edge of section 5.

7. Sign-off
===========

``signoff run signoff/ledger_bvh.toml -j 8`` started at 03:20 on the
finished database, with the views of ``tile_full_3`` in
``build/ledger_bvh/tile``. Its checks reported as follows::

   PASS  lock, design, bench, coverage, size, structure, equiv, gatesim, placement, mutants,
         power, crossings, parasitics, corners, grid, exceptions, constrained, sdc, drc, ir, macros
   FAIL  rtl          7 of 9 items passed, 279 s
           fail pending/registers: nothing fails under the pending row ledger_bvh:rtl:registers: remove the row
   OPEN  electrical   7 of 13 items passed, 3910 s
           fail slew/func/SS: 650 pins over; worst place35667/A 0.6873 ns (at most 0.32)
   OPEN  slack        35 of 42 items passed, 3911 s
           fail setup/func/SS: -0.05774 ns (at least 0), g_tile[5].u_tile/res_valid to u_collector.select_mask_q[11]_reg/D; 33 of 25138 endpoints miss
           fail hold/func/FF: -0.083267 ns (at least 0), scan_tile_in[43] to g_tile[5].u_tile/scan_in[3]; 182 of 25119 endpoints miss
   FAIL  clocks       11 of 16 items passed, 4703 s
           fail port_skew/func/SS/clk_core: 0.12182 ns (at most 0.0625), tile_rst_n_q[6]_reg/CLK at 0.8594, mean 0.7376
           fail slew/func/TT: 99.938 ps (at most 60), tile_rst_n_q[6]_reg/CLK; 8 of 5079 pins over
   FAIL  lvs          7 of 9 items passed, 5738 s
           fail pending/gds/cells: nothing fails under the pending row ledger_bvh:lvs:gds/cells: remove the row

rtl and lvs now fail only on their pending rows from top_full_1, under
which nothing fails any more, and those rows are removed. LVS traced the
GDS's metal and vias to the cells' pins, with the tiles and SRAMs taken as
their pins. The DRC deck ran on 565 of the die's 2,822 windows and found
no marker outside the 17 rules that stock blocks break too (283,210
markers there). Static IR drop, with ideal supplies on the 114 M9 pin
shapes of each rail, was 1.88% on VDD and 1.92% on VSS against the top's
2%.

The run ended at 05:26 with routing (6 of 6 items) passing, the levels
check open on the tile's run, and no recorded figures to compare::

   PASS  routing      6 of 6 items passed, 7108 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail ledger_tile: build/signoff/ledger_tile/report.json says OPEN
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ledger_bvh: run once with --record, and commit it
   figures: ... die_area_um2=2.7596e+05 core_area_um2=1.6159e+05 cell_area_um2=5752.8 wire_length_um=2.5836e+06 power_mw=197.67 period_ns=1.25 setup_slack_ns=-0.05774
   SIGNOFF FAIL ledger_bvh (not signed off): 23 passed; failed: rtl, lvs, clocks, record; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The top's figures were not recorded from this run, which fails slack,
electrical and clocks; a pending row says so.

The clock slew at the tile reset registers fell from 160.9 ps (15 pins)
to 99.9 ps (8 pins), and the leaf-split buffer clocks ``tile_rst_n_q[6]``
122 ps after the mean of the port registers, which the clocks check now
fails. The levels check read the tile's run in ``build/signoff/ledger_tile``,
which was that of ``tile_full_3``.

8. Not Run
==========

No ECO was run on the top. ``make signoff`` was not run as one invocation.
The top's next run takes the views of ``tile_full_4``, the buffers at the
tile clock pins, and a remedy for the long trunk nets on M2 to M4.
