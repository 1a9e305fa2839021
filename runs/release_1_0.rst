Release 1.0 from a clean checkout
=================================

We cloned the repository into an empty folder, checked out commit ccfcfd3
(tagged ``release-1.0``), and ran with an empty ``build`` folder and
an empty ``HOME``::

  make signoff THREADS=8

The target rebuilt both levels from the RTL and gathered their hand-off
views, ran the project's own checks on the final layouts, gave SIGNOFF PASS
at both levels with the release bars, and then measured the power ratios at
SS and FF. It took 49 minutes and ended with exit status 0.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       3 of 3 items passed, 18 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prf_tile: 29 passed; not applicable: lock, frozen, macros, antenna, levels

   PASS  rebuilt      10 of 10 items passed, 32 s
   PASS  slack        36 of 36 items passed, 72 s
   PASS  drc          3 of 3 items passed, 939 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 70 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS prf_top: 31 passed; not applicable: lock, frozen, antenna

The figures equal those of the separate release runs
(``prf_tile_release.rst``, ``prf_top_release.rst``): setup +22.3 ps and
hold +10.3 ps in the tile, setup +72.7 ps and hold +10.6 ps in the top,
die areas of 5,101 um2 and 54,102 um2 within their goals. The ``lock``
check was not applicable, because a clean checkout has no locked copy to
compare against. The lock was compared in the working tree before commit
ccfcfd3 (``signoff lock``, LOCK PASS).

Own checks
----------

.. code-block:: text

   flat SS: setup +61.8 ps, hold +33.4 ps: PASS
   flat SS: 15686 port registers on clk within 9.9 ps of their mean 537.8 ps, limit 58.8 ps: PASS
   flat FF: setup +294.0 ps, hold +11.0 ps: PASS
   PASS TT idle / workload = 3.8% (limit 15%)
   PASS TT half / workload = 57.5% (limit 60%)
   PASS SS idle / workload = 5.6% (limit 15%)
   PASS SS half / workload = 58.4% (limit 60%)
   PASS FF idle / workload = 3.8% (limit 15%)
   PASS FF half / workload = 57.6% (limit 60%)
   reset RTL: 6 of 6 outputs known after reset, 128 register tags read: PASS
   chains {32: 317, 33: 317, 34: 317, 35: 318, 36: 219, 37: 219}: PASS
   scan shift: 4 of 4 chains (494 to 494 flops) shift with the expected length and polarity: PASS
   scan shift: 38 of 38 chains (219 to 494 flops) shift with the expected length and polarity: PASS
   reset final prf_top: 6 of 6 outputs known after reset, 128 register tags read: PASS
   SLVT 0.0% of 163,035 cells in prf_top with every instance of its levels, limit 28% at every level: PASS
   gated flops 99.6% (17,449 of 17,515: 8 x prf_tile and prf_top), limit 95%, ...: PASS

At commit ccfcfd3, the ``make signoff`` target did not run the ``GATE_FORCE``
latency bench by itself (it does from commit 7af2181). Sign-off ran it on a
clean copy before planting its fault, and we ran it once more in the same
checkout after the target:

.. code-block:: text

   GATE_FORCE latency: 204 writes, sync at edge 2: 192, edge 3: 12, tile_en one edge later: 204 of 204: PASS

Views against the manifest
--------------------------

The rebuilt DEFs are byte-identical to the ones that the separate runs
judged, and so is every gathered view. The manifest that ``make handoff``
wrote equals the committed ``handoff/manifest.txt``, and the MD5 of each of
its 27 files, read again from ``build/handoff``, equals the manifest's:

================  ================================  =========
file              MD5                               manifest
================  ================================  =========
prf_tile.def      413b73c4762d6da558c6ec0216ad26a9  equal
prf_tile.gds      db74c419a148686e5089f6c5e41e3bb3  equal
prf_top.def       6bd83265f756c4d07e4df048f6289679  equal
prf_top.gds       dc0a1e592a03fca17356387336960ab8  equal
prf_tile_*.spef   e66bc481258fe2cb82a1e8098d64aef9  equal
prf_top_*.spef    8de336e1acc728c98c759c7abd2953cb  equal
================  ================================  =========

A trial of the same target on commit 8da5275 had failed ``rebuilt`` at the
top, because the two builds' GDS differed in their dates alone. Commit
fa889a1 writes the GDS with zero dates, and the release run then held.

CI (``.ci/run``) passed on commit ccfcfd3 from a clean clone with an empty
``HOME``, in 9 minutes 48 seconds.
