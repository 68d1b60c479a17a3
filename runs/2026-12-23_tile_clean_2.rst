.. ----------------------------------------------------------------------------
.. 2026-12-23_tile_clean_2.rst: the tile rebuilt at ffbaae0 and signed off
.. ----------------------------------------------------------------------------

=========================================
ledger_tile Clean Rebuild (tile_clean_2)
=========================================

1. What Was Run
===============

A fresh ``git clone`` of commit ffbaae0 was made in a folder of its own,
with an empty ``build/``. In it, ``make tile-views FLOW_THREADS=6`` ran every
tile stage from synthesis to the hand-off views in 103 minutes, beside the
top's run ``top_full_4`` at eight threads. ``signoff run
signoff/ledger_tile.toml -j 4`` then judged the result in 18 minutes. The
clone's scan shift (``make tile-scan-shift CHECK_TILE_STAGE=6_final``) and
floorplan check (``make check-floorplan BLOCK=ledger_tile``) ran after it.

Against ``tile_clean`` (runs/2026-12-23_tile_clean.rst), this flow has the
ECO stage in separate sessions (repair and global route, detailed route,
marker fix, rule check), synthesis with ``--ignore-assertions``, and timing
models with slew-indexed input checks (doc/floorplan_tile.rst, section 11).

2. Result
=========

Stage metrics (the flow's own estimates; times in ps):

.. table::

   ===================  =======  =======  =======  ======  =====
   Stage                WNS      TNS      Hold     Cells   SLVT
   ===================  =======  =======  =======  ======  =====
   place                -1.6     -1.6     14.9     33,714  3.6%
   cts                  0.1      0.0      9.9      36,701  3.8%
   global_route         -49.7    -227.7   -9.2     36,701  3.8%
   global_route_repair  0.0      0.0      4.7      36,968  3.8%
   route                0.0      0.0      4.7      36,968  3.8%
   eco                  4.5      0.0      9.4      37,023  4.2%
   final                4.5      0.0      9.4      37,023  4.2%
   ===================  =======  =======  =======  ======  =====

The ECO printed the same counts as in ``tile_full_4`` (148 Vt swaps, 55
cells added) and its router ended with 0 markers. Every stage figure equals
that of ``tile_clean`` and ``tile_full_4``. The netlist, the abstract, the
SDC and the three timing models are byte for byte the same as those written
from ``tile_full_4``'s final database with the same view scripts (compared
by MD5). The GDS differs only in the time stamps of its library and cell
records (768 bytes, in groups of six), and the SPEF files only in their date
line.

The sign-off command's verdict, as it printed it (seven of the passing
check lines shown)::

   PASS  lvs          7 of 7 items passed, 163 s
   PASS  electrical   13 of 13 items passed, 468 s
   PASS  slack        30 of 30 items passed, 469 s
   PASS  ir           2 of 2 items passed, 766 s
   PASS  clocks       10 of 10 items passed, 843 s
   PASS  drc          3 of 3 items passed, 1020 s
   PASS  rtl          6 of 6 items passed, 1074 s
   figures: ... power_mw=7.132 period_ns=1.25 setup_slack_ns=0.003049 hold_slack_ns=0.009395 ...
   SIGNOFF PASS ledger_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The lock check was not applicable in the clone's folder, since the locked
limits' reference copy is not reachable from there; it passes in the
working checkout. The project's own checks on the clone::

   PASS tile_trace   8 of 8 chains traced, lengths 501 to 502 (limit 600), 4009 of 4009 scan flops
   PASS tile_shift   8 of 8 chains shift as traced, lengths 501 to 502, 7 inverted
   PASS utilization  58.42% placed, 58% planned, target 58 +- 1
   check_floorplan: PASS

The clone's tile build folder replaced the working checkout's, so that the
top's later runs and checks read a tile built by the current scripts.

3. Not Run
==========

- The top half of ``make signoff`` from this clone; the top was rebuilt in
  the working checkout (``top_full_4``).
- ``--record``: the tile's recorded figures in ``runs/signoff.csv`` are
  those of ``tile_full_4``, which this run repeats.
