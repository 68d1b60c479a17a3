.. ----------------------------------------------------------------------------
.. 2026-12-24_top_clock_arrival.rst: ledger_bvh clock arrival by parasitics
.. ----------------------------------------------------------------------------

==========================================
ledger_bvh Clock Arrival by Parasitics
==========================================

1. Question
===========

``top_full_5`` (runs/2026-12-24_top_full_5.rst, section 7) ended with its
twelve tile clock pins spread over 167.6 ps at SS on extracted parasitics,
although the tree step had balanced the register tree against the mean tile
pin plus the tile's insertion delay. The question was whether the tree step
could balance the tile pins among themselves on the parasitics it has at
that point, and why the register ``tile_rst_n_q[6]`` is clocked late
(the port-skew miss of the partial sign-off run).

2. Arrival by Parasitics
========================

Three sessions of ``openroad`` read the databases of ``top_full_5`` (flow
8982734) in the build folder and printed the SS and FF arrival at each
tile clock pin, at ``tile_rst_n_q[6]_reg/CLK`` and the mean over the
5,100 register clock pins:

- placement: ``4_cts.odb`` with ``estimate_parasitics -placement`` and the
  tree step's own wire setting (M5's RC for clock nets);
- global route: ``4_cts.odb`` routed again by ``global_route`` with the
  global-route stage's layer adjustments and clock layers (M4 to M7; the
  route took 3 min 31 s at 4 threads), then ``estimate_parasitics
  -global_routing``;
- extracted: ``6_final.odb`` with its SPEF (the tree after the
  global-route repair, detailed route and ECO, which may have resized or
  swapped clock buffers; whether they did was not checked).

The scripts were scratch files in the build folder and are not committed;
the figures below are copied from their logs. SS arrival in ps::

   pin                          placement  global route  extracted   extracted - placement
   mean of 5,100 registers          742.7         763.5      667.0        -75.7
   g_tile[0].u_tile/clk_core        514.5         544.4      433.6        -80.9
   g_tile[1].u_tile/clk_core        513.8         527.9      432.4        -81.4
   g_tile[2].u_tile/clk_core        584.8         629.2      548.1        -36.7
   g_tile[3].u_tile/clk_core        546.4         595.8      491.7        -54.7
   g_tile[4].u_tile/clk_core        531.6         575.3      465.7        -65.9
   g_tile[5].u_tile/clk_core        568.7         604.0      522.3        -46.4
   g_tile[6].u_tile/clk_core        514.8         513.5      443.9        -70.9
   g_tile[7].u_tile/clk_core        514.1         519.3      447.4        -66.7
   g_tile[8].u_tile/clk_core        600.9         640.4      599.9         -1.0
   g_tile[9].u_tile/clk_core        562.4         608.0      541.7        -20.7
   g_tile[10].u_tile/clk_core       547.9         592.9      519.7        -28.2
   g_tile[11].u_tile/clk_core       585.0         620.3      574.9        -10.1
   tile_rst_n_q[6]_reg/CLK          958.9         963.2      935.7        -23.2
   spread of the tile pins           87.1         126.9      167.5

Neither estimate predicts the extracted arrivals: the difference to the
extracted figure runs from -1.0 ps (tile 8) to -81.4 ps (tile 1) over the
tile pins, and the global-route estimate is further from the extracted
figures than the placement estimate for every tile but 6 and 7. A balance
of the tile pins in the tree step, on either estimate, would leave a spread
of up to about 80 ps once extracted. The cause of the per-branch difference
(the extraction rules against the per-layer RC that both estimates read,
and the layers that each branch takes) was not analysed further.

A balance of the tile pins would therefore have to be made on extracted
parasitics; section 4 tries one.

3. tile_rst_n_q[6]
==================

The register stands at (71.4, 72.4) um, in the core's lower left corner
beside tile 6. Its clock path at SS on extracted parasitics ends::

   clkbuf_4_8_0_clk_core_regs/Y    (BUFx12f)         1822.3
   wire48017/Y                     (BUFx16f, SLVT)   1842.9
   wire48023/Y                     (BUFx16f, SLVT)   1860.2
   wire48016/Y                     (BUFx16f, SLVT)   1932.0
   wire48015/Y                     (BUFx16f, SLVT)   1995.9
   clock_leaf_buffer_1847979/Y     (BUFx12f)         2072.2
   tile_rst_n_q[6]_reg/CLK                           2072.2

(times of the second clock edge, 1250 ps on). The register was more than
25 um from its leaf buffer, so the tree step's ``split_long_leaves`` gave
its group a leaf buffer of its own fed from the upper net of that leaf
buffer. That upper net comes from far across the core, and the long-wire
repair put four buffers on the way: the register is 268.7 ps after the
mean register, where the port-skew limit is 62.5 ps.

The tree step was changed in two ways and run alone on ``3_place.odb`` in
a scratch folder (``openroad`` on ``flow/lib/cts.tcl``, 4 threads), then
read with placement parasitics as above:

- each group of far registers hangs on the upper net of the leaf buffer of
  the same tree nearest to its first register: ``tile_rst_n_q[6]`` came to
  897.7 ps against a mean of 761.0 (+136.7, from +216.2), behind one
  long-wire buffer on that upper net (``max_length48017``);
- with the group's leaf buffer beside that nearest leaf buffer instead of at
  the group's centre, the register came to 894.6 ps against 760.3 (+134.3),
  with 125.1 ps of slew at its clock pin at the end of a 133 um leaf wire.

The first form is kept in ``flow/ledger_bvh/clock.tcl`` (the second was
undone), and the tree step now prints each group with the distance from
its first register to the nearest leaf buffer (printed in the second
form's run, whose groups are the same): 31 groups of 109 registers; for 17
of them that leaf buffer is within 10 um, for 6 within 10 to 45 um, and for
8 it is 45 to 203 um away.
The register stays more than 62.5 ps late on placement parasitics, so the
port-skew miss is expected to remain; the change is not yet run through
routing and extraction.

4. Balance on Extracted Parasitics
==================================

A scratch script (not committed) did what the ECO's repair session does up
to its repairs, on ``top_full_5``'s ``5_2_eco_placed.odb`` with the SPEF
of ``5_route`` (``remove_fillers``, ``estimate_parasitics
-global_routing``, ``read_spef`` for each corner, ``global_route
-start_incremental``), and then balanced the clock on those extracted
arrivals:

- before any change, it read each tile pin's SS arrival and the mean SS
  arrival at the clock pins of the top's standard-cell registers on
  ``clk_core`` (735.6 ps; this set leaves out ``clk_fabric``'s registers,
  which the 667.0 of section 2 counts);
- in front of each tile's own clock buffer it grew a chain of BUFx4 until
  the chain's own delay made up the tile's distance to the latest pin
  (tile 8, 600.3 ps): 44 buffers, for example 6 adding 163.3 ps where tile 0
  needed 168.1;
- at the root of the register tree (net ``clk_core_regs``) it grew a chain
  of BUFx24 until its delay made up the distance from the mean register to
  the latest tile pin plus the tile's insertion delay (167.5 ps): 7 buffers
  adding 173.8 ps.

Each chain's delay was read inside the chain, since a net whose pins change
loses its extracted parasitics in such a session, and a new net has none.
``insert_buffer`` could not be used there: it crashed in its placement step
(``Opendp::pointOffMacro``), as no detailed placement had run in the
session, so the buffers were made with odb.

With the SDC read again, the worst setup path at SS was -131.3 ps, from
``g_bank[0].u_bank.response_q[227]_reg`` to ``g_tile[5].u_tile/rsp_data[227]``:
a data path of 918.9 ps across the core through long-wire buffers, which
had met setup while tile 5's registers were clocked about 90 ps after the
mean of the top's registers (522.6 + 302.8 against 735.6 ps at SS). The upstream net of tile 5's chain had lost its parasitics, so
the figure is somewhat pessimistic, but the bank response paths to distant
tiles need their tiles clocked late, while the short ones from the same
registers to nearby tiles miss hold. The balance was therefore not put into
the flow; hold is left to the ECO's buffers (every hold-missing endpoint has
more than 400 ps of setup slack, runs/2026-12-24_top_full_5.rst, section 4).

5. Hold in the ECO's Repair Session
===================================

``top_full_5``'s ECO repair session (``flow/lib/eco_route.tcl``) ended
with hold at -20.1 ps at FF, although its hold repair had printed +10.0
(runs/2026-12-24_top_full_5.rst, section 5). The session was run again in
the scratch folder on the same ``5_2_eco_placed.odb`` and SPEF, 4 threads,
with the worst slacks printed between its steps (the copy stopped after
the incremental global route and wrote nothing back)::

   before the slew repair (repair_design)   hold +10.0   setup +25.1   slew pins 95
   after the slew repair                    hold -20.1   setup +23.5   slew pins 4
   after legalization                       hold -20.1   setup +23.5

The slew repair, which buffers long nets and so speeds them up, took hold
from +10.0 to -20.1 ps; legalization changed nothing. A second copy that
repairs hold again right after the slew repair found 1 endpoint, inserted
3 hold buffers and came back to +10.0 ps, with setup at +23.5 ps and 4 slew
pins as before. So at most one endpoint of the 17 that miss hold once
routed and extracted comes from the slew repair; the others met the 10 ps
margin on the session's estimates and missed by up to 30.9 ps on the
extracted parasitics. A larger margin for every endpoint put 3,795
endpoints of ``top_full_4`` under repair and overflowed the incremental
global route (``flow/ledger_bvh/setup.tcl``).

The second hold repair is not yet put into ``flow/lib/eco_route.tcl``: the
tile's ECO runs the same script, so any edit there runs the tile's ECO and
its later stages again. It is to go in together with a hold round on the
routed and extracted top for the endpoints that remain, which the
sign-off's last misses call for.

6. Not Run
==========

- No stage of the top was run again with the change of section 3; the
  figures there are placement estimates from the tree step alone.
- The extracted effect of the balance of section 4 and of the second hold
  repair of section 5 is not known: neither was routed.
