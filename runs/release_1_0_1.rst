Release 1.0.1 from a clean checkout
===================================

We cloned the repository into an empty folder beside the folder that holds
the specification's locked limits, checked out commit 188c206, and ran with
an empty ``build`` folder and an empty ``HOME``::

  make signoff THREADS=8

The target rebuilt both levels from the RTL and gathered their hand-off
views, held the views against flat timing, ran the project's own checks on
the final layouts, gave SIGNOFF PASS at both levels with the release bars,
and then measured the power ratios at SS and FF. It took 3,995 s (67
minutes) and ended with exit status 0. Three DRC draws of the top and the
seed screening (``runs/drc_windows.rst``) ran beside it on the same
15 cores, so the time is longer than on a quiet machine.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS prf_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS prf_top: 32 passed; not applicable: frozen, antenna

``lock`` passed at both levels (2 of 2 items), since the locked limits lay
beside the checkout. ``rebuilt`` passed with 4 items at the tile and 6 at the
top: the LEF, SDC and scan chain files, the top's bump map and the
manifest. ``faults`` caught all 3 of the tile's planted faults and all 8 of
the top's, the two release faults included (``flat_late_path`` and
``view_pin_capacitance_lost``). ``record`` held 19 and 20 figures within 2%
of ``runs/signoff.csv``.

===========================  ==================  ==================
figure                       ``prf_tile``        ``prf_top``
===========================  ==================  ==================
setup at SS                  +22.3 ps            +72.7 ps
hold at FF                   +10.3 ps            +10.6 ps
static IR drop (worst net)   0.339%              0.847%
die area                     5,101.0 um2         54,102.1 um2
DRC (sign-off's own draw)    0 of 36 windows     0 of 112 windows
mutants, all / control       29 of 30, 20 of 20  29 of 30, 20 of 20
coverage                     lines 100%          lines and branches 100%
===========================  ==================  ==================

The one survivor of each draw is the one that the project's own runs show
(see "Own checks"): the tile gate's test enable stuck at 1 at the tile, and
the idle counter's carry into bits 31:24 at the top.

Own checks
----------

As printed in the run's log; the long lines of the flat timing and mutant runs are shortened where "..." stands:

.. code-block:: text

   prf_tile views against flat timing, limit 1.0 ps optimistic: 0 faults: PASS
   prf_top views against flat timing, limit 1.0 ps optimistic: 0 faults: PASS
   flat SS: setup +61.8 ps, hold +33.4 ps: PASS
   flat SS: 15686 port registers on clk within 9.9 ps of their mean 537.8 ps (worst ...), limit 58.8 ps: PASS
   flat FF: setup +294.0 ps, hold +11.0 ps: PASS
   PASS TT idle / workload = 3.8% (limit 15%)
   PASS TT half / workload = 57.5% (limit 60%)
   reset RTL: 6 of 6 outputs known after reset, 128 register tags read: PASS
   GATE_FORCE latency: 204 writes, sync at edge 2: 192, edge 3: 12, tile_en one edge later: 204 of 204: PASS
   sign-off testbench, rtl: 12 of 12 runs pass (17 s): PASS, as expected
   sign-off testbench, row_clock_inverted: 8 of 12 runs pass, failing: ... (the four late-input runs) (16 s): FAIL, as expected
   idle_carry, rtl: Idle carry: 4 snapshots of 13 counters, 0 wrong (0 s): PASS, as expected
   idle_carry, idle_carry_reset_inverted: Idle carry: 4 snapshots of 13 counters, 2 wrong (0 s): FAIL, as expected
   gate_edges, rtl: Tile clock edges: idle 200 cycles: 0 0 0 0 0 0 0 0; traffic 40 cycles: 9 9 9 9 9 9 9 9 of 9 expected; ...: PASS, as expected
   gate_edges, tile_gate_test_enable_stuck: Tile clock edges: idle 200 cycles: 200 200 200 200 200 200 200 200; ...: FAIL, as expected
   chains {32: 317, 33: 317, 34: 317, 35: 318, 36: 219, 37: 219}: PASS
   scan shift: 4 of 4 chains (494 to 494 flops) shift with the expected length and polarity: PASS
   scan shift: 38 of 38 chains (219 to 494 flops) shift with the expected length and polarity: PASS
   reset final prf_top: 6 of 6 outputs known after reset, 128 register tags read: PASS
   SLVT 0.0% of 163,035 cells in prf_top with every instance of its levels, limit 28% at every level: PASS
   gated flops 99.6% (17,449 of 17,515: 8 x prf_tile and prf_top), limit 95%, prf_tile with 2 gate levels under one tile gate: PASS
   PASS SS idle / workload = 5.6% (limit 15%)
   PASS SS half / workload = 58.4% (limit 60%)
   PASS FF idle / workload = 3.8% (limit 15%)
   PASS FF half / workload = 57.6% (limit 60%)

Views against the manifest
--------------------------

``make handoff`` wrote the manifest again in ``build/handoff/``, and it
equals the committed one byte for byte. All 27 files that it lists match
their MD5 (``md5sum -c`` on the committed manifest's column, 27 OK). Among
them:

======================  ==================================
file                    MD5
======================  ==================================
``prf_tile.def``        ``413b73c4762d6da558c6ec0216ad26a9``
``prf_tile.gds``        ``db74c419a148686e5089f6c5e41e3bb3``
``prf_top.def``         ``6bd83265f756c4d07e4df048f6289679``
``prf_top.gds``         ``dc0a1e592a03fca17356387336960ab8``
``prf_top.v``           ``1766ef846667fc1173e445e80c59da14``
``prf_top_slow.lib``    ``738bd1f0df51bd3df485abbf15179ff0``
``prf_top_fast.lib``    ``f7cd43b689059f1a0c5d3b14180c18b9``
======================  ==================================

The DEF and GDS of both levels are those of release 1.0. The top's Liberty
files are new, written flat.

What this run did not cover
---------------------------

- The DRC check drew its own sample of windows at each level (36 of 60 at
  the tile, 112 of 559 at the top). The rest of the top's windows are drawn
  by the separate seeded runs of ``runs/drc_windows.rst``.
- CI (``.ci/run``) is a separate run, recorded in the README.
