.. ----------------------------------------------------------------------------
.. 2026-12-24_top_full_6.rst: sixth full run of ledger_bvh
.. ----------------------------------------------------------------------------

==================================
ledger_bvh Sixth Full Run
==================================

1. Run
======

Run ``top_full_6`` starts from ``top_full_5``'s placement (the same
``3_place.odb``; synthesis, floorplan and placement were not run again) and
runs the tree step and every later stage with the flow of this record's
commit, by ``make top-views FLOW_THREADS=8 TILE_STAGE=6_final``, on the
tile views of ``tile_full_5``. Against ``top_full_5``
(runs/2026-12-24_top_full_5.rst) the flow differs in three places, each
from a finding of section 2:

- ``flow/ledger_bvh/clock.tcl``, before the tree: a register with no other
  register of its clock net within 60 um is moved to beside the nearest
  register of that net that has one, when that register is at most 100 um
  away (``gather_lone_registers``);
- ``flow/ledger_bvh/clock.tcl``, after the tree: the long-wire repair of the
  clock nets cuts wires at 100 um (``clock_max_wire_um``) instead of the
  resizer's own 151 um;
- ``flow/lib/eco_route.tcl`` and ``flow/ledger_bvh/setup.tcl``: the ECO's
  hold repairs see a hold uncertainty of 18 ps at the tile clock pins and
  13 ps at the SRAM clock pins (8 ps in the SDC), and hold is repaired a
  second time when the slew repair leaves it under the target.

Between 17:20 and 18:34 the tree step was started three times: the first
put ``tile_rst_n_q[6]`` onto ``u_ingress_fifo.core_up_q_reg`` and the tree
step ended without a message after its delay buffers; the second moved
every lone register, ``tile_rst_n_q[5]`` by 283.9 um, and the reset input of
tile 5 then missed setup by 58.8 ps before the repair (it was stopped); the
third added the 100 um wire cut and was stopped for it. The fourth, the
run of this record, started at 18:34.

2. Findings on top_full_5
=========================

Three sessions of ``openroad`` read copies of ``top_full_5``'s databases
(scratch scripts in the build folder, not committed; 4 threads each).

2.1 The hold misses
-------------------

On the final database with its SPEF, 10 endpoints have hold slack under
0 ps at FF (the sign-off run counts 17, over both modes' paths; the probe
read the functional mode only). One misses by 30.9 ps; the other nine by
0.3 to 5.8 ps::

   -30.9  g_tile[8].u_tile/rsp_data[69]     from g_bank[0].u_bank.response_q[69]_reg
   -5.8   g_tile[11].u_tile/scan_in[4]      from scan_tile_in[92]
   -4.5   g_tile[11].u_tile/scan_in[0]      from scan_tile_in[88]
   -3.5   g_tile[8].u_tile/scan_in[5]       from scan_tile_in[69]
   -2.4   g_tile[2].u_tile/scan_in[4]       from scan_tile_in[20]
   -2.3   g_bank[0]...g_half[1].u_sram.u_macro/wd_in[34]
   -1.9   g_tile[3].u_tile/scan_in[7]       from scan_tile_in[31]
   -1.0   g_tile[10].u_tile/scan_in[4]      from scan_tile_in[84]
   -0.6   g_bank[0]...g_half[0].u_sram.u_macro/wd_in[34]
   -0.3   g_tile[11].u_tile/scan_in[6]      from scan_tile_in[94]

The worst path reaches tile 8's clock pin at FF at 417.4 ps; its last two
stages are a net of 50.1 fF from ``wire48021`` (BUFx16f) into
``tile_clock_buffer_1047999``, with 211.0 ps of slew and 69.9 ps of wire
delay at FF, behind another of 27.7 ps. The worst scan input path reaches
tile 11 through a net of the same kind (191.4 ps of slew, 63.6 ps of wire
delay at FF), and its data path already holds seven hold buffers of about
11.3 ps each. Wire delay does not shrink from SS to FF as a cell's does, so
a tile behind such a branch is clocked late at FF against registers
balanced at SS.

The ECO's own report of the repair session (``eco_repair.rpt``) shows the
worst path at -20.1 ps on its estimates, after the slew repair: the
estimate read the last two nets of the data path 5.1 and 3.7 ps slower
than extraction did.

2.2 The ECO's repair session, repeated
--------------------------------------

The repair session of ``flow/lib/eco_route.tcl`` was run up to its
legalization on ``top_full_5``'s ``5_2_eco_placed.odb`` and ``5_route``
SPEF, with the hold slack at FF counted by endpoint kind between its steps
(``tile``: a tile input; ``SRAM``: an SRAM input; ``other``: the top's
registers and outputs)::

   endpoints by hold slack at FF   < 0    0-10   10-15   15-20
   before the repair      tile     158      42      38      51
                          SRAM      18     109     293     387
                          other      2      56     585   2,054
   after the hold repair  tile       0       0     118     124
   (148 buffers)          SRAM       0       0     310     413
                          other      0       0     605   2,131
   after the slew repair  tile       1       0     118     124

With the hold uncertainty raised at the tile and SRAM clock pins as in
section 1, the first hold repair found 767 endpoints and inserted 189 hold
buffers (148 without); the slew repair took the worst hold to -30.1 ps on
the raised figures, and the second hold repair brought it back to
+10.0 ps, with ``g_tile[8].u_tile/rsp_data[69]`` at +28.0 ps on the SDC's
own uncertainty. A copy that also gave the slew repair a 10% margin
buffered 582 nets instead of 68 and still left 20 pins over the limit on
its estimates, so the margin is not in the flow.

2.3 The slew misses
-------------------

The 11 pins over 320 ps at SS are the inputs of ten placement buffers
(``place40662/A``, 355.5 ps, the worst) and one tile input
(``g_tile[3].u_tile/dsp_data[37]``, 323.5 ps). The probe that was to list
each net's driver, span and wire length printed nothing after the list, and
its cause was not found; the nets were not analysed further.

3. Tree Step
============

The tree step ran from 18:34 to 18:58. Its own lines::

   clock: lone register tile_rst_n_q[0]_reg stays, 137.5 um from tile_rst_n_q[1]_reg
   clock: lone register tile_rst_n_q[3]_reg moved 85.4 um to beside u_arbiter.slot_addr_q[2][16]_reg
   clock: lone register tile_rst_n_q[4]_reg stays, 148.2 um from g_bank[3].u_bank.low_half_q[108]_reg
   clock: lone register tile_rst_n_q[5]_reg stays, 283.9 um from g_bank[3].u_bank.low_half_q[108]_reg
   clock: lone register tile_rst_n_q[6]_reg moved 90.9 um to beside u_ingress_fifo.core_up_q_reg
   clock: 131 registers more than 25 um from their leaf buffer, fed in 33 groups
   [INFO RSZ-0048] Inserted 42 buffers in 19 nets.      (the 100 um clock wire cut)
   [INFO RSZ-0032] Inserted 1289 hold buffers.

Its figures: setup +1.5 ps at SS, hold +10.0 ps at FF, 44,521 cells
(``top_full_5``: +3.0 ps, +10.0 ps, 45,339 cells). On placement parasitics
(the tree step's own, M5's RC for clock nets), read from ``4_cts.odb`` by
``openroad`` after the stage::

   mean of 5,100 register clock pins     SS 747.0   FF 423.4
   tile clock pins                       SS 476.7 to 578.2 (spread 101.5)
   tile clock buffer inputs, slew at SS  38.7 to 60.8 ps
   tile_rst_n_q[6]_reg/CLK               SS 850.9   FF 490.4

``tile_rst_n_q[6]`` stands 103.9 ps after the mean register on these
parasitics (136.7 ps with the tree step of 235b74f, 216.2 ps with that of
``top_full_5``). It is the only one of the top's port registers among the
tile reset registers (its scan input is the port ``scan_in[0]``); the
port-skew limit is 62.5 ps, so the miss is expected to remain.

4. The Tile's ECO With the New Scripts
======================================

``flow/lib/eco_route.tcl`` is also the tile's, so its change makes the
tile's ECO stage and those after it run again on a rebuild. The tile takes
neither the pin uncertainty (its setup file does not set it) nor the second
hold repair (its slew repair leaves hold at +10.0 ps, over the target of
6 ps). To see that, the tile's ECO was run again from 17:58 to 18:34 in a
clone of this record's commit, on a copy of ``tile_full_5``'s build folder
(``make BLOCK=ledger_tile finish FLOW_THREADS=6``, the thread count of
``tile_full_5``): only the ECO ran, its repair session wrote the same log,
and ``5_2_eco.odb`` came out byte for byte the same (SHA-256
2545c927...b646); the SPEF differs only in its date line. The finish stage
then had nothing to do, since its inputs' content had not changed.

The later changes of section 6 leave the tile's steps as they were: the
tile sets neither ``eco_slew_repair_first`` nor a pin uncertainty, and its
slew repair, which never stopped on RSZ-0074, now runs inside a catch that
only copies the logger's output. The tile's ECO was not run again after
them.

5. Global Route, Detailed Route and Extraction
==============================================

The flow's own figures (setup at SS, hold at FF)::

   stage                                  WNS (ps)   TNS (ps)    Hold (ps)  Cells
   global route, before repair            -169.2     -6,639.8    -46.0      44,521
   global route, after presizing          -182.4     -5,829.2    -51.4      44,848
   global route, after repair             -16.5      -17.1       -4.6       47,183
   detailed route (on its global route)   -16.5      -23.1       -4.6       47,183
   extracted, before the ECO              -42.6      -266.9      -23.1      47,183

``top_full_5``: -15.5, -37.9, +10.0 ps and 47,843 cells after the
global-route repair; -40.7 ps, -72.7 ps and -68.0 ps extracted. The global
route (17:30 to 18:58) ended without overflow at 17.60% of the routing
resources; its hold repair inserted 246 buffers for 171 endpoints and left
-4.6 ps at an SRAM write-data pin of bank 2. The detailed route (18:58 to
20:10) ended with 0 violations. Extracted, the worst hold is -23.1 ps
against -68.0 ps in ``top_full_5``; the worst setup paths run from bank 3's
response registers into tile 0 (-42.6 ps), and 235 pins are over the slew
limit (ECO start).

6. ECO
======

The ECO's repair session stopped twice at its slew repair on
``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'wire50672/Y' and net 'net50660' ...: found route to 1 pins, expected 2``,
first after its hold repair (147 hold buffers for 675 endpoints, with the
raised pin uncertainty), then, with the slew repair moved before the hold
repair, right after the SLVT swaps of the drivers of slow nets. The net
runs from a long-wire buffer of the global-route stage to a placement
buffer and an input of tile 1. Three other tries, each run as the repair
session alone on the stage's own copy of the routed database, failed the
same way: the nets changed so far routed globally again (three rounds),
the changed nets estimated from placement instead of the global route
(the error came on another net, ``_10302_``), and the error caught in Tcl
without the net's name. The error's text reaches Tcl only through the
logger, so the flow now takes the net's name from the logger's output
(``utl::teeStringBegin``), keeps that net from the slew repair
(``set_dont_touch``) and runs the repair again. In the session run alone it
kept two nets (``net50660`` and ``net32211``) and then ended with setup at
+25.4 ps and hold at +10.0 ps on its estimates, 695 cells added and 477 Vt
swaps. The top now repairs slew before hold (``eco_slew_repair_first``),
so the slew repair can no longer undo the hold repair as in ``top_full_5``.

The ECO stage was then run by make from 21:23 with the flow of the commit
that brought these changes.

The stage's own figures on its extraction after the detailed route of the
ECO (``eco_drt.tcl``, 21:28 to 22:40): setup at SS -18.3 ps (TNS -25.6 ps,
three endpoints under 0, all from bank 3's response registers into tile 0),
hold at FF -0.5 ps (a scan input of tile 5 from the port
``scan_tile_in[41]``), 102 pins over the slew limit (worst ``wire52048/A``,
543.0 ps), 47,878 cells (695 added, 147 of them hold buffers; 477 Vt swaps),
SLVT 1.5%, and one marker of the router: a Metal Spacing between VSS and
``net45959`` on M3 at (279.07, 131.73) um. ``top_full_5``'s ECO ended at
+13.5 ps setup, -30.9 ps hold and 11 slew pins.

Hold is thus nearly met, but the slew repair did nothing: after the two
failed tries, its third run printed 0 nets repaired and 0 remaining, where
``top_full_5``'s repaired 68. The likely cause, not yet checked, is that
the tries that stopped left the changed nets without parasitics, so that
their slews read low. The stage then stopped as designed on a marker that
is not an open net: the second router session (``eco_fix.tcl``) serves
open nets (Recheck markers) only and ended with "no open net among the
markers"; the recheck step after it then stopped on the missing marker
report, which the second session deletes at its start, so the stage's last
message names the wrong cause. No ``5_2_eco.odb`` was written, and finish,
views and sign-off did not run for ``top_full_6``.

6.1 The slew repair after a stop
--------------------------------

Two more runs of the repair session alone on the stage's database (23:00
to 23:22) found the cause of the empty slew repair:

- the retry as in section 6, but with the parasitics set up again
  (global-route estimate and SPEF) after each stop: the third try again
  repaired no net, and setup on the estimates fell to -17.4 ps;
- the hold repair first, then ``net50660`` and ``net32211`` kept from the
  slew repair before its first try: no stop, 134 pins over the slew limit
  on the estimates before the repair, 84 nets buffered, 33 pins over after
  it.

A slew repair that has stopped on RSZ-0074 leaves the session unable to
repair slew. The repair session now stops on the error, lists the net in
``eco_no_tree_nets.txt`` in the build folder and is run again by the stage
from the same database (at most eight times); the nets listed are kept
from the slew repair from the start. The slew repair goes after the hold
repair again, followed by the second hold repair when needed.

At 23:23 the ECO stage was started once more in the build folder, with
``make`` told not to remake the tree, global route and route stages
(``-o``), since the tree step of 8ed923b makes the tree stage out of date;
the two nets were listed in ``eco_no_tree_nets.txt`` by hand from the
errors above, which is what the stage's own reruns would have written.
Its repair session (23:27 to 23:36) kept the two nets, inserted 147 hold
buffers, then buffered 84 nets in the slew repair, and ended at +5.2 ps
setup and +10.0 ps hold on its estimates, with 774 cells added and 477 Vt
swaps; the slew repair left hold over the target, so hold was not repaired
a second time. Its detailed route (23:36 to 00:47) ended with 5 markers
after pass 17 (3 Lef58EolKeepOut, 1 Lef58SpacingEndOfLine, 1 Metal
Spacing), so the stage stops again before finish. The stage's own figures
on its extraction: setup at SS -8.3 ps (TNS -17.1 ps), hold at FF -0.1 ps,
15 pins over the slew limit, 47,957 cells (``top_full_5``: +13.5 ps,
-30.9 ps, 11 pins, 0 markers). Hold is nearly met; setup, slew and the
router's markers are open, and the markers need a repair that the ECO's
second router session, which serves open nets only, does not make.

7. Not Run
==========

- finish, views, sign-off, flat timing, scan shift and the layout picture
  of ``top_full_6``;
- the tree step of 8ed923b (registers on port paths to a leaf at the mean
  arrival): tried on a copy of this run's tree only;
- the 11 slew pins of ``top_full_5``: the probe that was to describe their
  nets printed nothing (section 2.3).

8. The ECO's Markers After the Run
==================================

Run on 2026-12-25 on copies of this run's ECO databases, in a probe folder
outside the build, beside top_full_7's tree and global route.

The first session's five markers, read back from its database
(``5_2_eco_drc.odb``): ``net49506`` is a tile response net of five pins
(``g_tile[8].u_tile/rsp_data[63]``, two placement buffers and two
long-wire buffers); its three Lef58EolKeepOut markers and its
Lef58SpacingEndOfLine marker lie in one 32 by 24 nm box on M4 at
(331.121, 68.832), 1.9 um above tile 8, amid a cluster of BUFx5
placement buffers. ``net45943`` is a scan-enable net (SE pins of
``u_parser.margin_q`` and ``head_q`` registers); its Metal Spacing marker
with VSS lies on M3 at (201.276, 160.937), by the SE pin of
``u_parser.margin_q[0]_reg``.

A second router session with the rule of ``eco_fix.tcl`` after this run
(every signal net at a marker of any type gets its wiring of the routed
database back, or is routed again where its pins changed; supply nets keep
theirs), run at 4 threads on a copy of the database: both nets had the
same pins as in the routed database and got its wiring back. The pass over
the whole block ended with 84 markers, the first marker pass with 7, and
every later pass, those that rip up the nets near the markers included,
with the same 7; none of them on ``net49506`` or ``net45943``. All seven
are Metal Spacing markers between clock nets and VDD or VSS on M1 and M2
(``clknet_1_0_2_clk_core_regs``, ``clknet_0_clk_core``,
``clknet_2_3_1_clk_core_regs`` and the delay-buffer nets
``delaynet_0``, ``_4`` and ``_8`` of ``clk_core``), which the ECO did
not change and which no session had reported before. The session was
stopped while it placed fill (at 35 GB, beside the tree run), so it wrote
no database, and the rule check was not run on its result.

The router's rule check over the whole block (``eco_recheck.tcl`` of
top_full_7's flow, which judges markers of every type), run at 4 threads
on the first session's database with its marker report, took 18 minutes
and found all five markers again among 692 (687 elsewhere), so the step
failed there as it should::

   eco: the rule check found 5 markers near the session's 5 markers and 687 elsewhere
