Release 1.4 sign-off
====================

Release 1.4 is the derivative at 96 registers, built beside releases 1.0.1
to 1.3. This record holds the sign-off runs on its release layouts and the
clean-checkout run of the release commit.

Runs on the release layouts
---------------------------

The release layouts are the derivative's first routed layouts, of commit
444b403 (tile DEF MD5 e9ec713e, top 7e0f9753). The tile and then the top
were signed off with their figures recorded (runs/derivative_96.rst). The
top's first run failed only its two planted faults on the power table,
which needed the reference table and the TT reports that did not exist
yet. Once ``make r96-power-reference`` and ``make r96-power-seeds`` had
run, the top was signed off again with the release bars:

==================================================  =====================  ======================
run                                                 verdict                figures
==================================================  =====================  ======================
``signoff run signoff/prf_tile_r96.toml --record``  SIGNOFF PASS, 29       setup +34.6 ps, hold
                                                    checks                 +9.6 ps, IR 0.352%,
                                                                           ``power_mw`` 3.228
``signoff run signoff/prf_top_r96.toml --record``   SIGNOFF FAIL, 30       setup +41.1 ps, hold
                                                    checks passed,         +5.8 ps, IR 0.775%,
                                                    ``faults`` 4 of 6      ``power_mw`` 30.087
``signoff run signoff/prf_top_r96.toml --release``  SIGNOFF PASS, 32       the same figures
                                                    checks, ``faults``
                                                    8 of 8, ``record``
                                                    20 of 20
==================================================  =====================  ======================

The top's release run passed ``rebuilt`` (the 6 views of
``handoff/release-1.4``), ``levels``, ``goals`` (7 of 7), ``power``,
``ir``, ``drc``, ``lvs`` and all eight planted faults, among them the
bench-count fault and the two on the power table against the reference.
The project's own checks on these layouts all passed (runs/derivative_96.rst).

Clean-checkout run
------------------

The release commit is 040e376: the layouts' inputs of 444b403, the records
of the runs above, and the floors of flat timing (+31 ps setup at SS, +5 ps
hold), which the derivative's flat check now holds. It was cloned into a
new folder with an empty ``build/`` and the locked files beside it, and
``make signoff THREADS=8`` ran with an empty ``HOME``. It rebuilt releases
1.0.1 to 1.2 in one make and releases 1.3 and 1.4 one after the other in a
second, then ran the three power tables side by side. It ended after 141
minutes 45 seconds (8,505 s) with exit 2, because release 1.3's table fails
that release's own goal at SS for seed 3, as before::

    FAIL release-1.3 goal SS seed 3 half / workload = 57.08% (goal 57%)
    make[1]: *** [scripts/power_seeds.mk:78: lp-power-seeds] Error 1
    make: *** [Makefile:402: signoff] Error 1

Every other step passed. All nine configurations ran with the release bars:

==================================  ==============================================  ===========
configuration                       verdict                                         release
==================================  ==============================================  ===========
``signoff/prf_tile.toml``           SIGNOFF PASS, 30 checks, ``record`` 19 of 19    1.0.1
``signoff/prf_top.toml``            SIGNOFF PASS, 32 checks, ``record`` 20 of 20    1.0.1
``signoff/prf_top_eco.toml``        SIGNOFF PASS, 33 checks, ``record`` 20 of 20    1.1
``signoff/prf_tile_950.toml``       SIGNOFF PASS, 30 checks, ``record`` 19 of 19    1.2
``signoff/prf_top_950.toml``        SIGNOFF PASS, 32 checks, ``record`` 20 of 20    1.2
``signoff/prf_tile_lp.toml``        SIGNOFF PASS, 30 checks, ``record`` 19 of 19    1.3
``signoff/prf_top_lp.toml``         SIGNOFF PASS, 32 checks, ``record`` 20 of 20    1.3
``signoff/prf_tile_r96.toml``       SIGNOFF PASS, 30 checks, ``goals`` 5 of 5,      1.4
                                    ``faults`` 3 of 3, ``record`` 19 of 19
``signoff/prf_top_r96.toml``        SIGNOFF PASS, 32 checks, ``goals`` 7 of 7,      1.4
                                    ``faults`` 8 of 8, ``record`` 20 of 20
==================================  ==============================================  ===========

Release 1.4's layouts came out as in development (tile DEF MD5 e9ec713e,
top 7e0f9753), and so did release 1.3's (1623951c, 02e22fa1). The five
gathered manifests equal the committed ones (``handoff/manifest.txt`` and
those of ``release-1.1`` to ``release-1.4``), 27 of 27 MD5s each, and
``build/handoff_r96/manifest.txt`` equals ``handoff/release-1.4/manifest.txt``
line for line.

Release 1.4's steps in that run (``build/r96-signoff.log``):

- the bench rule (``PASS bench count 96 in 2 files``) and the trace check at
  96 registers (228, 883 and 2,787 compared cycles);
- every own check: chains, SLVT 0.0% of 148,147 cells, 99.6% of flops
  gated, scan shift through 38 chains, the four-state reset simulation,
  the six mutant outcomes as expected, flat timing with its floors (setup
  +41.0 ps at SS, hold +6.3 ps at FF, port registers within 45.0 ps), and
  the views at one slew and load and at three slews and three loads in
  both modes;
- the power table at TT before the sign-off and at all three corners after
  it, figure for figure as in runs/power_seeds.rst, with every goal met.

Release 1.3's flat timing logs of the same run were read again with the
floors that its check took after the release commit: setup +35.2 ps at SS
and hold +10.5 ps at FF, both passing.
