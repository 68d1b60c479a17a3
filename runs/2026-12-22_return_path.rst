..
   ----------------------------------------------------------------------------
   2026-12-22_return_path.rst: round-trip figure with one more return register
   ----------------------------------------------------------------------------

=======================================
Fetch Round Trip With a Return Register
=======================================

1. Run
======

The top bench derives ``fetch_round_trip_cycles`` from the latency difference over the depth difference, less
one. To show that the figure counts the fetch pipeline and nothing else, a copy of commit 903836e was patched
with one more register stage on every bank output (``rsp_valid``, ``rsp_thread`` and ``rsp_data``), and the top
bench was run on it. The patch is kept as ``tests/cases/return_path/extra_register.patch`` and the run is repeated
as follows::

   git archive HEAD --prefix=copy/ | tar x -C /tmp
   cd /tmp/copy && patch -p1 < tests/cases/return_path/extra_register.patch
   signoff run signoff/ledger_bvh.toml --only bench --out build/return_path

2. Result
=========

Every one of the 16 bench items passed on the patched copy. The figures compare with the unpatched design
(ci_183a0a9) as follows.

.. table:: Bench figures with and without the extra return register

   ================================  ==========  ==========
   Figure                            Design      Patched
   ================================  ==========  ==========
   ``fetch_round_trip_cycles``       4           5
   ``bank_words_per_cycle``          3.357       3.266
   ================================  ==========  ==========

The round trip moved by exactly one cycle, which closes the open part of finding R5. The sustained rate fell by
2.7%, because each thread waits one cycle longer for every word. The patched RTL was not synthesized.
