..
   ----------------------------------------------------------------------------
   2026-12-22_mutants.rst: mutant survivors of both benches
   ----------------------------------------------------------------------------

==============================
Mutant Survivors of ci_183a0a9
==============================

1. Result
=========

The landing run ``ci_183a0a9`` (``make ci`` in a clean clone of 183a0a9) ran the sign-off command's mutant check at
the default seed on both levels. The figures are listed below.

.. table:: Mutants caught

   =======  ==================  ======================  ============
   Level    All modules         Control logic           Bar
   =======  ==================  ======================  ============
   Tile     28 of 30            20 of 20                26 and 14
   Top      27 of 30            19 of 20                26 and 14
   =======  ==================  ======================  ============

The top passes by one mutant, so a single new survivor in a later draw would fail it. With ``--seed 2`` the benches
caught 29 of 30 (tile) and 28 of 30 (top) on the trees just before 700f5ea. That run was not repeated on 183a0a9.

2. Survivors
============

Each survivor at the top is listed below with the reason why no test from the specification catches it. None has a
test that was tried and failed.

.. list-table:: Surviving mutants at the top
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Mutant
     - Why it survives
   * - 1
     - ledger_dispatch_lane.sv:100, one bit of the free-thread choice stuck at 0
     - it only changes which free thread of a tile takes a query, which the specification leaves free
   * - 5
     - ledger_clock_gate.sv:22, the clock input of one gate stuck at 1
     - a gate clocked off its latch, whose registers still load on the enabled edges
   * - 14
     - ledger_collector.sv:174, carry into the upper half of the words counter stuck at 0
     - it needs 2^32 bank words read, far beyond a bench run
   * - 108
     - ledger_thread_context.sv:290, the saturation guard of the words counter (tile 1) stuck at 1
     - the tile bench's saturation run catches it at tile level, but a 65,535-word query takes about 11 s in the
       top bench, so it is left out there

At the tile, the survivors of the same draw are an internal compare that reads only a sign bit (proved equivalent by
a Yosys ``sat -prove`` in a scratch run) and a stack-entry clock-gate enable whose extra write lands above the stack
top (argued, not proved).

3. Before and After
===================

The per-tile reset registers of f119987 brought a new mutant (tile 10 never reset) that survived the earlier bench
and dropped the top to 25 of 30. The reset_core run now checks that no result of a query taken before a core reset
reaches the host outside the four-fabric-edge egress window, with every thread busy at the reset, which catches it.

.. table:: Top mutants before and after the reset check

   ==================  ==============  ==============
   Run                 Before          After
   ==================  ==============  ==============
   All modules         25 of 30        27 of 30
   Control logic       19 of 20        19 of 20
   ==================  ==============  ==============

4. Draw of CI at 542a741
========================

The result port and reset change of 468d12e changed the RTL, so CI at 542a741 drew new mutants. The tile caught 28
of 30 (20 of 20 in control logic) and the top 28 of 30 (19 of 20, one more proved equivalent). The tile's new
survivor in the result port's turn mask was caught by the tile bench's ``order`` run, added for it. The survivors
left are of the kinds in section 2.

.. table:: Survivors of CI at 542a741

   =====  =====  ==========================================================  =================================
   Level  Id     Mutant                                                      Same kind as
   =====  =====  ==========================================================  =================================
   top    1      ledger_dispatch_lane.sv:100, free-thread choice bit at 0    top 1
   top    7      ledger_clock_gate.sv:22, gate clock input at 1              top 5
   top    109    ledger_thread_context.sv:290, words saturation guard at 1   top 108
   tile   12     ledger_sat_tester.sv:547, sign-only compare bit at 1        the tile's compare survivor
   tile   21     ledger_thread_context.sv:133, stack-entry gate enable at 1  the tile's clock-gate survivor
   =====  =====  ==========================================================  =================================
