..
   ----------------------------------------------------------------------------
   2026-12-25_reset_split.rst: split resets and result stream, before and after
   ----------------------------------------------------------------------------

==================================
Split Resets and the Result Stream
==================================

1. Tests
========

Three tests of the top bench cover the faults that the mend of the reset
synchronizers, the ingress FIFO and the tile result port removes. They are
listed below.

.. list-table:: New tests of the top bench
   :header-rows: 1
   :widths: 20 56 24

   * - Test
     - Check
     - Rule
   * - ``result_stream``
     - 600 queries on an empty root, back to back, with ``m_axis_tready`` high at one fabric edge in four. Each query
       returns one record, and none waits more than three times the mean latency from its first beat to its record.
     - interface datasheet, section 11
   * - ``reset_core_split``
     - A core reset while query 0666 waits unread in the ingress FIFO behind barrier B1B1. No record of 0666 may
       leave, and barrier B2B2 after the reset counts 0 words, 0 queries and 0 drops.
     - interface datasheet, section 12; specification, section 5.2
   * - ``reset_fabric_split``
     - A fabric reset 50 ps after the edge that takes the last beat of query 0204. 0204 may only miss, 0201 to 0203
       return their own results at most once, 0205 after the reset returns once, and the barrier counts what the
       host saw.
     - interface datasheet, section 12

The sign-off command allows twelve bench runs, and the bench already had
twelve. Each new test therefore runs after an existing test in the same run
(``+test=reset_core,reset_core_split``), and starts from a quiet engine with
the bench's tag maps cleared. Every test can also run alone.

``+arrival=late`` models a reset synchronizer whose first plain flip-flop
(``resolve_q``) resolves late, on the fall and on the rise. The bench may not
reach inside the design, so the bench holds the design's reset pin one clock
period behind the host's instead. This moves the logic's reset by exactly one
edge and differs only in the ``m_axis_tvalid`` gate. The patch
``tests/cases/reset_split/late_resolve.patch`` forces ``resolve_q`` itself.
On the mended RTL both forms gave the same records at the same times for both
split tests at seven fabric phases from 0.05 to 1.2 ns.

2. Runs on d60a2ab
==================

The tests ran on a worktree of d60a2ab with the new testbench and
``design.json`` copied in. On that RTL the split tests pass unless the split
is injected, so ``tests/cases/reset_split/before_mend.patch`` applies it:

- ``reset_core_split``: ``u_ingress_fifo.core_up_q`` is forced low from
  50 ps after the core edge at which ``rst_core_n`` falls until the next core
  edge. That is the state left by a fall that ``core_up_q`` sees and the seek
  logic does not.
- ``reset_fabric_split``: the ingress storage slot written at the edge before
  the fall gets its old word back (the second beat of 0202). That is an edge
  that writes the write pointer but not the word.

The runs were made as follows::

   git worktree add WT d60a2ab
   cp tb/ledger_bvh_tb.sv design.json WT/ && cd WT
   patch -p1 < tests/cases/reset_split/before_mend.patch
   signoff run signoff/ledger_bvh.toml --only bench --out OUT

The bench check passed 11 of its 16 items, and the five that failed are the
five runs that hold a new test. Each test was also run alone with
``+test=NAME``, early and late. The failing lines were as follows::

   BENCH FAIL result_stream at 6652.120 ns: 12 results waited longer than 2157.7 core cycles
     (3.0 times the mean), the worst 4596.0
   BENCH FAIL reset_core_split at 871.620 ns: result 0180100000020666 of query 0666, which the
     core reset should have discarded
   BENCH FAIL reset_core_split at 891.620 ns: barrier b2b2 counters 2 words, 1 queries, 0 dropped;
     expected 0, 0, 0
   BENCH FAIL reset_fabric_split at 666.620 ns: result 0180100000020204 of query 0204 is a hit on
     triangle 1; it may only miss
   after the fabric reset: 0201 seen, 0202 seen, 0203 seen, 0204 seen; barrier adds 5 queries,
     10 words, 0 dropped

The result stream's mean latency was 719.2 core cycles. Twelve late results
fit one per tile, because the result port of d60a2ab always loads the lowest
finished thread, so a result of a higher thread can wait until the stream
drains. The split failures are the same at eight fabric
phases from 0.05 to 1.2 ns. Every existing test passed on d60a2ab with the
new testbench.

3. Runs on the Mended RTL
=========================

The mended RTL was the working tree on d60a2ab with ``resolve_q`` and
``rst_q`` in ``ledger_reset_sync``, the stop request of the ingress FIFO and
the round robin of ``ledger_result_port``. The bench's ingress checker still
forbids ``s_axis_tready`` from the first fabric edge of a fabric reset and
from the fourth fabric edge of a core reset, which is the timing of the
interface datasheet before the mend. The split tests stop on it::

   BENCH FAIL s_axis at 599.120 ns: TREADY high while the logic behind the port is in reset
   BENCH FAIL s_axis at 746.620 ns: TREADY high while the logic behind the port is in reset

The tests were run again with the checker set to the timing of the mended
interface datasheet, section 12. It then allowed ``s_axis_tready`` up to the third fabric edge of a fabric reset
and the fourth of a core reset, and results offered up to the fifth fabric
edge of a core reset. That checker was a trial, and section 4 gives the
checks that the bench now holds. The outcomes before and after the mend are listed below.

.. table:: Outcomes of the new tests

   ============================  ===================  ==============================  ==========================
   Run                           d60a2ab              Mended, bench checker           Mended, section 12 checker
   ============================  ===================  ==============================  ==========================
   ``result_stream``             fail, worst 4596.0   pass, worst 860.0, mean 719.2   pass
   ``reset_core_split`` early    fail with the split  fail, ``s_axis`` at 746.620 ns  pass, B2B2 counts 0, 0, 0
   ``reset_core_split`` late     fail with the split  fail, ``s_axis`` at 746.620 ns  pass, B2B2 counts 0, 0, 0
   ``reset_fabric_split`` early  fail with the split  fail, ``s_axis`` at 599.120 ns  pass, 0204 a miss, 5 seen
   ``reset_fabric_split`` late   fail, see section 4  fail, ``s_axis`` at 599.120 ns  pass, 0204 a miss, 5 seen
   ============================  ===================  ==============================  ==========================

With the section 12 checker the split tests passed at eight fabric phases
from 0.05 to 1.2 ns, early and late.

4. Bench Checks After the Reset Redesign
=========================================

The existing reset tests still held the port timing of the interface
datasheet before the redesign. Their windows are now counted from the pins as
section 12 states, and each takes the later bound wherever a synchronizer may
resolve late. The bench still reads only the ports. The changes are listed
below.

.. table:: Reset checks of the top bench

   ======================================  ==================================  ======================================================
   Check                                   Before                              After
   ======================================  ==================================  ======================================================
   ``s_axis_tready`` low, fabric reset     every edge while the pin is low     from the 4th fabric edge after the fall to the 4th
                                                                               after the rise
   ``s_axis_tready`` low, core reset       from the 4th fabric edge while      from the 4th fabric edge after the 4th core edge after
                                           the pin is low                      the fall to the 2nd after the 5th core edge after the
                                                                               rise
   earlier results after a core reset      offered within 4 fabric edges of    offer begun by the 4th fabric edge after the 4th core
                                           the fall, at most 4                 edge after the fall, with no count limit
   queries that must return nothing        taken before the fall               taken up to the 3rd fabric edge after the 4th core
                                                                               edge after the fall
   ``m_axis_tvalid`` in a fabric reset     low from the 2nd fabric edge        low 1 ps after the design's pin falls, and never
                                                                               raised while it is low
   shared fabric resets                    0.5 to 30 ns                        7.6 to 30 ns, and a shared pulse over fewer than
                                                                               three fabric edges fails the bench
   short fabric reset in ``write_reset``   0.6 ns, shared, barrier offered     0.6 ns with nothing offered, next beat from the
                                           at once                             3rd fabric edge after the fall
   ======================================  ==================================  ======================================================

Section 12 gives no count for the release of the fabric reset, so the bench
takes the fourth edge after the rise from the synchronizer of the
specification, section 5.2, as the interface datasheet does for the core in
section 10.2. A stop request that is held until the discarded beats are gone
has no bound at the ports, so the core window ends at its earliest bound. An
offer that begins on the first fabric edge after ``s_axis_tready`` falls is
taken as offered up to that edge.

The five earlier results at seed 2 come from a core reset whose pin fell at
13378.700 ns. A private run with a trace of the egress FIFO gave the times
below. The results were published at core edges 13369.375, 13371.875,
13374.375 and 13376.875 ns, and at 13379.375 ns, which is the first core edge
after the fall, before the logic entered reset on the second. The stop
request rose on the third core edge (13381.875 ns), ``s_axis_tready`` fell on
the second fabric edge after it (13384.680 ns), and the last result began its
offer on the next fabric edge (13387.180 ns)::

   tag   published (ns)   taken (ns)
   822d  13369.375        13379.680
   8235  13371.875        13382.180
   8219  13374.375        13384.680
   8227  13376.875        13387.180
   822c  13379.375        13392.180

Section 12 allows all five, so the limit of four was a fault of the bench, not
of the RTL. The earlier failure at 11.790 and 13.480 ns after the core reset
was the old window of four fabric edges from the fall. The missing barrier of
``write_reset`` followed a 0.6 ns reset that the host shared, which section 12
no longer allows.

The whole bench was run as follows::

   signoff run signoff/ledger_bvh.toml --only lock,design,bench --out OUT -j 4

Its summary lines before and after were::

   FAIL  bench        11 of 16 items passed, 30 s
   PASS  bench        16 of 16 items passed, 30 s

Each reset test was also run alone at eight fabric phases from 0.05 to
1.2 ns, seeds 1 and 3, early and late, and all 192 runs passed. Each new
window was checked by narrowing it in a private copy of the bench, which then
failed, and a private copy of the RTL whose ``m_axis_tvalid`` gate used the
clocked reset failed ``barrier_reset`` with "TVALID high after the sender's
reset was asserted".

5. Failed or Not Checked
========================

On d60a2ab the late variant of ``reset_fabric_split`` fails on the ingress
checker at 599.120 ns. That RTL stops ``s_axis_tready`` with the
asynchronously cleared flip-flop of the held pin, so the pin model does not
apply to it.

Before the changes of section 4, five of the twelve bench runs failed on the
mended RTL in existing tests, four of them before the new test of the run
started. Those failures were faults of the bench, and all twelve runs now
pass. The bench cannot see how long the core holds its stop request while it
discards beats, so it does not check that ``s_axis_tready`` rises again
promptly. The immediate ``m_axis_tvalid`` rule is exercised only where a record
is on offer when a fabric reset falls, which ``barrier_reset`` provides.

Gate-level simulation, coverage and mutants were not run with the new tests.
