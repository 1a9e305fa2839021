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
every port at SS and FF. ``make lp-mutant-runs``, added after the release
commit (de0e4e0), passes on the recovery's sources and fails on the top's
one survivor (idle counter 7's carry reset term inverted: 2 of 4 snapshots
wrong).

Clean-checkout run
------------------

The release commit is 6aa2180: the layouts' inputs of f080ddc, the records
of the runs above, and ``make signoff`` running release 1.3 beside releases
1.0.1 to 1.2. Its clean-checkout run was started at 13:34 with an empty
``build/``, an empty ``HOME`` and the locked files beside it
(``make signoff THREADS=8``); its outcome is recorded here when it ends.
