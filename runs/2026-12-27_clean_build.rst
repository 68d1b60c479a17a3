.. ----------------------------------------------------------------------------
.. 2026-12-27_clean_build.rst: make signoff from an empty build folder
.. ----------------------------------------------------------------------------

=====================================================
Both Levels From an Empty Build Folder (tile_full_8, top_full_10)
=====================================================

1. What Was Run
===============

The machine had been replaced, and the build folder with it: the
databases of ``top_full_9`` (runs/2026-12-26_top_full_9.rst), among them
the kept result of its ECO's first round, no longer exist. ``make signoff
SIGNOFF_THREADS=8`` was therefore started at 06:10 on 12-27 on a clean
checkout of c0c4f35 (RTL of 468d12e; flow inputs as at 97f6f94) with an
empty build folder. It builds the tile (``tile_full_8`` in ``runs.csv``),
then the top on the tile's final views (``top_full_10``), and then runs
the sign-off command on both levels and the project's own checks.

A clean clone of c0c4f35 passed ``.ci/run`` beside the tile's first stages
(06:21 to 06:39, empty HOME): 19 steps of 19 in 1,054 s.

2. Tile
=======

The tile ran from synthesis to its views in 3 h 20 min (06:10 to about
09:30, 8 threads). Every stage figure equals ``tile_full_7``'s
(runs/2026-12-26_tile_full_7.rst, section 2):

.. table::

   ===================  =======  =========  =======  ======  =====
   Stage                WNS      TNS        Hold     Cells   SLVT
   ===================  =======  =========  =======  ======  =====
   place                1.4      0.0        14.9     33,584  3.8%
   cts                  0.5      0.0        9.9      36,451  3.9%
   global_route         -41.5    -481.0     -11.6    36,451  3.9%
   after its repair     -0.5     -0.9       -8.4     36,821  3.9%
   route, extracted     -8.5     -20.6      -11.0    36,821  3.9%
   ECO, extracted       19.9     0.0        9.3      36,923  4.2%
   ===================  =======  =========  =======  ======  =====

The ECO stage took the same path as ``tile_full_7``'s second ECO run: the
first router pass stopped with DRT-1231 on ``net2970`` and the repair and
route ran again, the second session ended with 10 markers, the rule check
found 2 of them (362 elsewhere, not judged), and the whole-block route
ended with 0 markers (37,772 nets). The layout picture of the final
database, written by ``make tile-snapshot SNAPSHOT_STAGE=6_final``, is
byte for byte ``2026-12-26_tile_full_7.png``.

SHA-256 of the final database and views, for comparison with later
rebuilds (the SPEF is one file for all three corners):

.. code-block:: text

   fc9595da959984de2bb8d5602cd8e3efb5ff55715eb533e541aecc2cfc6acb44  6_final.odb (= 5_2_eco.odb)
   db6a987516594a636b1a2d22aea731a71471ad3ec5a6b0a9965f459ded488c27  ledger_tile.gds
   644518ee01a897c7f8f5ac717d7c0623dd63f3fc7bc1e642d2bfab0c651f635a  ledger_tile.lef
   3a80a37669b0479cce9db7afcd98f1219a884b332a53ecc044a898960d0aa6ef  ledger_tile.sdc
   148cf772437c4de4a782a1dcad875dec0adaf3bc9f170705b72fa643180d8848  ledger_tile.v
   90d394a3bfb5d7bd60484583bb5563868ba9eb5f35e9604d5adfea34517065b0  ledger_tile_ss.lib
   162b5b38d2eb220b9f7535dbd41239c5f331d9b2c7bf5fbdd45a952fe371b903  ledger_tile_tt.lib
   9be6a317897bdc687b54c297c62db9674401821e43e60c5bf96472bd5476bde8  ledger_tile_ff.lib
   a0092fc57bc5750c58b257eb20ab9dd8482e7e172af72ec372d9aeda48264027  ledger_tile_ss.spef

3. Tile Sign-off and Project Checks
===================================

``signoff run signoff/ledger_tile.toml -j 4 --out
build/signoff_tile_full_8 --record`` (09:36 to 09:51, beside the top's
floorplan and placement):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 340 s
   PASS  drc          3 of 3 items passed, 769 s
   PASS  clocks       10 of 10 items passed, 843 s
   SIGNOFF PASS ledger_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

It wrote the same 13 figures to ``runs/signoff.csv`` as ``tile_full_7``'s
run: setup +16.6 ps at SS, hold +9.3 ps at FF, power 7.12 mW, 250,260 um
of wire. Its clock slew was 56.6 ps at TT (limit 60), port skew 34.7 ps
at SS (limit 62.5), static IR drop 0.672% on VSS (4.70 mV).

On the final database, ``make check-floorplan BLOCK=ledger_tile
FLOORPLAN_STAGE=6_final`` passed every target (utilization 58.34% on the
placed database, 62.65% of the final one printed as information; SLVT
1,548 of 36,923 logic cells, 4.2%; 8 chains of 501 to 502 flops), and
``make tile-scan-shift CHECK_TILE_STAGE=6_final`` shifted through all 8
chains (5 inverted).

4. Top, Placement to Global Route
=================================

The top's synthesis started at about 09:30 on the tile's final views;
floorplan, placement, tree and global route with its repair ran to
11:31 (8 threads, beside the tile's sign-off and checks until 09:55).
Every stage figure equals ``top_full_9``'s
(runs/2026-12-26_top_full_9.rst, section 2):

.. table::

   ========================  =======  =========  =======  ======  =====
   Stage                     WNS      TNS        Hold     Cells   SLVT
   ========================  =======  =========  =======  ======  =====
   place                     62.9     0.0        9.8      42,687  0.3%
   cts                       4.5      0.0        4.0      44,409  0.5%
   global_route              -161.4   -3,127.1   -38.4    44,409  0.5%
   after its repair          -27.4    -50.2      8.1      46,925  0.5%
   ========================  =======  =========  =======  ======  =====

Global route ended without overflow. Detailed route ran alone on the
machine from 11:31 to 13:17 and ended with 0 violations (30 after its
fourth iteration, as in ``top_full_9``); resident memory stood near 34 GB
at its end. Extracted at the start of the ECO (``eco_start``): setup at
SS -49.9 ps (TNS -281.0 ps), hold at FF -39.0 ps, 193 pins over the slew
limit, 46,925 cells, the figures of ``top_full_9``. The ECO stage started
at 13:17 and runs into the end of the working session.

5. Not Run
==========

When this record was written, the top was in its ECO's first round. The
ECO's result, finish and views, the sign-off of both levels by the make, flat timing,
the top's scan shift and floorplan targets, and the four-state simulation
had not run. By ``top_full_9``'s times the ECO takes about 2 h 35 min a
round, and its first round there ended with 8 pins over the slew limit,
so a second round is to be expected.
