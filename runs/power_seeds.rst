Power at three seeds and three corners
======================================

The project's power report (``make power-ratio``) simulates the workload,
half and idle runs of the locked bench on the final netlists, each with the
same seed of the bench's traffic (``POWER_SEED``, passed as ``+seed=``), and
reports them at one corner: TT with the router's SPEF, SS and FF with the
parasitics of the level's sign-off run. The report checks that every bench
run printed the period and the seed of the report. ``make power-seeds-1.1``
and ``make power-seeds-1.2`` run the nine reports of a release (seeds 1, 2
and 3 at TT, SS and FF, build/power_seeds/) and ``scripts/power_seeds.py``
tabulates them; a ratio above its limit is listed as a miss of the release.

Baseline, before any change for release 1.3
-------------------------------------------

Run on 2026-12-21 on the layouts of the releases as committed (DEF MD5s of
the manifests: tile 413b73c4, ECO top 690492c0, grade tile b8be79aa, grade
top adb994ab), with the parasitics of their last sign-off runs. Power in
mW, ratios in % of the workload run; limits 60% (half) and 15% (idle).

Release 1.1 (the release 1.0.1 tile under the ECO's top, 1.176 ns)::

    seed corner  workload     half    idle  half %  idle %    tiles     top
       1     TT    38.694   22.233   1.457   57.46    3.77   33.374   5.320
       1     SS    30.349   17.712   1.708   58.36    5.63   26.103   4.246
       1     FF    48.536   27.973   1.829   57.63    3.77   41.751   6.784
       2     TT    38.650   22.244   1.457   57.55    3.77   33.339   5.311
       2     SS    30.315   17.721   1.708   58.46    5.63   26.077   4.238
       2     FF    48.482   27.985   1.829   57.72    3.77   41.709   6.772
       3     TT    38.552   22.234   1.457   57.67    3.78   33.258   5.294
       3     SS    30.239   17.714   1.708   58.58    5.65   26.014   4.225
       3     FF    48.358   27.975   1.829   57.85    3.78   41.607   6.751
    PASS release-1.1: 9 reports read, 0 ratios above their limits

Release 1.2, the 950 MHz grade (1.052 ns)::

    seed corner  workload     half    idle  half %  idle %    tiles     top
       1     TT    45.312   26.038   1.670   57.46    3.69   39.813   5.499
       1     SS    36.288   21.419   2.361   59.03    6.51   31.712   4.576
       1     FF    56.776   32.709   2.048   57.61    3.61   49.794   6.982
       2     TT    45.262   26.032   1.670   57.51    3.69   39.773   5.489
       2     SS    36.249   21.416   2.361   59.08    6.51   31.681   4.568
       2     FF    56.712   32.703   2.048   57.67    3.61   49.742   6.970
       3     TT    45.160   26.013   1.670   57.60    3.70   39.686   5.473
       3     SS    36.171   21.401   2.361   59.17    6.53   31.616   4.555
       3     FF    56.588   32.679   2.048   57.75    3.62   49.638   6.950
    PASS release-1.2: 9 reports read, 0 ratios above their limits

Neither release misses a limit at any seed or corner. Release 1.1 at TT and
FF on the ECO's top, never measured before, is 57.46% to 57.85% half and
3.77% to 3.78% idle. The thinnest margins are at SS and seed 3: 1.42 points
for release 1.1 and 0.83 point for the grade. Seed 1 at SS repeats the
figures recorded for both releases (58.36% and 59.03%).

Release 1.3
-----------

``make lp-power-seeds`` on release 1.3's layouts (commit f080ddc, tile DEF
MD5 1623951c, top 02e22fa1), with the parasitics of their sign-off runs
with ``--record``. Each report also checks the goal of 57% on the half-load
ratio, and the table holds half load at most 57%, and full load at most
100%, of release 1.1's full load at the same seed and corner
(``lp/release-1.1-power.txt``)::

    release-1.3: power in mW, ratios in % of the workload run
    seed corner  workload     half    idle  half %  idle %    tiles     top
       1     TT    38.221   21.393   1.113   55.97    2.91   33.135   5.086
       1     SS    29.977   17.053   1.429   56.89    4.77   25.911   4.065
       1     FF    47.896   26.878   1.399   56.12    2.92   41.432   6.463
       2     TT    38.171   21.402   1.113   56.07    2.92   33.092   5.078
       2     SS    29.939   17.059   1.429   56.98    4.77   25.880   4.059
       2     FF    47.835   26.887   1.399   56.21    2.92   41.381   6.454
       3     TT    38.082   21.388   1.113   56.16    2.92   33.019   5.063
       3     SS    29.869   17.049   1.429   57.08    4.78   25.822   4.047
       3     FF    47.722   26.873   1.399   56.31    2.93   41.288   6.435
    FAIL release-1.3 goal SS seed 3 half / workload = 57.08% (goal 57%)

Half and full load are below their caps against release 1.1 at every seed
and corner (no line of the table fails them), and every ratio is below the
specification's limits. The goal of 57% is met at TT and FF for every seed
and at SS for seeds 1 and 2, and missed at SS for seed 3 by 0.08 point. The
goal stays open (runs/power_recovery.rst, ``signoff/pending``).

Release 1.4
-----------

Release 1.4, the derivative at 96 registers, is measured against its own
first routed layout rather than against an earlier release. ``make
r96-power-reference`` ran the nine reports on that layout (commit 444b403,
tile DEF MD5 e9ec713e, top 7e0f9753), with the derivative's bench and the
parasitics of its sign-off runs, and wrote ``r96/reference-power.txt``. That
layout met every goal and is the release's layout, so ``make
r96-power-seeds`` then ran the nine reports again on it, with the goal of
58% on each half-load ratio, and held half load at most 58% and full load
at most 100% of the reference's full load at the same seed and corner::

    release-1.4: power in mW, ratios in % of the workload run
    seed corner  workload     half    idle  half %  idle %    tiles     top
       1     TT    34.664   19.484   0.986   56.21    2.84   29.871   4.793
       1     SS    27.028   15.402   1.212   56.99    4.48   23.211   3.817
       1     FF    43.272   24.372   1.241   56.32    2.87   37.201   6.071
       2     TT    34.782   19.540   0.986   56.18    2.83   29.960   4.822
       2     SS    27.118   15.446   1.212   56.96    4.47   23.279   3.840
       2     FF    43.416   24.443   1.241   56.30    2.86   37.309   6.107
       3     TT    34.723   19.547   0.986   56.29    2.84   29.913   4.810
       3     SS    27.074   15.450   1.212   57.07    4.48   23.244   3.830
       3     FF    43.348   24.451   1.241   56.41    2.86   37.257   6.092
    PASS release-1.4: half load at most 58% and full load at most 100% of reference-power.txt's full load at every seed and corner
    PASS release-1.4: 9 reports read (TT SS FF), 0 ratios above their limits

The second run gave the reference's table figure for figure. Every goal is
met: idle 2.83 to 4.48% (limit 15%), half load 56.18 to 57.07% (goal 58%),
and half load at most 57.07% of the reference's full load (goal 58%). Full
load at SS is 9.8% below release 1.3's at the same seed (27.03 against
29.98 mW at seed 1), and the half-load ratio stays near release 1.3's
(56.99% against 56.89% at SS for seed 1). The breakdown by group of release
1.3's budget was not run on the derivative.
