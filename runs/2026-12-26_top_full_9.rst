.. ----------------------------------------------------------------------------
.. 2026-12-26_top_full_9.rst: ninth full run of ledger_bvh, on tile_full_7
.. ----------------------------------------------------------------------------

==================================
ledger_bvh Ninth Full Run
==================================

1. Run
======

Run ``top_full_9`` lays out the top of the RTL of 468d12e on the views of
``tile_full_7`` (runs/2026-12-26_tile_full_7.rst). It was started on 12-26
at 10:03 by ``make signoff SIGNOFF_THREADS=8`` with the flow of 1cd8150:
synthesis, floorplan, placement, tree and global route ran in that
session, and its end stopped detailed route. Detailed route was started
again by the same command at 13:04 (section 3). The ECO runs with the flow
of 97f6f94 (section 4).

2. Placement, Tree and Global Route
===================================

Stage metrics (the flow's own estimates; times in ps):

.. table::

   ========================  =======  =========  =======  ======  =====
   Stage                     WNS      TNS        Hold     Cells   SLVT
   ========================  =======  =========  =======  ======  =====
   place                     62.9     0.0        9.8      42,687  0.3%
   cts                       4.5      0.0        4.0      44,409  0.5%
   global_route              -161.4   -3,127.1   -38.4    44,409  0.5%
   after its repair          -27.4    -50.2      8.1      46,925  0.5%
   ========================  =======  =========  =======  ======  =====

Global route ended without overflow. After its repair, four endpoints
stay under zero, the worst of them bank 3's ``response_q`` into tile 0's
``rsp_data[746]``: the same bank response paths into tile 0 on which flat
timing missed on ``top_full_7``.

3. Detailed Route
=================

The detailed route started at 13:04 was killed by the kernel at 14:37
(out of memory) in its fifth iteration (30 violations), with 33.8 GB
resident, when the tile's ECO stage (section 5), which ran beside it,
began its whole-block route (12.5 GB). The top's router is therefore to
run alone, as its ECO router already was. The route stage was started
again at 15:39, alone, and ended at 17:21: 0 violations after the last of
its iterations (20,434, 2,627, 1,346, 30 and 0 after iterations 1 to 4 and
the last), 46,925 cells.

Extracted at the start of the ECO (``eco_start``): setup at SS -49.9 ps
(TNS -281.0 ps), hold at FF -39.0 ps, 193 pins over the slew limit, 0 over
the capacitance limit (``top_full_7``: -106.4 ps, -36.5 ps, 194 pins).
Thirteen of the sixteen setup misses run from bank 3's ``response_q`` into
the ``rsp_data`` inputs of tile 0 (ten, the worst -49.9 ps into
``rsp_data[756]``) and tile 6 (three); the others run from tile 11's
``res_tag[5]`` into the collector (-27.1 ps) and from tile 5's
``req_thread[1]`` into the arbiter (-21.6 and -3.9 ps).

4. The ECO's Pin Uncertainty
============================

The ECO of ``top_full_7`` raised the hold uncertainty at the tile and SRAM
clock pins (``eco_hold_pin_uncertainty_ps``) for its hold repairs, whose
``-setup_margin`` keeps setup from falling under 25 ps. A probe in OpenROAD
(two DFFHQNx1 and an inverter, 40 ps setup and 8 ps hold uncertainty on
the clock) read the setup required time 40 ps later once the capture pin
was given a hold uncertainty of its own (944.81 to 984.81 ps), and the
hold required time 8 ps earlier once it was given only a setup value: a
pin's own uncertainty of one kind leaves the other kind at zero there.
The hold repairs of the earlier top ECOs therefore judged their setup
margin without the SDC's 40 ps at the tile and SRAM clock pins.

With the flow of 97f6f94 the ECO refuses a hold value at a pin pattern
that has no setup value (seen to fail on the probe), and the top states
56 ps of setup uncertainty at the tile clock pins (the SDC's 40 ps and the
15.6 ps by which flat timing read bank 3's inputs of tile 0 harder than
the tile's model on ``top_full_7``) and 40 ps at the SRAM clock pins. A
last pass of Vt swaps after the slew and hold repairs takes setup back to
the 25 ps margin under that uncertainty.

5. The Tile's ECO Stage Again
=============================

The change of section 4 is in ``flow/lib/eco_route.tcl``, an input of the
tile's ECO stage, so ``make tile-views FLOW_THREADS=8`` ran the tile's ECO,
finish and views again (13:07 to 15:39). The tile sets neither pin
uncertainty, and its sessions took the same path as in
``tile_full_7``: the DRT-1231 net listed before, 21 markers after the
first router session, 10 after the second, the rule check's 2 near them,
and the whole-block route through 2,553, 2,099, 150, 15, 3, 3 and 0
violations. ``5_2_eco.odb``, ``6_final.odb``, the DEF, the netlist and
every view (GDS, LEF, Liberty at SS, TT and FF, SPEF, SDC) are
byte-identical to ``tile_full_7``'s (SHA-256 compared), so the top's
inputs are unchanged and ``tile_full_7``'s sign-off stands for them.

6. ECO, Round 1
===============

The stage started at 17:21 with the flow of 97f6f94. The repair session
printed the setup uncertainty of 56 ps at the 12 tile clock pins and 40 ps
at the 9 SRAM clock pins, swapped 97 cells to another Vt for setup and 363
drivers of slow nets to SLVT, inserted 93 hold buffers (507 endpoints
under the hold target with the pin uncertainty) and 67 slew buffers, and
then read setup at +25.1 ps with the pin uncertainty, so the last Vt-swap
pass found nothing to do: 616 cells added, 1 resized or moved, 458 Vt
swaps; 1,558 nets routed again and 2,822 signal nets without wiring sent
to the router.

The first router session (from 17:31, peak 40.5 GB) ended its
whole-block pass with 4,984 markers, its first marker pass with 42 and
every later pass, to the last at 18:24, with the same 2: Metal Spacing on
M3 between VSS and ``net45856`` at (464.796, 166.829) and ``net45850`` at
(391.356, 226.817), each a gap of 14 nm, nets that the repair created.
The top's grid has no M3 stripe, so VSS on M3 in the core is the pads of
the M2-to-M5 via stacks: the markers are of the kind that the marker
passes of ``tile_full_7``'s first ECO could not clear, and the stage goes
on to its second router session.

Extracted with those two markers' wiring (the first session's database,
18:54): setup at SS +2.3 ps (worst bank 3's ``response_q[77]`` into tile 6's
``rsp_data[800]``, then tile 11's ``res_tag[5]`` into the collector at +4.5
ps and bank 3 into tile 0 from +9.2 ps), hold at FF +2.8 ps, 8 pins over
the slew limit, 0 over the capacitance limit; 47,541 cells, SLVT 1.5%.
On its estimates the repair session had left every endpoint at +25.1 ps
or more with the tile pins' 56 ps (its first Vt-swap pass read -65.9 ps
there against -49.9 ps without, the 16 ps of the pin uncertainty), so
the tile inputs were at +41 ps or more against the SDC's 40 ps: routing
and extraction took up to about 39 ps from the path into tile 6. Which
of the 1,558 rerouted nets lie on that path has not been read. With 8 pins over the slew limit, the stage runs a
second round once the first has ended.

The second router session (18:54 to 19:43, peak 31.7 GB) gave
``net45850`` and ``net45856`` their wiring of the routed database back
and ended with 8 markers, all Metal Spacing to VSS on M1 and M2: two on
``net47868`` and six on nets of the ``clk_core`` tree (``clk_core_regs``
and ``delaynet_1``, ``_3``, ``_4`` and ``_10_clk_core``), the kind that
fresh router sessions at the top have reported before and the route stage
has not. The router's whole-block rule check (to 19:56) found no marker
within 1 um of them (718 elsewhere, not judged), so the stage took that
database as round 1's result (``5_2_eco_1.odb``): extracted setup at SS
+2.0 ps (tile 6's ``rsp_data[800]``), hold at FF +2.8 ps, 8 pins over the
slew limit, 0 over the capacitance limit, 47,541 cells, SLVT 1.5%.

Round 2 started at 19:57 from that result, for the 8 slew pins. Its
first router session alone would have ended after the working session,
so it was stopped at 20:05, in its repair session, with the make; it is to
be run again with ``ECO_FIRST_ROUND=2`` from ``5_2_eco_1.odb``, and
``make signoff`` then goes on from the stage's result.

7. End of the Run
=================

The machine was replaced before round 2 ran again, and the build folder
with ``5_2_eco_1.odb`` was lost with it. The top of 468d12e is laid out
again from an empty build folder as ``top_full_10``
(runs/2026-12-27_clean_build.rst). This run's finish, views, sign-off and
project checks did not run.
