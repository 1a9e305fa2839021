Checks of the 950 MHz grade seen to fail
========================================

Each check written for the grade was run once on a bad input and once on
the real one, on the grade's release layouts (commit 0e9c3f8), with the
outputs below. The grade's own checks of timing, scan, reset, SLVT, gating
and views are also planted as faults in the grade's sign-off
configurations, where sign-off sees each fail on a damaged copy.

Release inputs (G1)
-------------------

``make release-inputs`` with a comment appended to ``flow/prf_tile/config.mk``
and not committed, then on the clean tree::

    FAIL release inputs: 1 change to the 58 input paths (77 files) since 90ac97a
    PASS release inputs: 58 input paths (77 files) unchanged since 90ac97a, none changed in the checkout

The check also fails where git, the repository or the commit is missing,
and fetches the commit in a shallow clone.

Tile area after synthesis (G3)
------------------------------

``make grade-synth-check`` with ``GRADE_TILE_REPORT`` pointing at a copy of
the synthesis report whose area reads 2360.000 um2, then on the real one::

    FAIL grade tile cell area 2360.000 um2 against 2332.479 um2 of release 1.1: +1.18% (limit +0.9%)
    PASS grade tile cell area 2351.112 um2 against 2332.479 um2 of release 1.1: +0.80% (limit +0.9%)
    PASS grade tile die 113.238 x 45.360 um = 5136.5 um2 at 52% and 2.5:1 (limit 5150 um2)

Power at the grade's period (G5)
--------------------------------

``make grade-power-report`` on a copy of the grade's power runs whose four
bench logs were set to read 1.176 ns by ``tests/faults/bench_period.py``
(the sign-off fault ``power_runs_at_release_period`` does the same)::

    FAIL period workload: the bench ran at 1.176 ns, not 1.052 ns (.../window.log)
    FAIL period workload: the bench ran at 1.176 ns, not 1.052 ns (.../workload.sim.log)
    FAIL period half: the bench ran at 1.176 ns, not 1.052 ns (.../half.sim.log)
    FAIL period idle: the bench ran at 1.176 ns, not 1.052 ns (.../idle.sim.log)

On the real runs the report prints ``period 1.052 ns in every bench run (4
logs)`` and the ratios (6.5% idle and 59.0% half load at SS).

Not covered
-----------

- The power check reads the period from the bench's logs beside the dumps,
  not from the power logs, which carry none.
- ``make grade-synth-check`` reads the grade's synthesis as it stands and
  does not rebuild it, because the layout runs from it.
