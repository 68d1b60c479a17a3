.. ----------------------------------------------------------------------------
.. floorplan_tile.rst: ledger_tile floorplan, constraints and placement
.. ----------------------------------------------------------------------------

==========================
ledger_tile Floorplan
==========================

1. Design
=========

The tile is a hard macro of 2:1 outline, placed twelve times at the top in
two rows of six. In its own R0 view every pin lies on the south edge, which
faces the spine. The north row of the top uses the tile as drawn and the
south row uses it mirrored (MX), so both rows present their pins to the
spine.

The core is divided into three bands of equal height, counted from the
spine outwards. The south band holds the logic that meets the pins: the
response select and response register of each bit, the node tester, the
request and result ports and the dispatch capture. The middle band holds the
separating-axis tester's six multipliers in a fence. The north band is the
corridor under the SoC debug bus, which is kept free of M6. It holds the three
thread contexts in a second fence, because they draw less current than the
multipliers and the band is fed by M5 alone.

The tile routes signals on M2 to M6. M1 carries the cell rails and cell pins
only, and M7 and above belong to the top.

2. Outline
==========

The outline is sized from the synthesis of the tile at three threads, with
Kogge-Stone carry trees for every adder and Booth multipliers. The areas
below are the Liberty areas of the mapped netlist at SS.

.. table:: Synthesized area of ledger_tile

   ===================================  ========  ============
   Part                                 Cells     Area (um2)
   ===================================  ========  ============
   Six multipliers                      9,780     1,259.0
   Rest of the separating-axis tester   15,810    1,956.0
   Three thread contexts                4,503     715.1
   Node loop, response select, ports    2,861     414.5
   Whole tile                           32,954    4,344.6
   ===================================  ========  ============

Without its 1,895 buffers the netlist has 31,059 cells, of which 4,008 are
flip-flops (DFFHQNx1, 1,170.0 um2) and 80 are clock gates. Each flip-flop is
replaced by an SDFHx1 scan flip-flop in the floorplan stage, which adds
0.0729 um2 a flop, so the scan netlist has 4,636.8 um2 of cells.

Placement adds 1,126 port buffers, the buffers of electrical repair, the
scan enable's buffer tree and 1,062 taps and end caps. With the Kogge-Stone
netlist the setup repair before the clock tree changes only a few dozen
cells, so the placed cells take 4,760.9 um2, 2.7% more than the scan
netlist. At 58% they need a core of about 8,200 um2. The core is 129.060 x
63.450 um (2,390 sites by 235 rows, 8,188.9 um2), and a margin of 1.080 um
on every side gives a die of 131.220 x 65.610 um, exactly 2:1.

This outline is 28% wider than the 102.4 um that the plan derived from its
estimate of 27,000 cells, because the tester holds 78% of the tile's cells.
Six tiles and five channels of 10 um need 837.3 um along the spine. The
outline must be derived again whenever the placed area moves by more than a
point of utilization.

3. Pins
=======

All 1,126 signal pins are placed on the south edge in the order of the
data flow, west to east. They are spread evenly over the core width, 0.1146
um apart, and each takes the nearest M5 track with free tracks on both
sides. A pin whose M5 slot is taken goes to the nearest free M3 track. At
this width M5 has room for every pin, so no pin is on M3.

The groups lie along the edge as follows.

.. table:: Pin order along the south edge, west to east

   =====================================  =====  ==========================================
   Group                                  Pins   Note
   =====================================  =====  ==========================================
   scan_in[3:0], scan_out[3:0]            8      chains 0 to 3
   dsp_*, dsp_free                        71     dispatch capture registers
   rsp_data bits 0 to 119                 480    bit i of banks 0 to 3 side by side
   rsp_valid, rsp_thread                  12     early tag, at the middle of the edge
   clk_core, rst_n, scan_en               3      clock root at the middle of the edge
   rsp_data bits 120 to 240               484    bit i of banks 0 to 3 side by side
   req_*, res_*                           60     request and result registers
   scan_in[7:4], scan_out[7:4]            8      chains 4 to 7
   =====================================  =====  ==========================================

Interleaving the four response buses by bit puts the four inputs of each
bit's 4:1 select within 0.5 um of each other, so the select and the response
register of that bit are placed at its pins. The bus width is read from the
netlist, so the order follows the width of ``rsp_data``.

4. Port budgets
===============

The port budgets are derived from the top's fetch round trip (interface
specification, section 12). Each budget below is a delay outside the tile,
counted from the mean clock arrival at the tile's registers, and is given to
the SDC with ``at_mean_arrival``. Inputs from the top's registers have a
minimum delay of 50 ps, and the top's hold repair at the tile pins, which
reads the tile model, must give it. Every other minimum delay is zero.

The tile's free clock branches arrive up to 62 ps after the mean at FF,
although the tree balances them at SS, because the gated branches speed up
more from SS to FF. With no minimum delay at the pins, hold repair put
four to six buffers on each input path, and those took the 350 ps that the
tile keeps for setup at SS (first routed tile, 87 ps short).

The response buses are loaded in the top's bank response registers in cycle
3 and reach the tile's response register in cycle 4. The word crosses the
broadcast trunk and its repeaters to the farthest tile in that cycle, so the
top is given 900 ps (72% of the 1,250 ps period). The tile keeps 350 ps,
of which 40 ps is setup uncertainty, for its port buffer, the 4:1 select and
the setup of the response register. The tag on ``rsp_valid`` and
``rsp_thread`` travels the same trunk and has the same budget.

The tile's outputs are driven straight from registers, so they leave the
tile early. The request leaves the tile register in cycle 0 and must reach
the request slots in the top's centre band in cycle 1, which crosses the
pin-access gap and an SRAM row. The top is given 1,000 ps of the cycle and
the tile keeps 250 ps for clock-to-output, the output buffer and the wire to
the pin. The result and free outputs go to the collector and the
dispatcher and have the same budget.

The dispatch inputs and ``res_ready`` come from the dispatcher and the
collector, which sit in the spine up to the full length of a tile row away.
They are captured in a register at the pins and get the same 900 ps as the
response buses. ``rst_n`` is different: each tile's reset comes from a
register of its own at the top, placed at the tile's ``rst_n`` pin, and the
tile keeps 650 ps for its tree to every control flip-flop and clock-gate
enable, so the top is given 600 ps.

.. table:: Port delays in the functional mode (clk_core, 1,250 ps)

   ===============================================  =========  ==========  ==========
   Ports                                            Direction  Max (ps)    Min (ps)
   ===============================================  =========  ==========  ==========
   rsp_valid, rsp_thread, rsp_data                  in         900         50
   dsp_valid, dsp_last, dsp_thread, dsp_data        in         900         50
   res_ready, scan_in                               in         900         50
   rst_n                                            in         600         0
   req_*, res_valid, res_tag, res_hit, res_tri,     out        1,000       0
   res_words, dsp_free, scan_out
   ===============================================  =========  ==========  ==========

Every input, the clock included, is driven by a BUFx2_ASAP7_75t_R and
every output drives 3.0 fF,
which is one buffer input of the top and about 10 um of wire. In the shift
mode (10,000 ps) every port gets the scan I/O budget of 2,500 ps, with the
same minimum delays. The
constraints hold ``scan_en`` at 0 in the functional mode and at 1 in the
shift mode by case analysis. Clock uncertainty is 40 ps for setup and 8 ps
for hold, and cells and nets are derated by 5% early and late.

5. Fences
=========

Both fences are found by instance name in the placed database, so they
follow the RTL hierarchy that synthesis keeps for these modules.

.. table:: Placement fences

   ========  ====================================  ===========  ===================
   Fence     Instances                             Band         Sizing
   ========  ====================================  ===========  ===================
   tester    u_sat_tester/g_unit*u_multiplier/*    middle       members at 50%
   context   g_thread*u_context/*                  north        members at 50%
   ========  ====================================  ===========  ===================

Each fence spans the height of its band and is centred in it, with a width
that puts its own cells at 50% density. With the scan flip-flops in place
the tester fence is 119.6 x 21.6 um for 1,291.4 um2 of cells, and the
context fence is 80.4 x 20.8 um for 835.0 um2. The rest of the tester and the other
logic can then use the ends of the band. Cells that the placer or the
resizer adds inside a fence are added to that fence's group before
legalization, so the legalizer does not move them.

6. Debug-bus corridor
=====================

An M6 routing blockage covers the north third of the die, from the row
nearest two thirds of the die height to the north edge, over the full width.
No M6 strap, pin or signal wire may lie in it. The check in section 8 holds
the placed database to this.

7. Power grid
=============

The grid is built from the rails up as follows.

.. table:: Tile power grid

   =====  ========  ===========  ==========  ====================================
   Layer  Width     Pitch (um)   Direction   Extent
   =====  ========  ===========  ==========  ====================================
   M1     0.018     0.54         horizontal  cell rails, whole core
   M2     0.018     0.54         horizontal  over the M1 rails, whole core
   M5     0.120     5.4          vertical    whole core
   M5     0.120     5.4          vertical    north band only, between the above
   M6     0.288     5.4          horizontal  south and middle bands only, pins
   =====  ========  ===========  ==========  ====================================

The M5 straps of the north band are at half the stock pitch, because that
band has no M6. The M6 straps are the tile's supply pins, which the top
reaches from M7 outside the corridors. Taps (TAPCELL_ASAP7_75t_L) are placed
every 25 um in each row and at both row ends, within the 30 um tap distance
of ASAP7.

8. Floorplan check
==================

``scripts/check_floorplan.py`` reads the placed database and the flow
settings and fails on any of the rules below. ``make check-floorplan`` runs
it on the current block, and ``make test-check-floorplan`` shows it
rejecting tile settings that route into M7.

.. table:: Rules held by the floorplan check

   ============  ================================================================
   Rule          Tile
   ============  ================================================================
   utilization   placed cells and taps over the core within 58 +- 1%
   pin_side      every pin box touches the spine-facing edge
   corridor      M6 blockage over the corridor, no M6 pin or wire in it
   macros        orientation R0, MX, MY or R180 only (none in the tile)
   layers        signal routing up to M6, no pin above M6
   scan          8 chains of at most 600 flip-flops, every flop in a chain
   ============  ================================================================

9. Clock tree
=============

The tree is built from the placed database with the settings below. The
clock port is at the middle of the south edge, and the tree's wires are
estimated with the M5 resistance (19 ohm/um against the platform's default
of 51).

.. table:: Clock tree settings

   ==========================  ================================================
   Setting                     Value
   ==========================  ================================================
   Root and tree buffers       BUFx12f_ASAP7_75t_L only
   Wire estimate               M5
   Sink clusters               at most 20 sinks within 40 um
   Gated branches              balanced in depth with the free ones
   Hold margin in repair       10 ps, at the FF corner
   ==========================  ================================================

The 80 clock gates form a tree of their own, and the builder balances it
against the free registers with delay buffers of the same size, so gated
and free registers see the same latency of about 325 ps. A clock gate's
clock pin therefore arrives 200 to 245 ps before the registers that launch
its enable. That difference is the setup skew that ``report_clock_skew``
shows, and it is seen only by the enable checks of the gates. The tightest
of them runs from ``rst_n`` and closes by 15.9 ps after the tree, within
the 650 ps that the reset budget leaves. Setup and hold are repaired
after the tree with SS and FF Liberty loaded together, once the constraints
have been read again against the built tree.

10. Routing
===========

Signals are routed on M2 to M6, and M1 carries only cell pins and rails.
Nothing is routed in the M6 corridor, because the corridor's routing
blockage is kept in the database until the abstract is written. The global
router holds back part of each layer's capacity as follows.

.. table:: Global-route capacity held back

   =====  ==========  ===============================================
   Layer  Held back   Reason
   =====  ==========  ===============================================
   M2     35%         pin access to the M1 cell pins
   M3     20%         vertical escapes of the pin-side logic
   M4     10%         only upper horizontal layer over the corridor
   M5     10%         lightly used, carries the clock tree
   M6     10%         lightly used, absent over the corridor
   =====  ==========  ===============================================

A flat 25% on every layer left overflow at the west edge of the context
fence, where the contexts' outputs leave the north band on M2 and M4 only.
The tile goes from the global route straight to detailed routing, because
a repair on global-route parasitics moved enough cells that the second
global route overflowed. After detailed routing the antenna check runs (the ASAP7 technology LEF has
no antenna rules), filler cells (FILLER and FILLERxp5) close every row, and
the stage stops if the router left any DRC marker.

11. Hand-off views
==================

``make tile-views`` writes the views below to ``build/ledger_tile/views/``
from the final database. Each Liberty model is written in a session that
has only its own corner loaded, from the functional SDC without
``set_driving_cell``, because the top drives every tile input through
cells of its own.

The model's setup and hold checks at the inputs depend on the transition
with which the top drives each pin. OpenSTA's ``write_timing_model`` gives
each check as one value at the SDC's input transition, so the model is
written at seven transitions (5, 10, 20, 40, 80, 160 and 320 ps) and the
values are joined into one table per check over the constrained pin's
transition. Every input carries a ``max_transition`` of 320 ps, the last
index of the tables and the standard cells' own limit, so that the top's
repair and sign-off hold each tile input inside the table. At SS the setup
check of ``rsp_data[766]`` rises from -60.3 ps at 5 ps to -15.2 ps at
320 ps, and its hold check falls from 125.3 to 80.3 ps (rising data). A
single value at no transition had let the top pass a response input that
flat timing failed by 191.3 ps (run top_full_3).

.. table:: Hand-off views of ledger_tile

   ===========================  ================================================
   File                         Content
   ===========================  ================================================
   ledger_tile.gds              layout, streamed by KLayout with the platform's
                                layer map, standard cells kept as instances
   ledger_tile.lef              abstract, M6 open over the corridor, VDD and
                                VSS pins on the M6 straps
   ledger_tile.v                final netlist without taps and fillers
   ledger_tile.sdc              functional constraints as read by the flow
   ledger_tile_ss.lib           timing model at SS
   ledger_tile_ff.lib           timing model at FF
   ledger_tile_ss.spef          parasitics for the SS corner
   ledger_tile_ff.spef          parasitics for the FF corner
   ===========================  ================================================

ASAP7 has a single extraction rule set, so the two SPEF files hold the same
extraction. The top reaches the tile's supply pins from M7 over the south
and middle bands.

12. Results
===========

The figures below are at SS for setup and FF for hold, with the
parasitics of each stage (placement estimates, then global-route
estimates). The runs and their history are recorded in the runs folder.

.. table:: ledger_tile by stage

   ===============================  ============  ============  ============
   Figure                           Placement     Clock tree    Global route
   ===============================  ============  ============  ============
   Worst setup slack (ps)           -0.2          -1.5          -28.7
   Total negative slack (ps)        -0.2          -1.9          -858.8
   Worst hold slack (ps)            +4.5          +9.5          -22.0
   Node-test loop slack (ps)        +398.5        +371.4        n/a
   Cells, without taps              33,367        37,102        37,102
   SLVT cells                       1,155 (3.5%)  1,314 (3.5%)  1,314 (3.5%)
   Placed cell area (um2)           4,760.9       5,134.3       5,134.3
   Utilization (%)                  58.14         62.70         62.70
   Global-route overflow            n/a           n/a           0
   ===============================  ============  ============  ============

The placement holds 8 scan chains of 501 flip-flops. The worst paths after
the tree are port paths (``dsp_data`` into its capture registers and the
``res_*`` outputs), which are bound by the port budgets. The node-test loop
closes in one cycle with room to spare.

The routed figures, the DRC count after detailed routing and the timing on
extracted parasitics are not yet recorded here.

