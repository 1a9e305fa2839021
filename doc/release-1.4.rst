Release 1.4
===========

Release 1.4 is a derivative of the block at 96 physical registers, for a
core that needs no more than the requirements plan. It is release 1.3's
function (``ID`` version 2) and flow at ``clk`` 1.176 ns at SS with
``NUM_PREGS`` at 96, built in ``build/prf_tile_r96`` and
``build/prf_top_r96`` beside releases 1.0.1 to 1.3, which stay as they were
and rebuild to their manifests. Its views are pinned by
``handoff/release-1.4/manifest.txt``. The derivation of its outline and its
goals are in doc/derivative-96.rst, and its runs in runs/derivative_96.rst.

Ports, their widths, pin sides and order, modes, clocks, port budgets,
latencies and gating rules are release 1.3's. The tile is 106.272 x
42.39 um and the top 120.528 x 403.92 um, both derived from the
derivative's own synthesis.

What release 1.4 changes
------------------------

- **Register count.** ``r96/rtl.patch`` sets the default of ``NUM_PREGS``
  to 96 in the tile, the top, the tag bank and the AHB slave, on copies of
  release 1.3's sources. Register numbers 96 to 127 name no register, and
  ``ID`` reads 0x5052_6002.
- **Bench and model.** The bench is the locked bench with the locked ECO
  bench patch and one line changed, the register count, under a rule that
  fails on any other difference (``scripts/bench_count.py``). The model
  takes the count as a setting (``PRF_NUM_PREGS``).
- **Outline, pins, column, grid and bumps.** Derived by the floorplan
  scripts from the derivative's netlists: 52% starting utilization, 2.5:1,
  four rows of margin and the same 4.86 um north strip, so the bit bands
  are 2.211 um instead of 2.379 um. The top's column has a 47.424 um pitch
  and the same 16 bumps on a 50 um pitch over a die 10% smaller.
- **Hooks.** The tile's row-gate and tree hooks are copied to
  ``flow/prf_tile_r96/`` and read the register count from the derivative's
  RTL. Every other setting and lever is release 1.3's: the tree above the
  tile's gates in eight balanced groups (14 gates each instead of 16), RVT
  row gates, the leakage stage on the routed tile and the idle counters'
  segment gates.
- **Sign-off** (``signoff/prf_tile_r96.toml``, ``signoff/prf_top_r96.toml``):
  the locked limits unchanged, goals on the derived dies, setup (tile
  11 ps, top 35 ps), hold (5 ps) and ``power_mw`` below release 1.3's, the
  derivative's own planted faults, views and bench rule.

Results
-------

Release 1.4's layouts are its first routed layouts, built with release 1.3's
levers unchanged, which met every goal. They are therefore also the power
reference of design review row D1 (``r96/reference-power.txt``). Figures
from the sign-off runs with ``--record`` and the project's checks on the
layouts of commit 444b403 (tile DEF MD5 e9ec713e, top 7e0f9753):

=====================================  =========================  =========================
target                                 release 1.3 (112)          release 1.4 (96)
=====================================  =========================  =========================
setup at SS, tile / top / flat         +32.0 / +55.4 / +35.2 ps   +34.6 / +41.1 / +41.0 ps
hold at FF, tile / top / flat          +11.4 / +10.2 / +10.5 ps   +9.6 / +5.8 / +6.3 ps
port registers (flat, SS; limit 58.8)  within 32.5 ps             within 45.0 ps
sign-off ``power_mw`` (TT, workload)   3.568 / 33.048             3.228 / 30.087
half load / full load, SS              56.89 to 57.08%            56.96 to 57.07%
half load / full load, TT              55.97 to 56.16%            56.18 to 56.29%
half load / full load, FF              56.12 to 56.31%            56.30 to 56.41%
idle / full load                       2.91 to 4.78%              2.83 to 4.48%
static IR drop, tile / top             0.392 / 0.931%             0.352 / 0.775%
die, tile / top                        5,101 / 54,102 um2         4,504.9 / 48,684 um2
cells in the block                     162,217                    148,147
SLVT share                             0.0%                       0.0%
gated flops                            99.6%                      99.6%
=====================================  =========================  =========================

Every figure meets its goal: idle at most 15% and half load at most 58% of
full load at every seed and corner, full load at the reference and half load
at most 58% of it. Scan shifts through all 38 chains, the four-state reset
simulation passes on the final netlists, and both levels' views lie within
1 ps of flat timing at every port at three input slews (5, 20 and 80 ps)
and three output loads (0.5, 4 and 6 fF), in both modes, at SS and FF.

What stays open
---------------

- Hold at the top has +0.8 ps above its goal of +5 ps in sign-off
  (+5.8 ps), and flat hold at FF +1.3 ps (+6.3 ps, a scan path inside the
  top). Release 1.3 had about +10 ps at both.
- The top's clock tree has 228 buffers on ``clk``, more than release 1.3's
  171, because its tree builder balances the top's flops against the tiles'
  clock insertion.
- Neither view has an arc on ``scan_en``, which both modes hold by case
  analysis, so a chip cannot time ``scan_en`` between shift and capture from
  the views.
- The top's new mutant survivor (idle counter 6's segment gate) is caught
  only by its own zero-delay RTL run, as the earlier survivors are.
- The open items of releases 1.1 and 1.3 stand (README, section "Status").

Sign-off
--------

The release commit is 040e376. Its clean-checkout run of ``make signoff``
gave SIGNOFF PASS with the release bars at both of release 1.4's
configurations (30 and 32 checks) and at the seven of the earlier releases,
with every own check and release 1.4's power table passed, and ended with
exit 2 on release 1.3's power table alone. See runs/derivative_96.rst for
the runs on the first layouts and runs/release_1_4.rst for the runs of the
release.
