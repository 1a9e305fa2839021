Release 1.2 sign-off
====================

Release 1.2 is release 1.1 at 850 MHz, unchanged, and the new 950 MHz grade
of both levels. This record holds the grade's sign-off runs on its release
layouts and the clean-checkout run of the release commit.

Runs on the grade's release layouts
-----------------------------------

The layouts of commit 0e9c3f8 (tile DEF MD5 b8be79aa, top DEF MD5 adb994ab)
were signed off with their figures recorded, the tile first, since the top's
``levels`` check reads the tile's run.

==================================================  =====================  ======================
run                                                 verdict                figures
==================================================  =====================  ======================
``signoff run signoff/prf_tile_950.toml --record``  SIGNOFF PASS, 29       setup +17.1 ps, hold
                                                    checks                 +12.1 ps, IR 0.376%
``signoff run signoff/prf_top_950.toml --record``   SIGNOFF PASS, 31       setup +24.8 ps, hold
                                                    checks                 +2.6 ps (TT), IR 1.219%
==================================================  =====================  ======================

The top's run passed ``rebuilt`` (6 views of ``handoff/release-1.2``),
``levels``, ``goals`` (``period_ns`` 1.052, both outline goals and the
throughput) and four planted faults. The two faults that run only with the
release bars, and ``record``, are judged in the clean-checkout run.

Clean-checkout run
------------------

The run of ``make signoff`` from a clean checkout of the release commit, with an
empty build folder, an empty ``HOME`` and the locked files beside it, is
recorded here once it has ended.
