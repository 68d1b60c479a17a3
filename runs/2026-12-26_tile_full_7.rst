.. ----------------------------------------------------------------------------
.. 2026-12-26_tile_full_7.rst: the tile of 468d12e with 15 um clock clusters
.. ----------------------------------------------------------------------------

=================================================
ledger_tile Layout With 15 um Clusters (tile_full_7)
=================================================

1. What Was Run
===============

The tile of tile_full_6 (RTL of 468d12e) failed the sign-off's clock slew
at TT on one leaf that reached 42 um. The flow of 82af40f builds the tile's
tree with clusters 15 um across instead of 25 um; the placement is that of
tile_full_6, since no placement input changed. ``make tile-views
FLOW_THREADS=8`` ran the clock tree and global route on 12-26 up to 04:04
and was stopped in detailed route by the end of the session; the build
folder survived, and the run went on from detailed route at 05:04 on the
flow of ab550e3. The ECO stage failed once (section 3) and ran again on
the flow of 1cd8150.

2. Stage Figures
================

Stage metrics (the flow's own estimates; times in ps):

.. table::

   ===================  =======  =========  =======  ======  =====
   Stage                WNS      TNS        Hold     Cells   SLVT
   ===================  =======  =========  =======  ======  =====
   place                1.4      0.0        14.9     33,584  3.8%
   cts                  0.5      0.0        9.9      36,451  3.9%
   global_route         -41.5    -481.0     -11.6    36,451  3.9%
   after its repair     -0.5     -0.9       -8.4     36,821  3.9%
   route, extracted     -8.5     -20.6      -11.0    36,821  3.9%
   ===================  =======  =========  =======  ======  =====

Detailed route (05:04 to 06:00) ended with 0 violations. Extracted, the
routed tile is 20.9 ps better in setup than tile_full_6's (-29.4 ps) and
9.3 ps worse in hold (-1.7 ps), with 5 pins over the slew limit.

3. First ECO: Markers at VSS Via Stacks
=======================================

The repair session added 102 cells, swapped 98 cells to another Vt and 5
drivers of slow nets to SLVT (estimate +25.1 ps setup, +10.1 ps hold). The
first router pass stopped with DRT-1231 on ``net2970``, and the stage ran
the repair and route again with that net routed from scratch, as it is
written to. The first router session then ended with 21 markers (+17.3
ps setup and +9.0 ps hold extracted). The second session gave seven nets
their routed wiring back and ended with 10 markers: 8 Recheck markers on
two scan-enable nets and 2 Metal Spacing markers on M3 between VSS and
``net2954`` (a scan-enable net) and ``net1742``. The rule check found both
Metal Spacing markers again, and the stage failed at 07:37.

Both markers lie at the M3 pads of the via stacks that join the M2 rails
to the M5 straps (x = 39.13 to 39.23 um). ``net2954``'s M3 end, over the
SE pin of ``g_thread[1].u_context/rotation[13]_reg``, stops 14 nm below
the pad, where the technology LEF asks 18 nm. In the routed database that
pin was on another net: the repair had changed the scan-enable net's
pins, so it had no routed wiring to take back, and no marker pass, with
or without the nets near it, moved it.

Fix (1cd8150): when the rule check confirms markers of the second
session, a last session (``eco_reroute.tcl``) destroys the wiring of every
signal net and routes the whole block again from its guides with the route
stage's detailed route, which had ended clean on the same placement. Its
database is the stage result only with no marker. A trial of that session
on the failed stage's database at 6 threads, in a scratch copy of the
build, ran beside the stage's second run (section 4).

4. ECO Result
=============

The trial of the whole-block route (07:43 to 08:42, 6 threads) ended with
0 markers after its 7th iteration, and extracted +19.9 ps setup at SS and
+9.3 ps hold at FF with no pin over the slew or capacitance limit. A
finish, GDS and sign-off run on that scratch copy (``-j 6``) failed only
on the pending row of the clock slew, which nothing failed any more.

The stage's second run (07:47 to 10:00, flow of 1cd8150) repeated the
first run's sessions with the same counts (the DRT-1231 stop on
``net2970``, 21 markers, then 10, the rule check's 2 near them) and then
ran the whole-block route (09:08 to 09:59, 8 threads), which took the
same path: 2,553, 2,099, 150, 15, 3, 3 and 0 violations. It destroyed the
wiring of 37,772 signal nets and ended with 0 markers. Extracted: +19.9 ps
setup at SS, +9.3 ps hold at FF, 0 slew or capacitance pins, 102 cells
added, 98 Vt swaps, SLVT 4.2%. Finish and views ran to 10:03.

5. Sign-off and Project Checks
==============================

``signoff run signoff/ledger_tile.toml -j 4 --out
build/signoff_tile_full_7 --record`` (10:10 to 10:28, beside the top's
floorplan and placement):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 236 s
   PASS  clocks       10 of 10 items passed, 585 s
   PASS  drc          3 of 3 items passed, 756 s
   SIGNOFF PASS ledger_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures of that run: setup +16.6 ps at SS, hold +9.3 ps at FF (func and
shift), clock slew 56.6 ps (limit 60), clock skew 68.3 ps, clock arrival
276.7 ps at SS, power 7.12 mW, static IR drop 0.672% (4.70 mV), 0
router and 0 DRC violations, 36,923 placed cells, 250,260 um of wire.
The pending row of the clock slew was removed before this run.

The project's own checks on the final database: ``make check-floorplan
BLOCK=ledger_tile FLOORPLAN_STAGE=6_final`` passes every target, with
utilization judged on the placed database (58.34%) and 62.65% of the
final database printed as information; SLVT 1,548 of 36,923 logic cells
(4.2%). ``make tile-scan-shift CHECK_TILE_STAGE=6_final`` passes through
all 8 chains (501 to 502 flops, 5 inverted). The layout picture of the
final database is ``2026-12-26_tile_full_7.png``.

6. Not Run
==========

The four-state simulation and flat timing need the top. ``make signoff
SIGNOFF_THREADS=8`` started at 10:03 on these views (top_full_9 in
``runs.csv``) and runs the top from synthesis; its placement was running
when this record was written, and the session's end stops it.
