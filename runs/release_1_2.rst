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

We cloned the release commit c17a7c4 into a new folder with an empty
``build/``, with the locked files beside it, and ran
``make signoff THREADS=8`` with an empty ``HOME``. It ended with exit 0 after
97 minutes 49 seconds. It rebuilt and signed off releases 1.0.1 and 1.1 as
before, then built the grade from synthesis, ran its own checks and signed
off both of its levels, every configuration with the release bars.

==================================  ==============================================  ===========
configuration                       verdict                                         figures
==================================  ==============================================  ===========
``signoff/prf_tile.toml``           SIGNOFF PASS, 30 checks                         release 1.0.1
``signoff/prf_top.toml``            SIGNOFF PASS, 32 checks                         release 1.0.1
``signoff/prf_top_eco.toml``        SIGNOFF PASS, 33 checks                         release 1.1
``signoff/prf_tile_950.toml``       SIGNOFF PASS, 30 checks, ``record`` 19 of 19    setup +17.1 ps,
                                                                                    hold +12.1 ps
``signoff/prf_top_950.toml``        SIGNOFF PASS, 32 checks, ``record`` 20 of 20,   setup +24.8 ps,
                                    ``rebuilt`` 6 of 6, ``faults`` 6 of 6           hold +2.6 ps
==================================  ==============================================  ===========

Each built manifest equals its committed copy, and every MD5 that it lists
matches the file built in the run:

====================================  =============
manifest                              MD5s equal
====================================  =============
``handoff/manifest.txt``              27 of 27
``handoff/release-1.1/manifest.txt``  27 of 27
``handoff/release-1.2/manifest.txt``  27 of 27
====================================  =============

The grade's DEFs came out as built in development (tile b8be79aa, top
adb994ab). The own checks of both grades passed in the run:

- 850 MHz: power 3.8% idle and 57.5% half load at TT, 5.6% and 58.4% at SS,
  3.8% and 57.6% at FF on the frozen top, and 5.6% and 58.4% at SS on the
  ECO's top, with flat timing, scan, reset, SLVT, gating and views as in
  release 1.1.
- 950 MHz: ``make grade-synth-check`` (+0.80%, die 5,136.5 um2), flat
  timing +35.4 ps setup at SS and +3.1 ps hold at FF with the port
  registers within 49.1 ps of their mean (limit 52.6), scan shift through
  all 38 chains, four-state reset, 99.6% of flops gated, SLVT 1.4% with
  0.373 mW of added leakage at SS, both views within 1 ps of flat timing,
  and power at 1.052 ns of 3.7% idle and 57.5% half load at TT, 6.5% and
  59.0% at SS, and 3.6% and 57.6% at FF.

The grade's sign-off excerpts::

    SIGNOFF PASS prf_tile_950: 30 passed; not applicable: frozen, macros, antenna, levels
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 37 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=39.205 period_ns=1.052 setup_slack_ns=0.024802 hold_slack_ns=0.002563 ... max_delays_ns=1.052
    SIGNOFF PASS prf_top_950: 32 passed; not applicable: frozen, antenna

CI (``.ci/run`` from a clean clone with an empty ``HOME``) passed on the same
commit in 681 s.
