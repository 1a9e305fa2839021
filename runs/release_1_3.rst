Release 1.3 sign-off
====================

Release 1.3 is the power recovery of the 850 MHz block, built beside
releases 1.1 and 1.2. This record holds the sign-off runs on its release
layouts and the clean-checkout run of the release commit.

Runs on the release layouts
---------------------------

The layouts of commit f080ddc (tile DEF MD5 1623951c, top DEF MD5 02e22fa1)
were signed off with their figures recorded, the tile first, since the top's
``levels`` and ``power`` checks read the tile's run.

==================================================  =====================  ======================
run                                                 verdict                figures
==================================================  =====================  ======================
``signoff run signoff/prf_tile_lp.toml --record``   SIGNOFF PASS, 29       setup +32.0 ps, hold
                                                    checks                 +11.4 ps, IR 0.392%,
                                                                           ``power_mw`` 3.568
``signoff run signoff/prf_top_lp.toml --record``    SIGNOFF FAIL, 30       setup +55.4 ps, hold
                                                    checks passed,         +10.2 ps, IR 0.931%,
                                                    ``faults`` 4 of 5      ``power_mw`` 33.048
==================================================  =====================  ======================

The top's run failed one planted fault of its own making: the fault
``lp_power_ratio_above_goal`` was caught (the table printed ``FAIL
release-1.3 goal TT seed 2 half / workload = 59.43% (goal 57%)``), but its
expected line was the per-report one, which the table's target does not
print. The expected line was corrected, and ``signoff run
signoff/prf_top_lp.toml --only faults`` then passed 5 of 5 (two more are
planted only with the release bars). The top's run passed ``rebuilt``
(6 views of ``handoff/release-1.3``), ``levels``, ``goals`` (setup, hold,
``power_mw``, both outline goals and the throughput), ``power``, ``ir``,
``drc`` and ``lvs``.

The project's own checks on these layouts (``make lp-own-checks``): flat
timing +35.2 ps setup at SS and +10.5 ps hold at FF, with the port registers
within 32.5 ps of their mean at SS (limit 58.8 ps); scan shift through all
38 chains; the four-state reset simulation (6 of 6 outputs known, 128 tags
read); SLVT 0.0% of 162,217 cells; 99.6% of flops gated with two gate levels
above every tile flop; both levels' views within 1 ps of flat timing at
every port at SS and FF. ``make lp-mutant-runs``, added in commit de0e4e0
after these runs, passes on the recovery's sources and fails on the top's
one survivor (idle counter 7's carry reset term inverted: 2 of 4 snapshots
wrong).

Clean-checkout run
------------------

The release commit is 52ec706: the layouts' inputs of f080ddc, the records
of the runs above, ``make signoff`` running release 1.3 beside releases
1.0.1 to 1.2, and the mutant run on the recovery's sources. It was cloned
into a new folder with an empty ``build/`` and the locked files beside it,
and ``make signoff THREADS=8`` ran with an empty ``HOME``. It ended after
159 minutes 57 seconds (9,597 s) with exit 2, on its last step, ``make
lp-power-seeds``, whose table fails release 1.3's own goal at SS for seed 3::

    FAIL goal SS seed 3 half / workload = 57.08% (goal 57%)
    FAIL release-1.3 goal SS seed 3 half / workload = 57.08% (goal 57%)
    make[1]: *** [scripts/power_seeds.mk:78: lp-power-seeds] Error 1

That is the open goal of ``signoff/pending``, and every step before it
passed: the rebuild and sign-off of releases 1.0.1, 1.1 and 1.2 and their
own checks, release 1.3's build, own checks and sign-off beside them, and
release 1.1's nine power reports against ``lp/release-1.1-power.txt``.
Every configuration ran with the release bars:

==================================  ==============================================  ===========
configuration                       verdict                                         release
==================================  ==============================================  ===========
``signoff/prf_tile.toml``           SIGNOFF PASS, 30 checks, ``record`` 19 of 19    1.0.1
``signoff/prf_top.toml``            SIGNOFF PASS, 32 checks, ``record`` 20 of 20,   1.0.1
                                    ``faults`` 8 of 8
``signoff/prf_top_eco.toml``        SIGNOFF PASS, 33 checks, ``record`` 20 of 20    1.1
``signoff/prf_tile_950.toml``       SIGNOFF PASS, 30 checks, ``record`` 19 of 19    1.2
``signoff/prf_top_950.toml``        SIGNOFF PASS, 32 checks, ``record`` 20 of 20    1.2
``signoff/prf_tile_lp.toml``        SIGNOFF PASS, 30 checks, ``record`` 19 of 19,   1.3
                                    ``goals`` 4 of 4
``signoff/prf_top_lp.toml``         SIGNOFF PASS, 32 checks, ``record`` 20 of 20,   1.3
                                    ``goals`` 6 of 6, ``faults`` 7 of 7,
                                    ``rebuilt`` 6 of 6
==================================  ==============================================  ===========

Each built manifest equals its committed copy, and every MD5 that it lists
matches the file built in the run:

====================================  =============
manifest                              MD5s equal
====================================  =============
``handoff/manifest.txt``              27 of 27
``handoff/release-1.1/manifest.txt``  27 of 27
``handoff/release-1.2/manifest.txt``  27 of 27
``handoff/release-1.3/manifest.txt``  27 of 27
====================================  =============

Release 1.3's DEFs came out as built in development (tile 1623951c, top
02e22fa1), as did the grade's (tile b8be79aa, top adb994ab). Release 1.3's
own checks in the run (``make lp-own-checks``): the top's chains by
length, SLVT 0.0% of 162,217 cells, 99.6% of flops gated with two gate
levels in every tile, scan shift through 4 of 4 tile chains and 38 of 38 top
chains, the mutant run (0 of 4 snapshots wrong on the recovery's sources, 2
wrong on the mutant), the four-state reset simulation (6 of 6 outputs, 128
tags), flat timing (+35.2 ps setup at SS, +10.5 ps hold at FF, port
registers within 32.5 ps of their mean at SS against 58.8 ps), and both
levels' views within 1 ps of flat timing. Its power at three seeds and
three corners repeated the table of runs/power_seeds.rst to the last digit.

In that run the table printed no line for its comparison with release
1.1's full load once another item had failed. The comparison was made and
found nothing, which the figures confirm (half load at most 17.049 mW
against 57% of 30.239 mW at SS for seed 3, full load below release 1.1's
everywhere). Since then (after the release commit) ``scripts/power_seeds.py``
prints that verdict whatever else fails, and was seen to fail on the run's
reports with the share set to 56%.
