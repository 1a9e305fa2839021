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
hold), which the derivative's flat check now holds. Its clean-checkout run
of ``make signoff`` follows below once it has ended.
