.. ----------------------------------------------------------------------------
.. 2026-12-26_tile_full_6.rst: the tile of the result-port change
.. ----------------------------------------------------------------------------

===========================================
ledger_tile Layout of 468d12e (tile_full_6)
===========================================

1. What Was Run
===============

The machine had been replaced, so the build folder was empty. ``make
tile-views FLOW_THREADS=8`` started at 22:48 on the working tree that became
468d12e and 3abb440 (the tile's RTL with the result port that loads finished
threads in turn, the tile SDC's corrected comment and GDS without date
records; no tile flow input changed after the start). Synthesis to detailed
route ran from 22:48 to 23:37. The ECO stage then failed three times before
it passed, each time on a fault of its own scripts (section 3), and was run
again after each fix.

2. Stage Figures
================

Stage metrics (the flow's own estimates; times in ps):

.. table::

   ===================  =======  =========  =======  ======  =====
   Stage                WNS      TNS        Hold     Cells   SLVT
   ===================  =======  =========  =======  ======  =====
   place                1.4      0.0        14.9     33,584  3.8%
   cts                  0.4      0.0        9.9      36,457  3.9%
   global_route         -51.5    -1,071.7   -20.3    36,457  3.9%
   after its repair     0.2      0.0        -3.4     36,847  4.0%
   route, extracted     -29.4    -62.9      -1.7     36,847  4.0%
   ECO, first session   10.1     0.0        8.3      36,965  4.2%
   ===================  =======  =========  =======  ======  =====

Placement utilization was 58.34%. Detailed route ended with 0 violations.
The ECO's repair session swapped 79 cells to another Vt, 4 drivers of slow
nets to SLVT, and added 118 cells, and its extraction read no pin over the
slew or capacitance limit.

3. ECO Faults and Fixes
=======================

First run. The first router pass of the ECO stopped with DRT-1231 on the SE
pin of ``g_thread[1].u_context/entry_q[182]_reg`` (scan-enable net
``net2969``). ``eco_drt.tcl`` listed the net and went on with a partly wired
database, and the second session's extraction then wrote a SPEF whose
``*CONN`` sections were empty for four nets (``STA-1670 ... syntax error``).
Fix: ``eco_stage.sh`` now runs the repair and route sessions again, up to
three times, whenever a router session stops on a pin without access point,
and the repair session routes the listed nets from scratch.

Second run. The first session ended with 6 markers after every pass (4 Metal
Spacing between signal nets and VSS on M3 near x = 23.03 and 25.73 um, 2
Recheck on the scan-enable net ``net2959``). The second session failed at
once with ``eco: net u_sat_tester/g_unit[4].u_multiplier/net1441 at a Metal
Spacing marker not found``: the marker report keeps the backslashes of
escaped brackets as odb stores the name, and the script read the sources as
a Tcl list, which drops them. The message went to the session's standard
output, which the stage discards, so only a run by hand showed it. Fix: the
sources are split on blanks in ``eco_drt.tcl`` and ``eco_recheck.tcl``.

Third run. The second session gave ``net2959`` its wiring of the routed
database back, and its first pass stopped with DRT-1231 on that net; the
rule check then found 100 session markers. The stage's new retry would have
repeated the same sessions, so the run was stopped. Fix: the second session
routes a net listed by an earlier DRT-1231 stop again instead of restoring
its old wiring.

4. ECO Result and Views
=======================

The fourth run of the stage (02:12 to 03:05) gave the same first session,
6 markers after every pass. The second session routed ``net2959`` again,
gave the four other nets their old wiring back and ended with 2 Recheck
markers on ``net2959``; the router's rule check found no marker within 1 um
of them (370 elsewhere, which the sign-off routing check judges) and the
database became the stage result. Extracted: +11.2 ps setup at SS, +9.4 ps
hold at FF, no pin over the slew or capacitance limit, 118 cells added, 79
Vt swaps, SLVT 4.2%. The finish and views stages ran to 03:08. The run did
not pass through the stage's new repeat (section 3), because both nets
were listed from the earlier runs; a run from an empty build folder would
use it.

5. Sign-off and Project Checks
==============================

``signoff run signoff/ledger_tile.toml -j 4 --record`` (03:09 to 03:26,
beside the top's floorplan and placement) passed 26 checks and failed one:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 906 s
           fail slew/func/TT: 82.958 ps (at most 60), g_thread[1].u_context/free_q_reg/CLK; 3 of 4011 pins over
   SIGNOFF FAIL ledger_tile (not signed off): 26 passed; failed: clocks

Setup +12.7 ps and hold +9.4 ps, DRC, LVS, routing, IR drop, power (7.06
mW), equivalence and gate-level simulation pass. The slow pins hang on
``clknet_leaf_2_clk_core_regs``, a leaf of one BUFx12f at x = 20.6 um whose
ten sinks reach from x = 8.7 to 50.4 um, although the tree's clusters are
set to 25 um. The two far sinks, the ``free_q`` flops of threads 1 and 2,
were SDFHx1 after the tree and SDFHx4 in SLVT in the final database, sized
up by the later timing repairs. The miss is listed in ``signoff/pending``.

The tree was then built again in a scratch folder from tile_full_6's
placement with the clusters 15 um across instead of 25 um (``make tile-cts``
only). The farthest clock pin of any ``clk_core`` leaf is then 18.7 um from
its buffer (Manhattan), against 34.7 um before, and the stage's WNS and hold
are unchanged (+0.5 and +9.9 ps). The setting is taken into the flow; the
tile has not been routed or signed off with it.

The project's own checks on the final database: the scan shift passes
through all 8 chains (501 to 502 flops). The floorplan check found two
failures. The corridor failure was a fault of the check: it kept a
reference to the path iterator's one shape object, so every box of a wire
read as the last, and it counted 477 and 591 M6 shapes in the debug-bus
corridor of the routed and final databases where there are none. Copying
each box gives 0; one M6 wire added by script in the corridor then fails
it (``1 signal shapes``). Utilization reads 62.63% on the final database
against 58 +- 1 (58.34% placed), which is listed in ``signoff/pending``.

6. Not Run
==========

The top's flow on these views started at 03:09 with ``make signoff
SIGNOFF_THREADS=8`` and was in its placement stage when this record was
written. There the repair on global-route wires, with BUFx2 and BUFx3 kept
out, reached +30.5 ps setup at SS (margin 30 ps), with the dispatcher's
product registers and the collector's counters as the worst endpoints and
no bank response path among them; hold at -11.8 ps was still to be
repaired. This top run is ``top_full_8`` in ``runs.csv``. Its placement
ended at +60.4 ps setup and +9.7 ps hold, and its clock tree at +7.8 ps
setup and -8.1 ps hold (``top_full_7``: +1.5 and +10.0 ps), which the global
route stage repairs. Global route had started when this record was written,
and the session's end stops the run. The tile's views will change when
the clock slew is fixed, which will run the top again from synthesis.
