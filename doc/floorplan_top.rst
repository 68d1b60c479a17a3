.. ----------------------------------------------------------------------------
.. floorplan_top.rst: ledger_bvh floorplan, constraints and placement
.. ----------------------------------------------------------------------------

==========================
ledger_bvh Floorplan
==========================

1. Design
=========

The top level is a spine between two rows of six tiles. The north row holds
tiles 0 to 5 as drawn (R0), and the south row holds tiles 6 to 11 mirrored
(MX), so that every tile pin faces the spine. The spine holds one row of
SRAMs and two logic bands, one between each tile row and the SRAM row.

The eight bank SRAMs stand upright in the middle of the SRAM row. Each bank's
two halves face each other across a channel that holds that bank's logic.
The first half is mirrored (MY, pins east) and the second is upright (R0,
pins west). The query SRAM and the fabric logic (ingress and egress FIFOs,
parser, dispatcher, collector) sit at the west end of the SRAM row, next to
the fabric ports on the west edge. The bands carry the broadcast trunk, the
request slots, the bank arbitration and the repeaters in front of the tile
pins.

This arrangement replaces the two SRAM rows of the architecture plan,
section 7. Those rows turned the 256x256 macros by 90 degrees, and the ASAP7
macros allow only R0, MX, MY and R180. Upright, a macro is 84.0 um tall, so
two rows of them would add 100 um to the die height. A single row with the
pins of each pair facing into a shared channel keeps every SRAM pin next to
its bank logic.

The top routes signals on M2 to M7. M8 and M9 carry only the power mesh.

2. Outline
==========

All positions are derived from the masters found in the netlist, so the
outline follows the tile view whenever the tile changes. The tile view used
here is the tile after its clock tree, 131.220 x 65.610 um (ledger_tile
Floorplan, section 2). The SRAM outlines are those of the kit.

x positions lie on a 1.728 um grid, a common multiple of the site width
(0.054 um) and the M3, M5 and M7 pitches, so that both tile rows keep their
pins on the top's tracks. SRAM y positions lie on a 2.16 um grid, a common
multiple of the row height and the M4 pitch of the SRAM pins.

The die is built up from south to north as follows.

.. table:: Vertical stack of the die

   =================  ===========  ===========  ==========================================
   Band               From (um)    Height (um)  Content
   =================  ===========  ===========  ==========================================
   South tile row     1.350        65.610       tiles 6 to 11, MX, outside the core
   South pin band     66.960       2.160        no rows or straps, access to the tile pins
   South band         69.120       56.160       trunk, slots, arbitration, repeaters
   SRAM row           125.280      84.000       query SRAM, fabric logic, eight bank SRAMs
   North band         209.280      56.400       trunk, slots, arbitration, repeaters
   North pin band     265.680      2.160        no rows or straps, access to the tile pins
   North tile row     267.840      65.610       tiles 0 to 5, R0, outside the core
   Die                0            334.800
   =================  ===========  ===========  ==========================================

The core is the spine alone (69.120 to 265.680 um), inset 1.08 um from the
west and east edges so that no grid shape other than the M9 supply pins
touches the die edge. The tile rows lie between core and die, so no row,
rail or lower-layer strap of the top reaches into them. The core height is rounded up to whole rows, which gives the north band
0.24 um more than the south band.

A pin band of 2.16 um (floorplan_pin_band_um) separates the core from each
tile row. In run top_full_1 the core ended at the tile edge, and the spine's
last M6 strap and the ends of its M5 straps lay within 0.13 um of the tile
pins. Detailed routing then stopped at 454 violations, every one at the
north row's edge, on the pins in line with an M5 strap. In the band the
router can jog on M4 and M6 to reach those pins.

The width is set by the tile rows. The tile pitch is the tile width plus a
gap of at least 5 um, rounded up to the grid, which gives 136.512 um and a
gap of 5.292 um between tiles, within the specification's 10 um. A gap of
5.184 um is left at the west end.

.. table:: Horizontal layout of the SRAM row, west to east

   ======================  ===========  ===========  ==========================================
   Part                    From (um)    Width (um)   Note
   ======================  ===========  ===========  ==========================================
   Fabric logic            0            205.632      ingress, parser, dispatcher, collector, egress
   Query SRAM              205.632      33.250       fakeram7_64x256, R0, pins west
   Bank 0                  240.192      86.818       halves MY and R0, channel 20.318 um
   Bank 1                  328.320      86.818       as bank 0
   Bank 2                  416.448      86.818       as bank 0
   Bank 3                  504.576      86.818       as bank 0
   East end                592.704      231.552      standard cells
   Die                     0            824.256
   ======================  ===========  ===========  ==========================================

The banks are centred on the die, which puts the farthest tile pin of every
bank at about the same distance (section 5). Adjacent banks stand back to
back with a sliver of about 1.3 um between them, left by the grid. The
tap-cell halo of 2 um removes the rows in it.

The die is 824.256 x 334.800 um (0.276 mm2). The plan estimated 665 x 240 um
from a tile of 102.4 x 51.2 um. The difference is the larger tile (28% wider
and 28% taller), the taller bands derived in section 4 and the two pin
bands.

3. Bank Channel
===============

A 256x256 macro has 523 signal pins on its pin edge, 0.144 um apart on M4
over the full 84 um. In the channel the bank keeps its response register
with the half select, the tag registers, the low-half write register and the
hold buffers in front of the macro inputs. These come to about 300 um2 of
cells, or 18% of a 20 um channel, so the channel width is set by routing
rather than by cells.

Every wire between the channel and the rest of the die leaves vertically,
because both macros block M1 to M4 on either side. About 680 wires cross the
channel ends, which are listed below for the current RTL (241-bit response
buses, three threads).

.. table:: Vertical wires at the ends of one bank channel

   ==========================================  =======
   Signals                                     Wires
   ==========================================  =======
   Response bus to the north band              255
   Response bus to the south band              255
   Write data (128 from the parser, shared)    128
   Write address, valid and high half          13
   Granted row, thread, tiles and valid        24
   Clock and reset                             2
   Total                                       677
   ==========================================  =======

A channel of 20 um has 555 M3, 416 M5 and 312 M7 tracks, of which the power
straps take about 10%, leaving about 1,150. The load is then 59%. A narrower
channel would push the response bus onto M6 over the macros before it could
turn towards the bands.

4. Trunk and Band Height
========================

Each response bus is registered in its bank channel and broadcast to all
twelve tiles. A net with six sinks along each tile row and its source in the
middle is shortest as one trunk along each row's pins, joined through the
channel, so each band is expected to carry its own copy of all four buses.
The other groups come from or go to the fabric logic at the west end and the
arbitration near the banks.

The widest cut lies within the bank span, where every response bus crosses
and the traffic of nearly every tile heads the same way. The wires crossing
it in each band are counted below.

.. table:: Wires crossing the widest cut, per band

   ============================================================  =======
   Signals                                                       Wires
   ============================================================  =======
   Response buses, 4 x (241 data, 2 thread, 6 tile valids)       996
   Dispatch lane of the row (64 data, last, 2 thread, 6 valids)  73
   Free flags, 6 tiles x 3 threads                               18
   Results and ready, 6 tiles x 46                               276
   Requests, 6 tiles x 14                                        84
   Tile reset and scan enable                                    2
   Total per band                                                1,449
   ============================================================  =======

The memory-write path (128 data, 11 address, valid and high half, 141 wires)
crosses the cut once, so 3,039 wires cross it in total. The scan lines of the
tiles do not cross it, because they leave through the die edge beside each
tile (section 6).

The capacity at a cut through a bank macro is given below. The M6 straps of
the grid take 3.3% of M6. M5 and M7 run north to south and do not count.

.. table:: Tracks across the widest cut with 56.16 um bands

   ======================  ===========  =======
   Region                  Layer        Tracks
   ======================  ===========  =======
   North band              M4           1,170
   North band              M6           848
   SRAM row, over macros   M6           1,269
   South band              M4           1,170
   South band              M6           848
   Total                                5,305
   ======================  ===========  =======

The band height was chosen to hold the cut near 60%, which leaves room for
the repeaters' pin access, the local nets of the slots and arbitration, and
the drops to the tiles. It was derived when the response buses carried 256
data bits and the tiles four threads, which gave 3,171 wires. That needs
5,285 tracks, or 2,008 in each band after the 1,269 over the macros, which
is 55.9 um at 35.9 tracks per um of band. On the 2.16 um grid the band is
56.16 um. With the current 3,039 wires the load is 57%, and a band of
54.00 um would hold it at 60%. If the router runs each response bit as one
trunk over the SRAM row instead, the load falls to 38%. Global routing of the
placed top measures the real usage (design review finding R11).

Each tile takes about 1,180 drops from its band. Over the 137 um of a tile
edge the band has 3,810 M3, 2,857 M5 and 2,143 M7 tracks, so the drops use
less than 15% of them. The band also gives the tile's M3 and M5 pins the
standard-cell access that the plan's pin-access gap provided (finding R15).

5. Fetch Round Trip
===================

Each step of the fetch round trip takes one cycle of 1,250 ps (LEDGER-BVH
Interface, section 12). The worst wire of each step is estimated below from
the positions in sections 2 and 3. The delay estimate is 0.65 ps per um,
the delay of an LVT BUFx6f every 100 um of M4 at SS. The top's part of each
tile-facing step is the tile's port budget (ledger_tile Floorplan, section 4).

.. table:: Worst wire of each step of the fetch round trip

   =====  =====================================  ============  ============  ===========
   Cycle  Path                                   Length (um)   Wire (ps)     Budget (ps)
   =====  =====================================  ============  ============  ===========
   1      tile request pin to request slot       515           335           1,000
   2      nomination to SRAM pins                190           125           1,150
   3      SRAM read to bank response register    20            15            1,150
   4      bank response register to tile pin     662           430           900
   =====  =====================================  ============  ============  ===========

The request slot, nomination and arbitration logic of all twelve tiles forms
one cluster, because each bank's grant feeds back into every tile's next
nomination within one cycle. Its best place is above and below the middle of
the bank span, and the lengths in cycles 1 and 2 assume it there. Cycle 3
stays inside a bank channel. In cycle 4 the SRAM read takes 240 ps of the
1,150 ps with the 10% derate on the SRAM, and the half select and register
setup about 60 ps. The response bus of bank 3 to the west end of tile 0 is the
longest wire of the design, and its estimate leaves about 400 ps of the
tile's budget after clock-to-output. The placed timing in section 12
replaces these estimates.

6. Pins
=======

The fabric, clock, reset and test ports are on the west edge, level with the
fabric logic, on M4. The tile scan ports leave through the outer die edge in
the gap east of each tile, on M5. Their assignment is listed below.

.. table:: Pin placement

   ===================================================  ===========  ========  ===========================
   Ports                                                Edge         Layer     Span
   ===================================================  ===========  ========  ===========================
   s_axis_tdata, s_axis_tvalid, s_axis_tlast,           west         M4        6 um above the SRAM-row
   s_axis_tready                                                               middle to its top
   clk_core, clk_fabric, rst_core_n, rst_fabric_n,      west         M4        12 um about the SRAM-row
   test_mode, scan_en, scan_in, scan_out                                       middle
   m_axis_tdata, m_axis_tvalid, m_axis_tlast,           west         M4        SRAM-row bottom to 6 um
   m_axis_tready                                                               below its middle
   scan_tile_in and scan_tile_out of tiles 0 to 5       north        M5        gap east of the tile
   scan_tile_in and scan_tile_out of tiles 6 to 11      south        M5        gap east of the tile
   ===================================================  ===========  ========  ===========================

7. Corridors and Blockages
==========================

The SoC debug bus crosses both tile rows on M6 in the tiles' outer third. The
corridor height is read from the tile view as the part of the tile above its
highest M6 shape, which is 21.870 um. An M6 routing blockage covers that band
over the full die width in both tile rows, the gaps between tiles included.
The top grid has no M6 outside the core, and the tile's abstract leaves M6
open there. The abstract of the tile replaces the tool's obstructions with
whole-tile obstructions on M1 to M4, on M5 from 0.1 um beyond the pins, and
on M6 up to the corridor, because a tile abstract taken before routing shows
almost no metal.

8. Power Grid
=============

The grid has three parts: the spine, a grid over each SRAM and a grid over
each tile. They are listed below.

.. table:: Top power grid

   ======  ===============  ===========  ==========  ============================================
   Layer   Width (um)       Pitch (um)   Direction   Extent
   ======  ===============  ===========  ==========  ============================================
   M1, M2  0.018            0.54         horizontal  cell rails of the spine
   M5      0.120            4.32         vertical    spine, and over every SRAM to its M4 rails
   M6      0.288            21.6         horizontal  spine only, joins M5 to M7
   M7      0.544            10.8         vertical    spine, and over every tile to its M6 straps
   M8      1.600            21.6         horizontal  spine
   M8      1.600            10.8         horizontal  over every tile
   M9      1.600            21.6         vertical    whole die height, the top's supply pins
   ======  ===============  ===========  ==========  ============================================

pdngen builds no via stack from M5 straight to M7, so the sparse M6 straps
carry that connection. The V6 arrays are drawn at a cut pitch of 0.08 um and
the V8 arrays at 0.114 um, because the tool's default spacing breaks the rule
deck. The tile's M6 straps lie only in its inner two thirds, so no via lands
in a corridor. Taps (TAPCELL_ASAP7_75t_L) are placed every 25 um in each row,
with a 2 um halo around every macro.

The static drop at the top is limited to the specification's 2%. The top's
own cells draw little, and the SRAMs count 6 mW each (2 mW for the query
SRAM), so most of the current in the mesh is the tiles' own.

9. Constraints
==============

The constraints are written for each mode (``constraints/ledger_bvh_func.sdc``
and ``constraints/ledger_bvh_shift.sdc``) in ps and fF. The clocks are listed
below.

.. table:: Clocks

   ==============  ===========  ============  =============  ===========
   Clock           func (ps)    shift (ps)    Setup unc.     Hold unc.
   ==============  ===========  ============  =============  ===========
   clk_core        1,250        10,000        40             8
   clk_fabric      2,500        10,000        75             8
   ==============  ===========  ============  =============  ===========

Port delays count from the mean clock arrival (``at_mean_arrival``). Every
input is driven by a BUFx2_ASAP7_75t_R and every output drives 5 fF. The
budgets are listed below.

.. table:: Port delays

   ==================================================  ==========  ===========  =========  =========
   Ports                                               Clock       Mode         Max (ps)   Min (ps)
   ==================================================  ==========  ===========  =========  =========
   s_axis_tdata, s_axis_tvalid, s_axis_tlast,          clk_fabric  both         1,000      0
   m_axis_tready (inputs)
   s_axis_tready, m_axis_tdata, m_axis_tvalid,         clk_fabric  both         1,250      0
   m_axis_tlast (outputs)
   scan_in[9:0], scan_out[9:0], scan_tile_in,          clk_core    func         500        0
   scan_tile_out
   scan_in[11:10], scan_out[11:10]                     clk_fabric  func         500        0
   scan_en, scan_in[9:0], scan_out[9:0],               clk_core    shift        2,500      0
   scan_tile_in, scan_tile_out
   scan_in[11:10], scan_out[11:10]                     clk_fabric  shift        2,500      0
   ==================================================  ==========  ===========  =========  =========

``scan_en`` and ``test_mode`` are held at 0 in func and at 1 in shift by case
analysis. Cells and nets are derated by 5% early and late, and the SRAMs by
10%, because their timing views are typical only. The clocks are never
grouped. Every path between them is bounded to 1,250 ps with
``set_max_delay -ignore_clock_latency``, and its hold check is removed. The
reset ports are asynchronous and are bounded the same way, to 1,250 ps for
``rst_core_n`` and 2,500 ps for ``rst_fabric_n``. Each also has an input
delay of 0 on its own clock, which only gives the port a reference clock for
the flow's constraint check, since the maximum delay replaces the setup
requirement. Scan chains 10 and 11 hold the fabric flip-flops (section 10),
so their ports are constrained on clk_fabric.

10. Scan
========

The top's own flip-flops form 12 chains between scan_in and scan_out, and
every chain stays within one clock. The chains are shared between the
clocks in proportion to their flip-flops, after each clock has been given
enough chains for the limit of 600. The first stages of the synchronizers
(instances matching ``*_sync.meta_q*``) and the reset synchronizers are
not scan flip-flops and are never part of a chain. The chains of the
current netlist are listed below.

.. table:: Scan chains of the top

   ===========  ===========  =============  ==================
   Clock        Chains       Flip-flops     Flops per chain
   ===========  ===========  =============  ==================
   clk_core     0 to 9       4,425          442 or 443
   clk_fabric   10 and 11    620            310
   ===========  ===========  =============  ==================

The scan ports are on the west edge, so each chain takes a horizontal strip
of the spine. It runs east through the southern half of the strip and
returns west through the northern half, which keeps both of its ends near
the ports. The RTL drives scan_out with a constant, and the tie cell of
each output is removed when the last flip-flop of its chain takes the port.

The 96 tile chains pass from scan_tile_in[8k+j] to scan_in[j] of tile k
and from its scan_out[j] to scan_tile_out[8k+j], with only port buffers
on the way. Their ports leave through the outer die edge beside each tile
(section 6), so they never cross the trunk.

``scripts/check_floorplan.py`` follows every chain through the buffers of
the placed database. At the top it also holds the fabric ports to the west
edge, each tile's scan ports to the gap east of that tile, supply pins to
M9 and signal pins to M7, and requires an M6 blockage over the full die
width across the corridor of each tile row. ``make test-check-floorplan-top``
moves s_axis_tvalid to the east edge of the placed database
(``tests/cases/check_floorplan/top_fabric_east.tcl``) and must see the check
fail on the pin side.

11. Clock Tree
==============

The tree builder is given the registers and the twelve tile clock pins. It
puts the tiles on a tree of their own and balances the register tree
against the tile clock pins, but not against the insertion delay inside the
tile (the clock tree path of the tile's timing model, 219 ps at SS). Delay
buffers (BUFx24) are therefore added at the root of the register tree until
the mean arrival at the top's core registers is no more than 12 ps short of
the mean arrival at the tile pins plus that insertion delay. The registers
inside a tile are then clocked with the top's own.

The nine SRAM clock pins are taken off the clock before the tree is built,
because the builder would put them on the tiles' tree, where they are
clocked well apart from the registers that drive their inputs. After the
tree is built each SRAM gets a leaf buffer of its own, of the same type as
the leaf buffer of the nearest core register, placed 2 um outside the macro
edge next to the clock pin and fed from the net that feeds that leaf buffer.
The SRAM is then clocked at the leaf level of the register tree, and its
inputs need only the macro's hold time of about 50 ps in buffers. An SRAM
pin hung directly on a register leaf net loaded that net through a long
wire to 360 ps of slew and clocked the SRAM 160 ps after its input
registers. The tree is estimated with the RC of M5, and the global router
keeps clock nets between buffers on M4 to M7. A leaf net, which reaches a
register or macro clock pin, takes the signal range of M2 to M7.

A register placed apart from its cluster hangs at the end of a long leaf
wire. The tile reset registers, which stand beside their tiles, were up to
110 um from their leaf buffer in run top_full_1 and reached 160.9 ps of
clock slew at TT against the limit of 60 ps. In top_full_2 every register
more than 40 um from its leaf buffer got a BUFx4 halfway along the wire.
That brought the worst clock-pin slew to 99.9 ps at TT, but the extra stage
clocked ``tile_rst_n_q[6]``, a register on a port path, 121.8 ps after the
mean of the port registers (at most 62.5 ps).

Since top_full_3 such registers keep the tree's number of stages: they are
taken off their leaf net and fed from the net above their leaf buffer,
through a leaf buffer of the same cell beside them. Hung one by one, the
100 far registers of top_full_3's tree loaded one upper net with 43 pins and
99 fF and clocked the bank response registers about 100 ps late at global
route, so they are grouped. Registers on the same upper net within 20 um of
a group's first register share one leaf buffer at the group's centre: 19
groups on that tree. A register behind a clock gate keeps its gate and is
split halfway as before (none on that tree). The tile reset registers still
come out late: on placement parasitics ``tile_rst_n_q[5]`` is clocked
120 ps after the mean core register, behind two buffers that the tree's
wire repair put on the long upper net.

In top_full_5 the upper net of ``tile_rst_n_q[6]``'s own leaf buffer came
from far across the core, took four long-wire buffers and clocked the
register 268.7 ps after the mean register once extracted. A group now hangs
on the upper net of the leaf buffer of the same tree that is nearest to its
first register; on placement parasitics that brought the register from
216.2 to 136.7 ps after the mean register (runs/2026-12-24_top_clock_arrival.rst,
section 3), which is still more than the port-skew limit of 62.5 ps.

Since top_full_6 a register with no other register of its clock net within
60 um is moved, before the tree is built, to beside the nearest register of
that net that has such a neighbour, if that one is at most 100 um away; the
legalizer after the tree gives it a free site. In top_full_6 this moved
``tile_rst_n_q[3]`` by 85.4 um and ``tile_rst_n_q[6]`` by 90.9 um, and
``tile_rst_n_q[6]`` then stood 103.9 ps after the mean of all registers and
29.4 ps after the mean of the ``clk_core`` registers on placement parasitics
(runs/2026-12-24_top_full_6.rst, section 3). A move of every lone register,
tried first, took ``tile_rst_n_q[5]`` 283.9 um away, and the reset input of
tile 5 missed setup by 58.8 ps before the repair.

The tile tree ends in one buffer for each pair of neighbouring tiles, 70 to
170 um from their clock pins. In run top_full_2 the routed wire into
``g_tile[5].u_tile/clk_core`` had 405.7 ps of slew at FF, and the tile
model then asked 130.9 ps of hold at the tile inputs. Each tile clock pin
therefore gets a BUFx12f of its own, 1 um inside the core below the pin. On
the clock tree of top_full_2 this brought the estimated slew at the tile
pins at SS from up to 281.3 ps to about 22 ps, and in top_full_3 the
estimated slew at the twelve tile pins was 18.8 to 21.9 ps at SS.

The nets into those buffers were still long. In top_full_5 the wires into
the clock buffers of tiles 8 and 11 were about 250 um long (50 fF): once
extracted they had 211 and 191 ps of slew and 70 and 64 ps of wire delay at
FF, and the worst hold miss of the sign-off run (an input of tile 8) and the
worst scan input miss (tile 11) were behind them. Wire delay does not
shrink from SS to FF as a cell's does, so such a branch clocks its tile late
at FF against registers balanced at SS. Since top_full_6 the long-wire
repair of the clock nets cuts them at 100 um (the resizer's own length was
151 um): it inserted 42 buffers in 19 nets, and the slew at the inputs of
the twelve tile clock buffers was 38.7 to 60.8 ps at SS on placement
parasitics.

The tile pins are not balanced among themselves. In top_full_5 neither the
placement estimate nor a global-route estimate predicted the extracted
arrival at the tile pins (the placement estimate was 1.0 to 81.4 ps late, by
a different amount for each branch), and the pins were spread over 167.5 ps
at SS once extracted. A balance on extracted parasitics, run on
top_full_5's routed database in a scratch session, brought every tile pin
to the latest and the register tree up to that pin plus the tile's
insertion delay; setup at SS then fell to -131.3 ps on the bank response
paths into tile 5, which had relied on their tile being clocked late
(runs/2026-12-24_top_clock_arrival.rst, section 4). Those long paths and
the short ones that miss hold come from the same registers, so the spread
stays, and the hold misses are left to the ECO's hold buffers, for which
the endpoints have more than 400 ps of setup slack.

12. Placement and Clock Tree Results
====================================

The flow runs through make, with the tile views written ahead of the
floorplan::

    make top-tile-views top-synth top-floorplan top-place top-cts

The place stage ends with global routing and repair on the routed
parasitics (``flow/ledger_bvh/global_route_repair.tcl``), because the trunk
is buffered against estimated wires during placement and the routed wires
are longer. Hold is repaired there at FF on placement parasitics. The
figures below come from the run records ``top_make_place`` and
``2026-12-22_top_route``. The tile is represented by its views after its
clock tree and the SRAMs by their typical view, so every figure is an
estimate.

.. table:: Placed top

   ==============================================  ==================
   Figure                                          Value
   ==============================================  ==================
   Logic cells after placement and slew repair     38,518
   Logic cells after setup repair on routed wires  39,252
   Hold buffers at FF                              1,742
   Logic cells after placement                     40,994
   WNS / TNS at SS after placement                 +0.1 / 0 ps
   WNS / TNS at SS after global routing            -209.8 / -4,050.9 ps
   WNS / TNS at SS after repair on those wires     +2.2 / 0 ps
   Worst hold at FF after hold repair              +9.6 ps
   Global-route overflow                           0
   ==============================================  ==================

Global routing in the place stage used 27% of M2, 12% of M3 and 22% of M4,
with no overflow.

The cts stage builds the tree of section 11 and repairs setup at SS and
hold at FF with a margin of 10 ps, on placement parasitics. Its figures are
listed below.

.. table:: Clock tree of the top

   ==============================================  ==========================
   Figure                                          Value
   ==============================================  ==========================
   Register tree, clk_core                         4,446 sinks
   Tile tree, clk_core                             12 sinks
   Register tree, clk_fabric                       633 sinks
   Delay buffers added at the register root        1
   Mean late arrival, core registers               730.7 ps
   Mean late arrival, tile pins plus insertion     740.3 ps
   WNS / TNS / hold before repair                  -41.9 / -177.3 / -99.6 ps
   WNS / TNS / hold after repair                   +4.1 / 0 / +9.8 ps
   Hold buffers                                    4,034
   Logic cells after repair                        45,504
   ==============================================  ==========================

After repair the worst setup path runs from the ingress FIFO's core-side
reset flag to the reset input of tile 11 (+4.1 ps), followed by the
dispatcher's product (+10.3 ps) and the response trunk from bank 1 to
tile 0 (+13.3 ps).

13. Routing
===========

The top routes signals on M2 to M7 and clock nets on M4 to M7. The global
router holds back capacity for pin access, as listed below, and keeps out
of the M6 corridor blockages of section 7.

.. table:: Global-route settings and first usage

   ======  ==========  ==========
   Layer   Held back   Used
   ======  ==========  ==========
   M2      30%         34.1%
   M3      15%         17.4%
   M4      10%         28.8%
   M5      10%         9.2%
   M6      10%         16.8%
   M7      10%         0.1%
   ======  ==========  ==========

The first global route of the tree had no overflow. The trunk stays on M4
and M6, as section 4 assumed, and M7 carries almost nothing. The routed
wires cost about 270 ps against placement parasitics on the response trunk
to the far tiles and on the results of the west tiles into the collector.
Repair on global-route parasitics, with incremental routing of the changed
nets, brought WNS to -49.5 ps and TNS to -356.0 ps, with one hold path at
-10.6 ps (run record ``2026-12-22_top_route``).

The first detailed route was stopped from outside in its first iteration.
Run top_full_2 routed to 0 violations in 65 minutes, and its extracted
parasitics then showed 650 pins over the slew limit of 320 ps at SS, which
global route had passed. Two kinds of net were behind them:

- bank response nets of about 250 um, which the router left on M2 to M4 (up
  to 687 ps);
- nets along the tile rows with up to 280 um of M6 beside other long wires,
  whose extracted slew was 38 to 47% above the global-route estimate of the
  same pins, since the estimate leaves out the coupling to the neighbours.

Since top_full_3 the global-route stage therefore first buffers every wire
over 200 um and repairs slew to 30% below the limit on placement
parasitics, routes again from scratch, and only then repairs on global-route
parasitics with incremental routing, with a 15% slew margin; repair_design
runs once more after timing repair, which removes buffers. A 30% margin on
global-route parasitics ran 55 minutes without an end, since the resizer
reroutes the changed nets after every net it repairs, and a 150 um wire
limit added 7,635 buffers and lengthened the trunk paths (RSZ-0065 warns
from 151 um). What extraction still finds goes to the ECO stage (section
13a).

13a. ECO on the Routed Top
==========================

The ECO stage runs on both levels after detailed route. Its sessions are
run by ``flow/lib/eco_stage.sh``:

- ``eco.tcl`` extracts the routed database and decides whether to repair.
- ``eco_route.tcl`` swaps Vt to take setup to a 25 ps margin, moves the
  drivers of nets slower than 300 ps to SLVT, repairs the remaining setup,
  hold (to 6 ps, with a 10 ps margin) and slew with new cells, legalizes
  only new and changed cells, and routes the changed nets globally. It is
  run again while it stops on a new net without a global-route tree. At the
  top, the repairs see 56 ps of setup and 22 ps of hold uncertainty at the
  tile clock pins and 40 and 13 ps at the SRAM clock pins (the SDC gives
  40 and 8 ps): flat timing reads the paths into a tile harder than the
  tile's model does, and new nets read slower once extracted than on their
  estimate. A last pass of Vt swaps after the slew and hold repairs takes
  setup back to the margin under that uncertainty. The timer reads a pin's
  setup uncertainty as zero once the pin has a hold uncertainty of its own,
  so the stage refuses a hold value at a pin without a setup value there.
- ``eco_drt.tcl`` routes the changed nets in a session without the timing
  graph and the resizer, with glibc held to four heap arenas
  (``ECO_MALLOC_ARENAS``): one pass over the whole block, then marker
  passes, the last of them with the nets near the markers. A pass that
  stops on a pin without access point (DRT-1231) lists its net, and the
  repair and route run again, at most three times, with that net routed
  from scratch.
- ``eco_fix.tcl``, when markers are left, is a second router session. Each
  signal net at a marker gets its wiring of the routed database back when
  its pins and cells are unchanged and is routed again from its guides
  otherwise; supply nets keep their wiring.
- ``eco_recheck.tcl``, when markers are still left, runs the router's rule
  check over the whole block. The database is the stage result when no
  marker of that check lies within 1 um of a marker of the session. This
  accepts Recheck markers, the router's note that its connectivity check
  trimmed a redundant piece of a net (seen on scan-enable nets at SDFHx1
  SE pins) without checking the rules again. Markers of the rule check
  elsewhere are listed, not judged; the sign-off routing check judges the
  layout.
- ``eco_reroute.tcl``, when the rule check finds markers near the
  session's, destroys the wiring of every signal net and routes the whole
  block again from its guides with the route stage's detailed route. Its
  database is the stage result only with no marker. Marker passes do not
  clear an M3 end placed 14 nm from the M3 pad of a VSS via stack on a net
  whose pins the repair changed, while the route stage's whole-block route
  of the same placement ends clean.

The top asks for two rounds (``eco_rounds``), the tile for one. A second
round repairs and routes the first round's result again when its
extraction leaves setup or hold slack under zero or pins over the slew or
capacitance limit. When the second round fails, the stage result is the
first round's database and ``eco.metrics`` says so (``eco_round_failed``).
The result is always the last round that ended, also when it reads worse
than the one before. The round logic has been run with a stand-in for
OpenROAD (met after one round, met after two, missed after two, second
round failed, first round failed). On the top, a second round has ended
only when started by hand from the first round's result
(``ECO_FIRST_ROUND=2``, top_full_7); within one stage run it stopped in its
repair session on RSZ-0074, whose cause is not known.

At the top a round takes about two hours (repair 5 minutes, first router
session 50, second 45, rule check 6) and peaks at about 41 GB; a
whole-block route there would take about as long as the route stage. The
runs of each version of the stage are recorded in the runs folder.

14. Hand-off Views
==================

``make BLOCK=ledger_bvh views`` writes each view from the final database
in a session of its own. The views are listed below.

.. table:: Hand-off views of the top

   ==========================  ==============================================================
   File                        Content
   ==========================  ==============================================================
   ledger_bvh.lef              abstract, M6 open over both corridors
   ledger_bvh_ss.lib           timing model at SS, with the tile's SS model
   ledger_bvh_tt.lib           timing model at TT, with the tile's TT model
   ledger_bvh_ff.lib           timing model at FF, with the tile's FF model
   ledger_bvh_*.spef           extracted parasitics (one rule set serves every corner)
   ledger_bvh.v, .sdc          netlist without physical cells, and the constraints as read
   ledger_bvh.gds              the top's cells and wiring, with the tiles and SRAMs as cells
   ==========================  ==============================================================

The abstract is written by ``flow/ledger_bvh/abstract.tcl``. It removes the
corridor blockages before writing, because the writer would turn them into
obstructions, and stops if any wire, via, supply shape or pin of the top
lies on M6 in a corridor. It then reads the written obstructions back and
stops if an M6 obstruction reaches into a corridor. The tile's own M6
obstructions end at the corridor edge.

The kit has no layout for the SRAMs, so they stay empty cells in the GDS.
The tile stays an empty cell as well until its routed views are copied
beside its abstract (``make top-tile-views TILE_STAGE=6_final``), after
which the GDS merges the tile's layout. The timing models are written
without the driving cell of the constraints, because the top's integrator
drives every input through cells of its own. As the tile's, each input
check is a table over the input transition from 5 to 320 ps, and every
input carries a ``max_transition`` of 320 ps. Unlike the tile's, seven
delay and transition tables of the top's arcs from ``clk_fabric`` to its
outputs change with the input transition, by up to 14.2 ps at SS between
5 and 320 ps: the timer carries the worst slew of a gate's inputs to its
output, and a fabric input meets those paths in a gate. Each such value is
written at its largest over the models (``flow/lib/model_tables.py``),
which is safe for setup beyond the block; a hold check beyond the block may
read such an output up to that spread late. A combinational arc from an
input to an output would be joined into a table over the input's
transition and the output load; the top has none that changes.

15. Open Items
==============

The following items are open. The figures are those of the whole
sign-off run on ``top_full_5``'s final database (runs/2026-12-24_top_full_5.rst,
section 9), which ends in SIGNOFF OPEN; each miss stands in
``signoff/pending``. Setup at SS and the clock-pin slew pass.

.. table:: Open items

   ==================================================  ===============================================================
   Item                                                State
   ==================================================  ===============================================================
   Tile clock pins                                     spread over 167.6 ps at SS, tile 8 the latest; a full balance
                                                       on extracted parasitics broke setup (-131.3 ps), so the spread
                                                       stays and hold is left to the ECO
   Hold at FF                                          -30.9 ps on 17 endpoints, inputs of tile 8
   Slew                                                11 pins over 320 ps at SS, worst 355.5 ps
   Port skew                                           189.2 ps against 62.5 ps at SS on tile_rst_n_q[6], which lies
                                                       far from the register tree; the nearest-leaf change leaves it
                                                       136.7 ps late on placement parasitics
   Whole sign-off run                                  SIGNOFF OPEN on top_full_5: 26 checks pass, every miss pending
   Flat timing, top scan shift                         not yet run on top_full_5
   First detailed-route iteration                      20,786 violations against 3,309 in top_full_3, spread over M2
                                                       to M6 and every type; the route ends at 0
   ECO memory                                          about 41 GB in each router session of the ECO
   Antennas                                            ASAP7 has no antenna rules and the tile abstract no antenna values
   ==================================================  ===============================================================
