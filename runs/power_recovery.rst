Power recovery at 850 MHz: closure runs
=======================================

Runs of release 1.3's layouts (build/prf_tile_lp, build/prf_top_lp), in
order, each with what it decided. Setup and hold are the flow's own figures
at SS with extracted parasitics unless a sign-off run is named. Power trials
use the project's power report at SS, seed 1, with the router's SPEF for
both levels (``POWER_PARASITICS=flow``), so they compare with release 1.1
read the same way (31.176 mW full, 18.140 mW half, 58.19%), not with the
recorded figures, which use sign-off's extraction.

The upper-tree figure (STA) is the power of the tile gate and the tree above
the gates in a tile-alone timer session at SS with the final SPEF and the
timer's default clock activity; it serves only to compare trees (release
1.1: 139.3 uW a tile).

Lever 1: the tile's tree above the gates
----------------------------------------

Release 1.1's tile tree above the gates, read on its final database: 30
buffers (7 BUFx24, 6 BUFx16f, 7 BUFx12 or BUFx12f, the rest smaller), 794 um
of wire, 128 gate pins of 2.06 fF; below the gates 136 buffers and 3,143 um.
The buffers' own power is 44% of the tree's at full load (116 of 261 uW a
tile in the simulated workload).

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - run
     - change
     - result and decision
   * - T1
     - The tree above the gates taken out after the tree builder and built
       again: 8 groups of gates by k-means on their places, a BUFx6f at each
       group's centre, the tile gate (ICGx3) driving them.
     - Setup -41.3 ps after the tree. The tile gate drove 36 fF at 193 ps
       of slew, and groups of 9 to 26 gates gave group delays 73 to 104 ps
       apart. Rejected: groups must be equal and the trunk driven.
   * - T2
     - Groups of equal count (4 columns by x, 2 rows by y, 16 gates each),
       BUFx8 at each group, a BUFx16f root beside the tile gate.
     - Setup -29.3 ps after the tree: the row gates' clocks came 36 ps apart
       between groups, and 65 ps of slew at the gates costs the enable
       setup. Next: balance the groups.
   * - T3
     - For comparison, the stock tree builder with its buffers limited to
       BUFx4f, BUFx6f and BUFx8, clustering 16 sinks within 40 um.
     - 29 buffers above the gates; upper tree 108.6 uW (STA), -22%;
       setup -3.7 ps at the end of the flow. Rejected: less saving than T4.
   * - T4
     - T2 with the group buffers sized (BUFx8 to BUFx16f) until the groups'
       latest gate arrivals lie closest.
     - Upper tree 89.7 uW (STA), -36%. Setup +11.8 ps after routing.
       Power trial with release 1.1's top: 30.329 mW full, 17.346 mW half,
       57.19%; the tree above the gates went from 2.101 to 1.347 mW. Kept;
       next the row gates' enable timing and lever 3.
   * - T5
     - T4 with the leakage recovery stage (lever 3, first version).
     - The stage stopped on its own check: a path that no swapped cell is on
       lost 0.6 ps through a swapped load. The stage now puts back swapped
       loads of a failing path's nets too.
   * - T6
     - Row gates ICGx2 driving their 16 flops without the buffer after them.
     - Setup +9.1 ps: the gate's delay into 16 flops (77 ps at 95 ps slew)
       is no shorter than gate and buffer, and the mean register arrival
       that the port budgets count from moves with the row flops. Rejected.
   * - T7
     - The same with ICGx4.
     - Setup +12.7 ps; leakage stage 3,429 swaps, 11.1 uW a tile at SS. But
       the tile's registers then spread over 91 ps (Liberty clock-tree paths
       188 to 280 ps against 231 to 264), and the top on these views missed
       setup by 37.9 ps into the tiles. Rejected.
   * - T8
     - 16 groups of 8 gates with BUFx4f to BUFx10.
     - Setup +6.0 ps. Rejected.
   * - T9
     - T4 with the row gates in LVT (ICGx1_ASAP7_75t_L): 14 to 16 ps less
       enable setup at SS than RVT at the same slews, for 112 cells' leakage.
     - Setup +20.4 ps after routing; sign-off's timing on this tile: setup
       +20.8 ps, hold +10.5 ps. Kept.
   * - T10
     - The six gates whose tree below had two buffer levels (the tree
       builder's make-up for its own tree above) get one BUFx6f below them.
     - The operand flops of port 3, 40 ps late in T9, join the others.
       Setup +14.5 ps after routing.
   * - T11
     - Leakage stage leaving cells on paths from and to the ports as they
       are.
     - The stage had taken the slack of the tile's input paths that the top
       reads from the tile's views (``res_data`` setup arc 229 ps in release
       1.1, 400 ps in T7), and the top missed by 23.9 ps into the tiles.
       Now 2,987 swaps, 7.6 uW a tile at SS; setup +14.4 ps; the top on
       these views closes at +40.9 ps. Sign-off of this tile (all checks
       but the hand-off views and the record, which were not yet made):
       setup +15.8 ps, hold +11.4 ps, IR drop 0.38%, ``power_mw`` 3.519.
       Power trial with top P4: 30.557 mW full, 17.381 mW half, 56.88%. By
       group, the 112 LVT row gates draw 0.18 mW more than RVT ones at every
       load (gates 0.574 against 0.389 mW at full load), which gives back
       much of lever 1.
   * - T12 to T14
     - Row gates back to RVT where their enables keep the margin: first by
       slack before the repair (every one of the 112 was under 30 ps then),
       then in the leakage stage with the enables' slack.
     - The stage matched swaps by the database's names, which escape
       brackets, against the timer's, which don't, so no bracketed cell was
       ever put back (fixed: swaps are keyed by the timer's name). With that
       fixed, no row gate stays RVT: in LVT 38 of 112 enables have 30 ps or
       more, but each sits on nets of paths that the first pass puts back.
       All row gates stay LVT.
   * - T15
     - T11 again with the corrected stage (candidate A).
     - The same layout as T11 (setup +15.8 ps, hold +11.4 ps at tile
       sign-off). With top P6 below, power at three seeds (sign-off
       parasitics of this tile and of P6's timing run): TT 55.99% to
       56.21%, FF 56.17% to 56.39%, SS 56.95%, 57.04% and 57.16%: the goal of
       57% is missed at SS for seeds 2 and 3. By Vt, the 896 LVT row gates
       draw 0.421 mW at half load at SS; RVT would save about 0.18 mW in
       every run.
   * - T16
     - Row gates RVT again, and the buffer below each row gate a BUFx10
       (BUFx5 and BUFx6f from the tree builder), whose shorter delay cuts
       the lead of the row's clock over its flops, which comes off the
       enables' setup.
     - Setup +1.2 ps after routing. Rejected.
   * - T17
     - Read in flat timing of candidate A, the top delivers ``res_valid``
       at the tiles' ``wr_valid`` pins 698 ps after the mean register clock
       at SS (73.8 ps of slack on the worst row gate's enable with LVT
       gates), while the tile's constraints allow 780 ps outside it. The
       recovery's tile constraints move 60 ps of that budget into the tile
       (720 ps outside; ``constraints/prf_tile_lp_func.sdc``), and the row
       gates stay RVT. The tile is synthesized again with them (16,049
       cells, 2,332.2 um2, against 16,048 and 2,332.5).
     - Setup +34.9 ps after routing, +30.1 ps after the leakage stage
       (3,356 swaps, 6.8 uW a tile at SS). Tile sign-off: setup +32.0 ps,
       hold +11.4 ps, ``power_mw`` 3.568. With top P7 (candidate B), power
       at TT 55.97%, 56.07% and 56.16% and at SS 56.89%, 56.98% and 57.08%
       for seeds 1 to 3: the goal is still missed at SS for seed 3. By
       group at TT, the RVT row gates saved what was expected, but the top's
       clock tree grew to 195 buffers (0.634 mW at TT) and the tiles' own
       traffic power rose 1.5% with the new synthesis.
   * - T18
     - No root buffer above the gates: the tile gate, an ICGx5, drives the
       eight group buffers, which cuts the tile's own power and its clock
       insertion, for which the top's tree adds delay to its own flops. The
       leakage stage lets paths from and to the ports go down to 80 ps
       (the top's worst path into a tile reads about 20 ps less than the
       tile's view of it).
     - Tile setup +24.9 ps after routing, +20.3 ps after the leakage stage
       (3,314 swaps, 8.9 uW a tile at SS). The tile's Liberty clock-tree
       paths moved from 196 to 261 ps to 218 to 271 ps, and top P9 on these
       views missed by far (below). Rejected; the release is candidate B
       (T17 with P7), rebuilt from the same inputs to the same layouts.

Lever 2: the top's own stages
-----------------------------

Read by group on release 1.1 at SS: the top's flops draw 0.350 mW at full
load, 0.414 at half and 0.456 idle, and the tree below the top's gates
0.106, 0.143 and 0.186. By module, the 13 idle counters' flops take
0.012 mW at full load, 0.198 at half and 0.403 idle: they count idle
cycles, and each counter's 35 flops are clocked in every idle cycle although
its upper three bytes change once in 256 cycles or less often. This is the
one stage that toggles at half load because traffic is absent, and a saving
there lowers half load and idle but hardly full load.

``lp/rtl.patch`` gives each upper byte of each counter a gate of its own,
enabled by the idle condition with that byte's carry flag, or by the
internal reset (39 gates, 312 flops behind them). The lowest byte and the
carry flags keep the counter's gate. The count and every interface rule are
unchanged; the locked bench passes on the patched RTL (sign-off ``bench``,
16 of 16 items).

The top's clock tree (109 buffers, 0.385 mW at every load) was not rebuilt:
the top's setup margin at sign-off must stay at 35 ps or more, and the top
is balanced against the tiles' Liberty clock-tree paths.

Lever 3: leakage recovery on the routed database
------------------------------------------------

``flow/prf_tile_lp/route_eco.tcl``, run after routing on the tile: LVT logic
cells with at least 20 ps of setup slack take the RVT cell of the same
footprint, a batch at a time; cells on any path that then falls below
20 ps, or on a path from or to a port, and swapped loads of such a path's
nets, are put back until none is. Each swap is listed in
build/prf_tile_lp/recovery_swaps.txt, and the stage reports the leakage at
SS before and after. Downsizing was not run, since it saves power that
follows traffic (P1).

Tops
----

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - run
     - change
     - result and decision
   * - P1
     - Top from the ECO's sources on T4's views.
     - Setup +30.7 ps in the flow.
   * - P2
     - With ``lp/rtl.patch``, on T7's views.
     - Setup -37.9 ps into the tiles (T7's clock spread). Power trial with
       T7: 29.954 mW full, 16.944 mW half, 56.57%.
   * - P3
     - On T9's views.
     - Setup -23.9 ps into the tiles: the leakage stage's use of the tiles'
       input paths (T11).
   * - P4
     - On T11's views.
     - Setup +40.9 ps in the flow, no violation. By group, the top's flops
       draw 0.359, 0.305 and 0.209 mW (full, half, idle) against release
       1.1's 0.350, 0.414 and 0.456, and the tree below its gates 0.107,
       0.083 and 0.050 against 0.106, 0.143 and 0.186: ``lp/rtl.patch``
       takes 0.17 mW off half load and 0.38 mW off idle. The top's own
       clock tree is 0.458 mW against release 1.1's 0.389.
   * - P5
     - The top's tree builder limited to BUFx4f to BUFx12f, clustering 16
       sinks within 60 um.
     - 89 buffers in the top's tree against about 110, but setup +29.6 ps
       in the flow against +40.9, short of the top's goal of 35 ps at
       sign-off. Rejected.
   * - P6
     - Release 1.1's top settings on T15's views (candidate A).
     - Setup +32.4 ps in the flow. Sign-off timing: setup +37.4 ps at SS,
       hold +7.2 ps at FF. Flat timing: setup +32.2 ps at SS, hold +7.7 ps
       at FF, port registers within 33.0 ps of their mean (limit 58.8).
   * - P7
     - Release 1.1's top settings on T17's views (candidate B).
     - Setup +47.6 ps in the flow; sign-off timing: setup +55.4 ps at SS,
       hold +10.2 ps at FF.
   * - P8
     - P5's tree settings again, on T17's views.
     - 55 buffers in the top's tree against 171, but setup +14.6 ps in the
       flow: the top's flops came 60 ps later against the tiles. Rejected.
   * - P9
     - On T18's views, with the tile's leakage stage also run on the top
       (floor 45 ps, port paths kept).
     - The top's tree came out with 67 buffers against 171, but its own
       flops at 313 to 614 ps against the tiles' clock pins at about 262 ps,
       and setup +4.6 ps in the flow before the leakage stage. Rejected.

Release layouts and the goal at SS
----------------------------------

Release 1.3 is candidate B: tile T17 and top P7, rebuilt from commit f080ddc
to the same DEFs (tile 1623951c, top 02e22fa1) in development and in the
clean-checkout run. By group at SS, seed 1, with the parasitics of each
release's sign-off (mW):

==========================  ===============  ===============
group                       release 1.1      release 1.3
                            full / half      full / half
==========================  ===============  ===============
tile gates                  0.014 / 0.014    0.013 / 0.013
tree above the gates        2.092 / 2.092    1.305 / 1.305
row and port gates          0.387 / 0.348    0.403 / 0.365
tree below the gates        0.773 / 0.390    0.715 / 0.360
tile flops                  3.368 / 1.775    3.524 / 1.853
tile datapath               19.469 / 10.168  19.950 / 10.449
top clock tree              0.385 / 0.385    0.490 / 0.490
top gates                   0.051 / 0.050    0.059 / 0.057
top tree below its gates    0.106 / 0.143    0.119 / 0.084
top flops                   0.350 / 0.414    0.352 / 0.300
top logic                   3.353 / 1.934    3.046 / 1.777
total                       30.349 / 17.712  29.977 / 17.053
==========================  ===============  ===============

Lever 1 took 0.79 mW off the always-on tree above the gates and lever 2
0.17 mW off the top's half load; lever 3 took 6.8 uW of leakage off each
tile. The top's own clock tree, which its tree builder balances against the
tiles' clock insertion, came out 0.105 mW larger than release 1.1's, and
the tiles' traffic power 0.6 mW larger at full load with the new synthesis.
The ratio at SS is 56.89%, 56.98% and 57.08% for seeds 1 to 3.

Four attempts at the goal of 57% at SS were made, each at a cause:

1. Candidate A (T15 with P6): the tree above the gates, LVT row gates for
   the enables' timing, the idle counters' gates and the leakage stage.
   56.95%, 57.04% and 57.16%.
2. Candidate B (T17 with P7): the row gates back to RVT (0.18 mW), with 60 ps
   of the ``wr_valid`` budget moved into the tile after flat timing. 56.89%,
   56.98% and 57.08%.
3. T18 with P9: no root buffer above the gates (less tile power and less
   clock insertion for the top's tree to match), more leakage recovery at
   the tile's ports and a leakage stage at the top. The top's tree came out
   with 67 buffers, but the top missed its own timing (+4.6 ps in the flow
   against a goal of 35 ps at sign-off), so no power was measured.

4. The top's buffers above its gates (runs A4 to A5 below), on candidate B's
   tile: at best 56.85% at SS for seed 3 with the router's parasitics, for
   12 ps of the top's setup.

The goal stays open with its best figure, 57.08% at SS for seed 3, and the
release goes on from candidate B. What would move it next is the top's own
clock tree: a trunk to the tiles and the top's flops built for power, with
the tiles' insertion matched by fewer buffers.

Fourth attempt: the top's buffers above its gates
-------------------------------------------------

Read on candidate B's top (its routed netlist and the SS half-load run of
seed 3 with the router's parasitics): the tree of ``clk`` has 171 buffers
for 8 tile clock pins (at level 4), 110 clock gates (levels 7 to 10) and 56
flops without a gate (level 11), and draws 463.6 uW. 76 buffers drive one
clock gate alone, against 20 of 71 gates in release 1.0's top: the idle
counters' segment gates of ``lp/rtl.patch`` sit in groups of four under one
leaf net, and the tree builder gives each gate a buffer of its own, sized
from BUFx2 to BUFx12f to tune that gate's arrival. These 76 draw 129.6 uW.
The other 40 buffers with a fanout of one are the delay that the top's own
branch takes after it has fanned out (102.4 uW). Leakage was read too, at
SS: 57.6 uW a tile after the leakage stage, 25.7 uW of it in the 1,990 LVT
cells that the stage left, on paths that flat timing's goal of +31 ps holds;
the top's own cells 70.4 uW, 47.5 uW of it in its 3,796 LVT cells. Taking
even all of the top's LVT leakage off both runs would lower the ratio by
about 0.07 point, short of the 0.08 point that seed 3 needs, and run P9 had
already tried the leakage stage at the top, so no further leakage stage was
run.

The hooks are in ``lp/trials/`` (not part of any release flow). Each run
is the top alone, on candidate B's tile views, to the end of the flow, with
the power report at SS for seed 3 on the router's parasitics (candidate B
read so: 56.94%, 30.718 mW full, 17.489 mW half).

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - run
     - change
     - result and decision
   * - A4
     - After the tree, under each net, the gates whose buffers drive them
       alone move onto the strongest of those buffers (62 buffers removed
       onto 19), then release 1.1's repair.
     - Setup +35.5 ps and hold +6.7 ps in the flow, against +47.6 and +9.0:
       the bypass selects' gates come earlier, and the input paths from
       ``iss_dst_preg`` into their registers lose the difference. Tree of
       ``clk`` 405.1 uW (-58 uW); 30.655 mW full, 17.428 mW half, 56.85%
       (-0.09 point). With the 0.14 point by which sign-off's extraction
       read candidate B higher, about 56.99%, and the top's flat setup,
       +35.2 ps in candidate B, would lose the same 12 ps against its goal
       of +31 ps. Rejected.
   * - A4b
     - A4, then every buffer of the top's trees made as small as keeps
       every clock pin within 2 ps of its arrival.
     - 8 of 285 buffers made smaller: the tree builder sizes by load, and
       one size less moves the pins below by more than 2 ps. Setup +33.0 ps,
       hold +7.6 ps in the flow. Power not measured. Rejected.
   * - A5
     - Merges only where every gate of the keeper stays within 3 ps of its
       arrival, the keeper resized to suit (49 buffers removed), then A4b's
       sizing.
     - Setup +57.2 ps, hold +3.8 ps in the flow. Tree of ``clk`` 469.7 uW:
       to hold the arrivals, the keepers grew (BUFx3 to BUFx12f and
       BUFx16f), and their own power took back what the removed buffers
       drew. 56.94%, as candidate B. Rejected.

The buffers above the gates are the tree's way of balancing each gate
against the tiles' insertion; removing them saves power only by moving the
gates' arrivals, which costs the top's setup margin that its goal and flat
timing's hold. The release stays candidate B.
