.. ----------------------------------------------------------------------------
.. 2026-12-22_tile_eco.rst: ECO on the routed tile, trial runs
.. ----------------------------------------------------------------------------

==================================
ledger_tile ECO Trials
==================================

1. Cause of the Earlier Crash
=============================

The ECO stage with ``eco_repair 1`` was run again on the routed database of
``tile_full_1`` at four threads under gdb. The log stopped after DRT-0178
only because it is written in blocks. The crash came 22 minutes later, at
the end of iteration 0, which saw 1,484,356 violations, 7,795 nets with
pins not visited and broken connectivity on 398 nets, some of them never
touched by the repair. The router's error printout then recursed in
``drt::operator<<`` until the stack overflowed.

The database had been written after ``extract_parasitics``, which
re-encodes every wire in memory and drops all 66,257 patch rectangles. A
full ``global_route`` had also replaced the guides of every routed net, and
the repair ran without estimated parasitics (EST-0027).

2. Trial Scripts
================

The trial scripts write the database before extraction, repair in a fresh
session with global-route estimates for changed nets and the extracted
SPEF for the rest, keep the stored guides (incremental global route only),
skip buffer removal, legalize only new and resized cells, route again only
the nets whose pins changed, and run ``detailed_route -single_step_dr``
with one pass that keeps existing routing and then marker-only passes.

.. table:: Tile ECO trials on tile_full_1 (SS setup, FF hold)

   ===========================  ==============  ======================  ======================
   Figure                       Routed tile     After repair, estimated  After ECO, extracted
   ===========================  ==============  ======================  ======================
   WNS (ps)                     -70.1           +5.1                    -17.5 and -16.9
   TNS (ps)                     -1,516.8        0.0                     -18.2 and -18.6
   Hold (ps)                    -16.0           +6.9                    +7.2
   Route markers                n.a.            n.a.                    0 in one run, 5 in another
   ===========================  ==============  ======================  ======================

The repair added 141 cells (128 hold buffers), resized or moved 24, swapped
the Vt of 207 and routed 355 nets again, in 34 to 37 minutes. The last
setup miss is ``rsp_data[133]`` to ``u_node_loop.response_q[118]_reg``,
where a hold buffer split a 52 um net and extraction came out 23 ps worse
than the estimate.

3. Not Met
==========

No schedule of marker passes was clean every time. The one that reached 0
markers died without a message in two of three runs while it held up to
19 GB, and the other left 5 M3 markers against the rails near the
``rsp_data`` ports. No ECO database went through finish or sign-off, and
the trial scripts are not in the flow: ``eco_repair`` stays 0.

4. Trials on tile_full_3
========================

A second set of trial scripts was run on the routed database of
``tile_full_3``. They repair setup by Vt swaps alone, to a 25 ps margin,
swap the drivers of nets slower than 300 ps to SLVT, and add hold
buffers to 10 ps without taking setup below the margin. The global router
is started before any cell is swapped, because the resizer otherwise
stopped with a segmentation fault in its dirty-net callback. Unchanged
cells are locked around ``detailed_placement``, and a net that the router
reports without an access point (DRT-1231) is recorded, its wiring
destroyed and the next pass carries on.

.. table:: Tile ECO trial on tile_full_3 (SS setup, FF hold)

   ===========================  ==============  ======================
   Figure                       tile_full_3     After ECO, extracted
   ===========================  ==============  ======================
   WNS (ps)                     -20.6           +4.3
   Output setup (ps)            -19.9           met
   Hold (ps)                    +5.9            +9.7
   Slew misses                  2               0
   Route markers                0               5
   ===========================  ==============  ======================

The repair added 55 hold buffers and swapped 148 cells to SLVT (3.8% to
4.2%), in 2 minutes. Because the resizer's Vt swaps drop the wiring of
every net on a swapped cell, 676 nets went to the router instead of the
317 intended. The first detailed-route pass left about 1,700 markers, the
second 4, and three to five stayed, M3 and M4 spacing to VSS on
``u_sat_tester/operand_b[1]``, ``u_sat_tester/net995`` and net3078. The
run took 41.8 minutes at four threads and peaked at 10.1 GB.

The sign-off command judged a database finished from this result, outside
make (``--only slack,electrical,clocks,lvs,placement,routing,equiv``).
slack and electrical passed every item and failed only on the four tile
rows in ``signoff/pending`` that nothing failed under. placement, lvs and
equiv passed. routing failed on the markers::

   fail rules/Metal_Spacing/M3: 1 in routing/violations.txt: VSS and u_sat_tester/operand_b[1] at 25.733 44.837 um
   fail rules/Metal_Spacing/M4: 1 in routing/violations.txt: VSS and u_sat_tester/operand_b[1] at 28.380 30.222 um

clocks did not finish and drc was not run. The stage therefore stays off
(``eco_repair 0``), and the tile's hand-off remains ``tile_full_3``.

5. The Stage in the Flow (tile_full_4)
======================================

The cause of the stuck markers was read from the marker spots. Each lay
beside a power via stack, where a signal via or wire sat one track off the
stack's landing pad, and two of the three nets had been rerouted only
because a cell on them had changed Vt. The stage now gives such nets their
wiring back from the starting database, so 326 nets are routed again
instead of 676, and its last passes rip up the nets near each marker as
well as the marker's own.

``make tile-eco FLOW_THREADS=4`` was run with the scripts of e8803cf on a
copy of the build folder of ``tile_full_3``. Only the ECO stage ran, since
the stamps of the earlier stages matched. It took 38.6 minutes and peaked
at 14.3 GB. The first detailed-route pass left 1,048 markers, the
marker-only passes 2 (M2 spacing, stuck for seven passes), and the first
pass with rip-up near the markers none. Finish and views followed, and the
result is ``tile_full_4``.

.. table:: tile_full_4 against tile_full_3 (sign-off figures)

   ===========================  ==============  ==============
   Figure                       tile_full_3     tile_full_4
   ===========================  ==============  ==============
   Setup, func, SS (ps)         -20.6           +3.0
   Hold, func, FF (ps)          +5.9            +9.4
   Slew misses                  2               0
   Route markers                0               0
   Cells                        36,968          37,023
   SLVT share                   3.8%            4.2%
   Power (mW)                   7.126           7.132
   IR drop, worst rail          0.684%          0.684%
   Verdict                      SIGNOFF OPEN    SIGNOFF PASS
   ===========================  ==============  ==============

The whole sign-off run
(``signoff run signoff/ledger_tile.toml -j 4 --out build/signoff/ledger_tile_full_4``)
ended in::

   SIGNOFF PASS ledger_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A second whole run, ``signoff run signoff/ledger_tile.toml -j 8 --record``,
ended in SIGNOFF PASS with 27 checks and wrote the tile's 13 figures to
``runs/signoff.csv`` (setup slack +3.0 ps, hold slack +9.4 ps, 7.132 mW).
The DRC deck found no marker outside the rules that stock blocks break too
(14,212 markers there). The tile's LEF is byte-identical to that of
``tile_full_3``. The stage was run once in the flow, so its repeatability
has not been shown, and its peak memory exceeded the 10 GB that was aimed
at, because after a DRT-1231 stop in the first marker-only pass the router
held 12 to 14 GB.
