Release 1.3
===========

Release 1.3 is a power recovery of the 850 MHz block: release 1.1's function
(doc/interface.rst, ``ID`` version 2) at ``clk`` 1.176 ns at SS, laid out
again for power in ``build/prf_tile_lp`` and ``build/prf_top_lp``, beside
releases 1.1 and 1.2, which stay as they were and rebuild to their manifests.
Its views are pinned by ``handoff/release-1.3/manifest.txt``. The budget,
goals and levers are in doc/power-recovery.rst, and every run that decided
something is in runs/power_recovery.rst.

Ports, pin sides, modes, levels, instances, scan chains and outlines are
release 1.1's: the tile is 113.13 x 45.09 um and the top 127.386 x
424.71 um, the same as release 1.1.

What release 1.3 changes
------------------------

- **The tile's tree above the gates.** The tree builder's 30 buffers between
  each tile gate and its 112 row gates and 16 port gates (seven of them
  BUFx24) are replaced after the tree step by eight groups of 16 gates of
  equal count, each driven by one buffer from its centre, sized until the
  groups' clock arrivals lie within 10 ps, and one BUFx16f beside the tile
  gate (an ICGx3). This part of the clock toggles in every cycle with any
  read or write, at half load as at full load. The gates, their order and
  the trees below them are the tree builder's; six gates whose tree below
  had two levels get one buffer. Every tile flop is still behind exactly
  the tile gate and its row or port gate.
- **The top's idle counters** (``lp/rtl.patch``, applied to a copy of the
  ECO's sources). Each upper byte of each of the 13 idle counters has a
  gate of its own, opened by the idle condition together with its carry
  flag or by the internal reset, so it is clocked once in 256 idle cycles
  or less often instead of in every idle cycle. The count is unchanged, and
  the locked bench passes on the patched RTL and the netlists.
- **Leakage stage on the routed tile** (``flow/prf_tile_lp/route_eco.tcl``):
  LVT cells with setup slack go to RVT where every path keeps 20 ps and
  paths from and to the ports keep theirs, each swap listed.
- **Constraints** (``constraints/prf_*_lp_*.sdc``): release 1.1's, with 60 ps
  of the tile's ``wr_valid`` budget moved into the tile (720 ps outside it
  instead of 780), after flat timing measured the top delivering it at
  698 ps. The row gates' enables need that time with RVT gates.
- **Sign-off** (``signoff/prf_tile_lp.toml``, ``signoff/prf_top_lp.toml``):
  the locked limits of each level unchanged, goals on setup (tile 11 ps, top
  35 ps), hold (5 ps) and ``power_mw`` (release 1.1's figures), and the
  recovery's own planted faults and views.

Results
-------

On the release layouts (commit f080ddc, tile DEF MD5 1623951c, top
02e22fa1), from the sign-off runs with ``--record`` and the project's checks
(runs/release_1_3.rst):

=====================================  =========================  =========================
target                                 release 1.1                release 1.3
=====================================  =========================  =========================
setup at SS, tile / top / flat         +22.3 / +71.3 / +61.9 ps   +32.0 / +55.4 / +35.2 ps
hold at FF, tile / top / flat          +10.3 / +10.8 / +11.1 ps   +11.4 / +10.2 / +10.5 ps
port registers (flat, SS; limit 58.8)  within 9.9 ps              within 32.5 ps
sign-off ``power_mw`` (TT, workload)   33.524                     33.048
half load / full load, SS              58.36 to 58.58%            56.89 to 57.08%
half load / full load, TT              57.46 to 57.67%            55.97 to 56.16%
half load / full load, FF              57.63 to 57.85%            56.12 to 56.31%
idle / full load                       3.77 to 5.65%              2.91 to 4.78%
static IR drop, tile / top             0.339 / 0.847%             0.392 / 0.931%
cells in the block                     163,062                    162,217
SLVT share                             0.0%                       0.0%
gated flops                            99.6%                      99.6%
=====================================  =========================  =========================

The ratios are over seeds 1 to 3 of the bench's workload, half and idle
runs. Half-load power at every seed and corner is below 57% of release
1.1's full load at the same seed and corner, and full-load power below
release 1.1's, as the goals of P5 ask. Scan shifts through all 38 chains,
the four-state reset simulation passes on the final netlists, and both
levels' views lie within 1 ps of flat timing at every port at SS and FF.

What stays open
---------------

- The goal of 57% half load at SS is missed for seed 3 (57.08%), after two
  complete attempts, a third that stopped on the top's timing and a fourth
  at the top's buffers above its clock gates, rejected for the top's setup
  that it cost (runs/power_recovery.rst). It is listed in ``signoff/pending``. The
  specification's limit of 60% is met at every seed and corner, so release
  1.1 stays the signed-off release at 850 MHz against that goal only.
- The tile takes 60 ps more of the ``wr_valid`` path than release 1.1's
  tile; the recovery's top delivers it at 698 ps, measured in flat timing.
- The top's clock tree is larger than release 1.1's (171 buffers against
  about 110), because its tree builder balances the top's flops against the
  tiles' clock insertion with delay buffers.
- The mutant run on the recovery's sources was added after the release
  commit and ran on the same sources outside its clean-checkout run.
- The open items of release 1.1 stand (README, section "Status"), except
  that its power at TT and FF on the ECO's top is now measured
  (runs/power_seeds.rst).

Sign-off
--------

See runs/release_1_3.rst for the runs on the release layouts and the
clean-checkout run of the release commit.
