Power recovery at 850 MHz
=========================

Release 1.3 is release 1.1's function at ``clk`` 1.176 ns, laid out again
for power. Release 1.1 meets both power ratios of the specification, but its
half-load ratio at SS is 58.36% against the limit of 60%, and 58.58% at the
bench's seed 3 (runs/power_seeds.rst). The plan ("Power recovery at 850 MHz
(release 1.3)" of the architecture) asks for 57% at every seed and corner.

Names, sources and what stays
-----------------------------

The tile is built from ``rtl/`` and the top from the copy that
``eco/rtl.patch`` makes, with ``lp/rtl.patch`` applied after it
Both take release 1.1's constraints, copied to ``constraints/prf_*_lp_*.sdc``
with one change: the tile's ``wr_valid`` budget. Flat timing of the first
candidate measured ``res_valid`` at the tiles' pins 698 ps after the mean
register clock at SS, against the 780 ps that release 1.1's tile allows, so
60 ps of it move into the tile (720 ps outside), where the row gates'
enables need them. The top's constraints are release 1.1's unchanged. Modes,
ports, pin sides, levels, instances and scan are release 1.1's. Every
setting and hook of the recovery is in new paths, and no input of the
manifests of releases 1.0.1, 1.1 and 1.2 or of the ECO changes
(``make release-inputs``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - path
     - contents
   * - ``build/prf_tile_lp``, ``build/prf_top_lp``
     - build folders
   * - ``designs/prf_tile_lp.json``, ``designs/prf_top_lp.json``
     - design files (release 1.1's, with the recovery's flow settings)
   * - ``signoff/prf_tile_lp.toml``, ``signoff/prf_top_lp.toml``
     - sign-off configurations, each including its level's locked limits
       unchanged, with the goals below
   * - ``flow/prf_tile_lp/``, ``flow/prf_top_lp/``
     - flow settings and hooks of each level
   * - ``constraints/prf_tile_lp_func.sdc``, ``prf_tile_lp_shift.sdc``,
       ``prf_top_lp_func.sdc``, ``prf_top_lp_shift.sdc``
     - constraints of each level by mode, release 1.1's with the tile's
       ``wr_valid`` budget at 720 ps
   * - ``lp/rtl.patch``
     - the top's power change, applied after ``eco/rtl.patch`` to a copy
       (``make lp-src``)

Where half-load power goes
--------------------------

Release 1.1 (the release 1.0.1 tile under the ECO's top) at SS, seed 1, with
the parasitics of its sign-off, from the project's power report read by group
(``scripts/power_groups.py``, which traces each level's netlist from its clock
ports through buffers to the gates and flops; a cell's switching power is
that of the net it drives, so a tree's wire counts with its buffers). Power
in mW; the counts are over the whole block.

==========================  =======  ========  ======  =====  ========
group                       cells    workload  half    idle   half/full
==========================  =======  ========  ======  =====  ========
tile gates                  8        0.014     0.014   0.002  100%
tree above the gates        240      2.092     2.092   0.003  100%
row and port gates          1,024    0.387     0.348   0.004  90%
tree below the gates        1,088    0.773     0.390   0.006  50%
tile flops                  15,808   3.368     1.775   0.063  53%
tile datapath               128,528  19.469    10.168  0.454  52%
top clock tree              139      0.385     0.385   0.385  100%
top gates                   86       0.051     0.050   0.031  98%
top tree below its gates    110      0.106     0.143   0.186  134%
top flops                   1,707    0.350     0.414   0.456  118%
top logic                   14,324   3.353     1.934   0.118  58%
total                                30.349    17.712  1.708  58.4%
==========================  =======  ========  ======  =====  ========

The tree above the gates (each tile gate's output to its 112 row gates and
16 port gates) is 30 buffers and 794 um of wire per tile, of which 7 are
BUFx24, 6 BUFx16f and 7 BUFx12 or BUFx12f; below the gates are 136 buffers
and 3,143 um. The tree above toggles in every cycle with any read or write,
at half load as at full load, and with the gates' clock pins it is the
always-on part of the tiles: 2.45 mW, 8% of full load. The top's own clock
tree (0.385 mW) toggles even when idle. The top's gated flops and the tree
below its gates draw more at half load and idle than at full load, since the
idle counters count idle cycles. Leakage at SS is 0.55 to 0.62 mW, of which
LVT cells (21,519 of 163,216) give 0.30 mW.

Of the tree above the gates, about 44% is the buffers' own power and 56% the
switching of nets. The 128 gate clock pins (2.06 fF each) take about 264 fF a
tile of that net load, and the wire about 130 fF. The large buffers, not the
wire, are what can go.

Saving needed
-------------

A saving S that lowers both runs gives (17.711 - S) / (30.348 - S), so 57%
needs about 0.96 mW at SS, seed 1. A saving D that follows traffic takes D
off full load and D/2 off half load, and raises the ratio by about 0.28
point per mW, so the always-on saving must reach S >= 0.96 + 0.16 D (P1 of
the design review). Seed 3 at SS (58.58%) needs about 1.11 mW, and TT and FF
(57.46% to 57.85%) between 0.4 and 0.95 mW, where a clock saving is larger
by the square of the supply.

Levers, in the plan's order:

1. The tile's tree above the gates built for power: few, mid-sized buffers
   in groups of equal gate count, balanced by sizing, with the trees below
   the gates left as the tree builder makes them. Placing the row gates in
   the plan's row columns was measured in release 1.0 to overflow global
   routing (runs/prf_tile_global_route.rst), and the wire is the smaller part
   of the tree's power, so the rows stay spread.
2. The top's own stages that toggle without traffic: the 13 idle counters
   clock all 35 of their flops in every idle cycle, though their upper three
   bytes change once in 256 cycles or less often. A gate on each upper byte
   (``lp/rtl.patch``) saves power at half load and idle, not at full load,
   so it lowers the ratio more than an always-on saving of the same size.
3. Leakage recovery on the routed database: LVT cells with setup slack to
   RVT, a scripted stage at each level. Downsizing of datapath cells saves
   power that follows traffic and is not done.

Goals
-----

Set before the recovery's first release layout, and held by the sign-off
configurations (``[[goal]]``) where sign-off measures the figure, and by the
project's power report (``make lp-power-seeds``) otherwise.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - goal
     - value
     - where
   * - half-load power / full-load power, at SS, TT and FF, for each of
       seeds 1, 2 and 3 (one seed's three runs form one ratio)
     - at most 57%
     - power report
   * - idle power / full-load power, at every seed and corner
     - at most 15%
     - power report
   * - half-load power in mW, against release 1.1's full load at the same
       seed and corner (P5)
     - at most 57% of it (17.30 mW at SS, seed 1)
     - power report
   * - full-load power in mW, against release 1.1's at the same seed and
       corner (P5)
     - not above it
     - power report
   * - sign-off's ``power_mw`` (TT, its workload run)
     - top at most 33.524 (release 1.1); tile at most 3.598 (release 1.1's
       tile)
     - ``[[goal]]``
   * - ``setup_slack_ns`` at SS, at most half of release 1.1's margin given
       away (P3)
     - tile at least 0.011; top at least 0.035
     - ``[[goal]]``
   * - flat setup at SS (P3)
     - at least +31 ps
     - ``make lp-flat-timing``
   * - ``hold_slack_ns`` at FF, and flat hold at FF (P3)
     - at least 0.005 at both levels; flat at least +5 ps
     - ``[[goal]]``; ``make lp-flat-timing``
   * - outline
     - tile at most 5,150 um2, top at most 54,650 um2
     - the locked limits' goals

Rules kept
----------

- The tile gate stays directly above the row and port gates; every tile flop
  is behind exactly those two gates; gates are not cloned; at least 95% of
  flops are gated (``make lp-measure-gating``); idle read ports hold their
  addresses (the RTL is unchanged).
- No gate is added between the clock root and the tile gates.
- The bypass, latency, registered selects, clear-on-integer-write and every
  interface rule are unchanged: the RTL is release 1.1's, and the locked bench
  runs on the RTL and the netlists.
- The new gates (``lp/rtl.patch``, one on each upper byte of each idle
  counter) are enabled by the idle condition with the byte's carry flag, or
  by the internal reset, so reset clears every flop behind them; they gate
  payload flops only, and the carry flags keep the counter's own gate (P2).
  The four-state reset simulation runs on the final netlists.
- SLVT: the recovery's flows load only RVT and LVT, so the share is 0% at
  each level (``make lp-measure-slvt``), and the recovery stage only raises
  thresholds.
