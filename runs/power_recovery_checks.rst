Checks of the power recovery seen to fail
=========================================

Each check written for release 1.3 was run once on a bad input, with the
output below, and passes on the real one (the passing runs are in
runs/power_seeds.rst and runs/release_1_3.rst). The recovery's own checks
of timing, scan, reset, SLVT, gating, views and power are also planted as
faults in its sign-off configurations, where sign-off sees each fail on a
damaged copy.

Release inputs of the grade
---------------------------

``make release-inputs`` with a comment appended to
``flow/prf_top_950/trunks.tcl`` and not committed (the first line is the
unchanged check of release 1.1's inputs)::

    PASS release inputs: 58 input paths (77 files) unchanged since 90ac97a, none changed in the checkout
    uncommitted M  flow/prf_top_950/trunks.tcl
    FAIL release inputs: 1 change to the 58 input paths (59 files) since c17a7c4

Seed of the power runs
----------------------

``make power-report POWER_SEED=2`` on release 1.1's dumps of seed 1::

    FAIL seed workload: the bench ran with seed 1, not 2 (build/power_seeds/release-1.1/seed1/window.log)
    FAIL seed workload: the bench ran with seed 1, not 2 (build/power_seeds/release-1.1/seed1/workload.sim.log)
    FAIL seed half: the bench ran with seed 1, not 2 (build/power_seeds/release-1.1/seed1/half.sim.log)
    FAIL seed idle: the bench ran with seed 1, not 2 (build/power_seeds/release-1.1/seed1/idle.sim.log)

Table of nine reports
---------------------

``scripts/power_seeds.py`` on a copy of release 1.1's reports with the one
of seed 3 at FF removed::

    FAIL power seeds: /tmp/lp/ps/seed3-FF.log is missing

The goal lines and the comparison with release 1.1 are planted in
signoff/prf_top_lp.toml (``lp_power_ratio_above_goal``,
``lp_power_above_release_1_1``).

Power by group
--------------

``scripts/power_groups.py`` given the grade's tile netlist with release
1.1's power report::

    FAIL power groups: build/eco_checks/power/SS-signoff/workload.power.log: 14592 cells in the report are in neither netlist
