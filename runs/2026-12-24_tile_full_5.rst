.. ----------------------------------------------------------------------------
.. 2026-12-24_tile_full_5.rst: the tile rebuilt from an empty build folder
.. ----------------------------------------------------------------------------

=========================================
ledger_tile Rebuild (tile_full_5)
=========================================

1. What Was Run
===============

The build folder held nothing at the start of this run, since the machine
had been replaced. In the working checkout at 9346ce8, with the model-joining
script of 8982734 in place before the views stage ran, ``make tile-views
FLOW_THREADS=6`` ran every tile stage from synthesis to the hand-off views
from 02:58 to 04:42 (1 hour 44 minutes), beside the top's synthesis for its
first five minutes. ``signoff run signoff/ledger_tile.toml -j 4`` then judged
the result in 14 minutes, beside the top's floorplan and placement. The
scan shift (``make tile-scan-shift CHECK_TILE_STAGE=6_final``) and the
floorplan check (``make check-floorplan BLOCK=ledger_tile``) ran after it.

The tile's RTL and flow are those of ``tile_clean_2``
(runs/2026-12-23_tile_clean_2.rst); only the model-joining script differs,
and it now also joins combinational arcs from inputs to outputs and arcs
from a clock to an output that change with the input transition, of which
the tile has none.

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

Every stage figure equals those of ``tile_full_4``, ``tile_clean`` and
``tile_clean_2``. The ECO's router ended with 0 markers (``eco: 0 markers
after pass 9 -3 8 256 512 2048 0.95 2 0``). The SS, TT and FF timing models
hold 4,217 lines of the slew-indexed check template and no table over input
transition and load. The files of ``tile_clean_2`` were not at hand to
compare byte for byte, since they went with the replaced machine.

The sign-off command's verdict, as it printed it (the passing lines of the
slowest checks shown)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 237 s
   PASS  routing      5 of 5 items passed, 552 s
   PASS  ir           2 of 2 items passed, 644 s
   PASS  drc          3 of 3 items passed, 828 s
   PASS  rtl          6 of 6 items passed, 864 s
   figures: ... power_mw=7.132 period_ns=1.25 setup_slack_ns=0.003049 hold_slack_ns=0.009395 ...
   SIGNOFF PASS ledger_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The project's own checks::

   PASS tile_trace   8 of 8 chains traced, lengths 501 to 502 (limit 600), 4009 of 4009 scan flops
   PASS tile_shift   8 of 8 chains shift as traced, lengths 501 to 502, 7 inverted
   PASS utilization  58.42% placed, 58% planned, target 58 +- 1
   PASS slvt         1225 of 33714 logic cells SLVT (3.6%), limit 32%

3. Not Run
==========

- ``--record``: the tile's recorded figures in ``runs/signoff.csv`` are
  those of ``tile_full_4``, which this run repeats.
- A comparison of the GDS, abstract and models with ``tile_clean_2``'s.
