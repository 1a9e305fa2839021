# kwidzyn-prf

The capability register file and operand bypass of one core of a CHERI
RISC-V superscalar processor. It holds 112 physical registers, each a
128-bit compressed capability with a tag, and serves eight reads and four
writes every cycle. Eight result buses, four from execute and four from
writeback, are forwarded to every read port, and an integer result is
written and forwarded with a cleared tag and null metadata. An AHB-Lite
slave on the fabric clock holds the clock-gating override and reads idle
counters. The block is built in ASAP7 for 850 MHz at the SS corner as eight
identical 16-bit tiles (`prf_tile`) in one column under a top (`prf_top`),
with no macros. Release 1.4 is a derivative of the same block at 96
registers, the count that the requirements plan, and release 1.5 is that
derivative with spare cells and a change to its AHB-Lite slave made on
metal alone.

<img src="doc/images/prf_top_eco.png" alt="Routed top of release 1.1: eight tiles in one column, control region at the north" height="420"> <img src="doc/images/prf_top_no_mesh.png" alt="Routed top without the M8 and M9 mesh: tile column, channels, control region, port-buffer strips and the M6 and M7 trunks" height="420"> <img src="doc/images/prf_top_congestion.png" alt="Global-route congestion of the top; the tiles read as blocked, since the top has no tracks over them below M6" height="420">

The routed top of release 1.1 in full (`make eco-pictures LEVEL=prf_top`), and
the frozen top of release 1.0.1 without its M8 and M9 mesh and with its
global-route congestion (`make pictures`); the change did not touch M6 to
M9 or the tiles. In the congestion map the tiles read as
blocked, because the top has no tracks over them below M6. Global routing
of the top has no overflow and uses 10.2% of its capacity.

<img src="doc/images/prf_top_lp.png" alt="Routed top of release 1.3, the power recovery: eight tiles in one column, control region at the north" height="420"> <img src="doc/images/prf_tile_lp.png" alt="Routed tile of release 1.3" width="420">

The routed top and tile of release 1.3, the power recovery at 850 MHz
(`make lp-pictures`, layouts of commit f080ddc), with release 1.1's outlines:
113.13 x 45.09 um and 127.386 x 424.71 um.

<img src="doc/images/prf_top_r96.png" alt="Routed top of release 1.4, the derivative at 96 registers: eight tiles in one column, control region at the north" height="400"> <img src="doc/images/prf_tile_r96.png" alt="Routed tile of release 1.4" width="400">

The routed top and tile of release 1.4, the derivative at 96 registers
(`make r96-pictures`, layouts of commit 444b403), with the outlines derived
from its own synthesis: 106.272 x 42.39 um and 120.528 x 403.92 um.

<img src="doc/images/prf_top_spare.png" alt="Routed top of release 1.5's spare-cell base: eight tiles in one column, control region with eleven spare groups at the north" height="400"> <img src="doc/images/eco2_region_before.png" alt="The top's control region before engineering change 2, with the spare cells that the change uses highlighted" width="400"> <img src="doc/images/eco2_region_after.png" alt="The same region after engineering change 2, its spares wired on M2 to M5" width="400">

The routed top of release 1.5's spare-cell base, and its control region
before and after engineering change 2, with the 16 spare cells that the
change wires highlighted (`make eco2-pictures`, base DEF ff5a5509 and
change DEF 1770485c).

<img src="doc/images/prf_top_950.png" alt="Routed top of the 950 MHz grade: eight tiles in one column, control region at the north" height="420"> <img src="doc/images/prf_tile_950.png" alt="Routed tile of the 950 MHz grade" width="420">

The routed top and tile of the 950 MHz grade of release 1.2
(`make grade-pictures`, layouts of commit 0e9c3f8). The tile's die is
113.238 x 45.36 um and the top's 127.494 x 427.14 um.

## Status

**Release 1.5 is the derivative at 96 registers with spare cells, and
engineering change 2 made on them by metal alone**
([doc/release-1.5.rst](doc/release-1.5.rst)). The spare-cell base
(`prf_tile_spare`, `prf_top_spare`) is release 1.4's sources, constraints
and flow with 16 spare groups in each tile and 11 in the top, placed by the
distance rule of the spare plan
([doc/eco-2.rst](doc/eco-2.rst)); it was signed off and fixed (DEF MD5s
in [runs/spare_base.rst](runs/spare_base.rst)) before the change was laid
out on it. The change (`prf_top_eco2`) adds `STATUS[1]` (`ERROR`) and
`ID` 0x5052_6003 from 16 spare cells, with no cell added, removed, moved or
resized, 33 nets routed again on M2 to M5 and M6 to M9 unchanged
([runs/eco_2.rst](runs/eco_2.rst)). Both base levels and the change gave
SIGNOFF PASS in development (runs of commits c7060a1 to 434f220, recorded
in runs/signoff.csv) and with the release bars; every own check of the base
and of the change passed, and the base's power table passed both checks of
review row M3, with little to spare. The figures in the release 1.5 column
below come from those runs ([runs/release_1_5.rst](runs/release_1_5.rst)).
**The release commit is 5aa1560.** The models of both levels are written
with `scan_en` free, and both levels' views were held against flat timing
at three slews and three loads in both modes. A clean-checkout run of
`make signoff` on 5aa1560 rebuilt every release's layouts MD5 for MD5 and
gave SIGNOFF PASS with the release bars at all twelve configurations of
releases 1.0.1 to 1.5; it ended with exit 2 on release 1.3's power table
alone, as release 1.4's run did, after 9,637 s.

**Release 1.4 is a derivative at 96 registers, built beside releases 1.0.1
to 1.3, which stand unchanged** ([doc/release-1.4.rst](doc/release-1.4.rst)).
It is release 1.3's function and flow at `clk` 1.176 ns with `NUM_PREGS` at
96, in `build/prf_tile_r96` and `build/prf_top_r96`, with its outline,
pins, tile column, grid and bumps derived again from its own synthesis
([doc/derivative-96.rst](doc/derivative-96.rst)) and its own sign-off
configurations (`signoff/prf_tile_r96.toml`, `signoff/prf_top_r96.toml`).
Its first routed layouts (commit 444b403), built with release 1.3's levers
unchanged, met every goal and are the release's layouts, and so also its
power reference: the tile passed sign-off (SIGNOFF PASS, 29 checks) and
the top, once its power reference existed, with the release bars
(SIGNOFF PASS, 32 checks), and every own check passed
([runs/derivative_96.rst](runs/derivative_96.rst),
[runs/release_1_4.rst](runs/release_1_4.rst)). Its figures in the table
below come from those runs. **Release 1.4's commit is 040e376.** Its
clean-checkout run of `make signoff` rebuilt every release and gave SIGNOFF
PASS with the release bars at all nine configurations, release 1.4's among
them, with every own check passed, release 1.4's power table passed, the
layouts as in development and all five manifests equal (27 of 27 MD5s
each). It ended after 142 minutes with exit 2 on release 1.3's power
table only, which fails that release's open goal
([runs/release_1_4.rst](runs/release_1_4.rst)).

**Release 1.3 is a power recovery of the 850 MHz block, built beside
releases 1.1 and 1.2, which stand unchanged**
([doc/release-1.3.rst](doc/release-1.3.rst)). It is release 1.1's function
at `clk` 1.176 ns, laid out again for power in `build/prf_tile_lp` and
`build/prf_top_lp` with its own sign-off configurations
(`signoff/prf_tile_lp.toml`, `signoff/prf_top_lp.toml`). Its budget and
goals are in [doc/power-recovery.rst](doc/power-recovery.rst), its runs in
[runs/power_recovery.rst](runs/power_recovery.rst), and its power at three
seeds and three corners, beside releases 1.1 and 1.2, in
[runs/power_seeds.rst](runs/power_seeds.rst).

**Release 1.3 misses one of its own goals: half-load power at most 57% of
full load at SS for seed 3 of the bench's traffic, where it reads 57.08%**
(56.89% and 56.98% for seeds 1 and 2). Every other goal and every limit of
the specification is met, the 60% limit by at least 2.9 points. Four attempts
are recorded: two complete, a third that stopped on the top's timing, and a
fourth at the top's buffers above its clock gates, which saved too little
for the setup that it cost; the item is open in `signoff/pending` and below. **Release 1.1 stays the
signed-off release at 850 MHz; release 1.3 meets every limit of the
specification and misses only that goal of its own.**

**The release commit is 52ec706.** Its layouts are those of commit f080ddc,
signed off with their figures recorded (runs/release_1_3.rst). The
clean-checkout run of `make signoff` on 52ec706 rebuilt and signed off
releases 1.0.1, 1.1 and 1.2 and, beside them, release 1.3: SIGNOFF PASS
with the release bars at all seven configurations, every own check passed,
and all four manifests matched MD5 for MD5 (27 of 27 each). The run ended
after 160 minutes with exit 2 on its last step, the power table of release
1.3, which fails the goal missed at SS for seed 3
([runs/release_1_3.rst](runs/release_1_3.rst)).

The figures of release 1.1 come from the clean-checkout run of release 1.1
(commit 90ac97a), which later runs repeated, and the power of every release
at three seeds from `make power-seeds-1.1`, `power-seeds-1.2` and
`lp-power-seeds` (runs/power_seeds.rst). The 950 MHz figures come from the
clean-checkout run of release 1.2 (c17a7c4, layouts of commit 0e9c3f8).
Release 1.3's figures come from its layouts of commit f080ddc, signed off
with their figures recorded, and the clean-checkout run of 52ec706 repeated
them (runs/release_1_3.rst).

| target | limit | 850 MHz (release 1.1) | release 1.3 (850 MHz, power recovery) | release 1.4 (850 MHz, 96 registers) | release 1.5 (850 MHz, 96 registers, spare cells; base and change 2) | 950 MHz grade | run |
|---|---|---|---|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 850 or 950 MHz, 35 ps uncertainty, 5% OCV | tile +22.3 ps, top +71.3 ps, flat +61.9 ps setup | tile +32.0 ps, top +55.4 ps, flat +35.2 ps setup | tile +34.6 ps, top +41.1 ps, flat +41.0 ps setup | base tile +36.2 ps, top +45.1 ps, flat +31.4 ps; change top +46.3 ps, flat +31.4 ps setup | tile +17.1 ps, top +24.8 ps, flat +35.4 ps setup | sign-off of each level; `make eco-flat-timing`, `make lp-flat-timing`, `make grade-flat-timing`, `make r96-flat-timing` |
| hold at SS, TT and FF | 8 ps uncertainty | tile +10.3 ps, top +10.8 ps, flat +11.1 ps at FF | tile +11.4 ps, top +10.2 ps, flat +10.5 ps at FF | tile +9.6 ps, top +5.8 ps, flat +6.3 ps at FF | base tile +10.3 ps, top +6.0 ps, flat +5.8 ps at FF; change top +5.2 ps, flat +5.3 ps at FF | tile +12.1 ps, top +2.6 ps (TT), flat +3.1 ps at FF | same |
| port budgets | results 420 ps, operands 530 ps, issue 590 ps, AHB 1,250 ps | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | sign-off `sdc`, `slack` |
| crossings | bounded by one core period | 1176 ps | 1176 ps | 1176 ps | 1176 ps | 1052 ps in both modes | sign-off `constrained`, `crossings` |
| port registers | within 5% of the period of their mean | 15,686 registers within 9.9 ps (flat) | within 32.5 ps of a 58.8 ps limit (flat, SS) | within 45.0 ps of a 58.8 ps limit (flat, SS) | within 42.5 ps of a 58.8 ps limit (flat, SS), base and change | within 49.1 ps of a 52.6 ps limit (flat, SS) | `make eco-flat-timing`, `make grade-flat-timing`, `make r96-flat-timing` |
| AHB ports after the change | slack at least 0 | setup +444.4 ps (`ahb_hrdata[1]`), hold +12.9 ps at FF | in the level's sign-off | in the level's sign-off | in the change's sign-off | in the level's sign-off | `make eco-port-slack`, [runs/eco_1.rst](runs/eco_1.rst) |
| throughput | 8 operands and 4 writes a cycle | 8.000 and 4.000 | 8.000 and 4.000 | 8.000 and 4.000 | 8.000 and 4.000 | 8.000 and 4.000 | `+test=workload`, sign-off `goals` |
| outline | tile at most 5,150 um2, top at most 54,650 um2 | 5,101 um2 and 54,102 um2 | 5,101 um2 and 54,102 um2 | 4,504.9 um2 and 48,684 um2 (goals at the derived dies, 4,505 and 48,684 um2) | 4,504.9 um2 and 48,684 um2 (release 1.4's dies) | 5,136.5 um2 and 54,458 um2 | sign-off `goals`, `make grade-synth-check` |
| SLVT share | at most 28% of cells | 0.0% of 163,062 cells | 0.0% of 162,217 cells | 0.0% of 148,147 cells | 0.0% of 151,446 cells | 1.4% of 169,856 cells, 0.373 mW added leakage at SS | `make eco-slvt`, `make lp-measure-slvt`, `make grade-measure-slvt`, `make r96-measure-slvt` |
| gated flops | at least 95%, one tile gate above row and port gates | 99.6%, two gate levels above every tile flop | 99.6%, two gate levels above every tile flop | 99.6%, two gate levels above every tile flop | 99.6%, two gate levels above every tile flop, spare flops counted | 99.6%, two gate levels above every tile flop | `make eco-gating`, `make lp-measure-gating`, `make grade-measure-gating`, `make r96-measure-gating` |
| idle power | at most 15% of full load | 5.63 to 5.65% at SS, 3.77 to 3.78% at TT and FF (seeds 1 to 3) | 4.77 to 4.78% at SS, 2.91 to 2.92% at TT, 2.92 to 2.93% at FF | 4.47 to 4.48% at SS, 2.83 to 2.84% at TT, 2.86 to 2.87% at FF | base 2.89 to 4.59% (seeds 1 to 3, TT, SS and FF); change 2.89 to 4.59% | 6.51 to 6.53% at SS, 3.69 to 3.70% at TT, 3.61 to 3.62% at FF | `make eco-power`, `make lp-power-seeds`, `make grade-power-ratio`, `make r96-power-seeds` |
| half-load power | at most 60% of full load (release 1.3's goal 57%) | 58.36 to 58.58% at SS, 57.46 to 57.67% at TT, 57.63 to 57.85% at FF | 56.89, 56.98 and **57.08%** at SS (goal missed at seed 3), 55.97 to 56.16% at TT, 56.12 to 56.31% at FF; half load below 57% of release 1.1's full load everywhere | 56.96 to 57.07% at SS, 56.18 to 56.29% at TT, 56.30 to 56.41% at FF (goal 58%); the layouts are their own power reference | base 56.44 to 57.36% (goal 58%); change 56.44 to 57.37%; spares 0.82 to 0.96% of each level's full load, full load less spares +0.69 to +0.98% against release 1.4 (M3, 1% each) | 59.03 to 59.17% at SS, 57.46 to 57.60% at TT, 57.61 to 57.75% at FF | same, [runs/power_seeds.rst](runs/power_seeds.rst) |
| static IR drop, tile | 0.5% (its share of 3% at 1.25 times full load) | 0.331% VDD, 0.339% VSS | 0.392% | 0.352% | 0.318% | 0.376% | tile sign-off `ir` |
| static IR drop, top | 1.9% (the top's share) | 0.788% VDD, 0.847% VSS | 0.931% | 0.775% | 1.459% (release 1.4: 0.775%) | 1.219% | top sign-off `ir` |
| tile floorplan | 52% starting utilization, 2.5:1 | 52.0% at start, 57.2% routed, 2.509:1 | 52% at start, 57.1% routed, 2.509:1 | 52% at start, 57.2% routed, 2.507:1 | 51.98% at start, 57.8% routed with spares, 2.507:1 | 52% at start, 58.1% routed, 2.496:1 | `make ci-place` floorplan check, [doc/grade-950.rst](doc/grade-950.rst), [doc/derivative-96.rst](doc/derivative-96.rst) |
| size | 26,000 cells a tile, 9,000 in the top (estimates) | 18,337 a tile, 163,062 in all, at the largest accepted 112 registers | 18,275 a tile, 162,217 in all | 16,598 a tile, 148,147 in all | 16,851 a tile with 224 spare cells, 151,446 in all; spares 1.07% and 0.90% of function area | 19,290 a tile, 169,856 in all | doc/plan.rst, `make eco-slvt`, `make grade-measure-slvt` |
| hand-off views | no Liberty arc more than 1 ps optimistic against flat timing | top at most +0.79 ps, tile +0.47 ps, over every port at SS and FF | within 1 ps at both levels, over every port at SS and FF | within 1 ps at both levels, over every port at SS and FF, at 3 input slews and 3 output loads in both modes | within 1 ps at both levels (at most +0.95 ps), over every port at SS and FF, at 3 input slews and 3 output loads in both modes, both models written with `scan_en` free; text views and both spare-cell lists committed (12 of 12 held by sign-off) | within 1 ps at both levels, over every port at SS and FF | `make handoff-eco-arcs`, `make lp-handoff-arcs`, `make grade-handoff-arcs`, `make r96-handoff-arcs-span`, `make r15-handoff-arcs-span` |
| mutants | 85% of 30 drawn, 70% of 20 in control logic | 29 of 30 and 20 of 20 at each level; the two survivors fail their own runs | 29 of 30 and 20 of 20 at each level; the same survivors, the top's also failing its own run on the recovery's sources | 29 of 30 at each level, 19 of 20 (top) and 20 of 20 (tile) in control logic; the three survivors fail their own runs | change: 29 of 30 and 20 of 20, the survivor failing its own run | 29 of 30 and 20 of 20 at each level, the same survivors | sign-off `mutants`, `make mutant-runs`, `make lp-mutant-runs`, `make r96-mutant-runs` |
| ECO: cells moved | 0 | 0 | no ECO | no ECO | 0 (change 2) | no ECO | `prf_top_eco` sign-off `frozen`, `goals` |
| ECO: cells added, removed | at most 97 and 155, from the synthesized cone | 33 and 6, each removed cell listed | no ECO | no ECO | 0 and 0, and 0 resized | no ECO | same, [doc/eco-1.rst](doc/eco-1.rst) |
| ECO: nets rerouted | at most 374 | 103 | no ECO | no ECO | 33 (bound 36) | no ECO | same |
| ECO: frozen layout | ports, pins, pin order, outline, clock tree, placement, M6 to M9 with V5 to V8 | no change | no ECO | no ECO | no change; masks differing M1 to M5 and V1 to V4 | no ECO | `prf_top_eco` sign-off `frozen` |
| ECO: DRC of changed windows | every window that holds a changed cell or wire drawn | 17 of 17, each in four draws, all clean | no ECO | no ECO | 11 of 11: 8 in the sign-off's draw and all 11 in seed 3's, both clean | no ECO | `make eco-drc-windows`, [runs/eco_1_drc.rst](runs/eco_1_drc.rst) |

Release 1.1 is described in [doc/release-1.1.rst](doc/release-1.1.rst),
release 1.0.1 in [doc/release-1.0.1.rst](doc/release-1.0.1.rst), and
release 1.0 in [doc/release-1.0.rst](doc/release-1.0.rst). The control
region before and after the change is pictured in
[runs/eco_1.rst](runs/eco_1.rst).

The specification's targets that sign-off does not measure are covered by
the project's scripts in [doc/measurements.rst](doc/measurements.rst) and
[doc/power.rst](doc/power.rst), and each of those checks is planted as a
fault that sign-off must see caught. The latency of the `GATE_FORCE` override
is checked by a bench of its own, in zero-delay RTL simulation only
(`make gate-force`, see [tb/README.rst](tb/README.rst)).

Open and weak, as listed in the documents:

- Release 1.5's base meets review row M3 with little to spare: full load
  less the spares lies up to 0.98% above release 1.4's reference at SS
  (limit 1%), and the top's spares take up to 0.96% of its full load. The
  top has about twice release 1.4's hold buffers (2,655 against 1,355),
  most on `res_data`, from the spare gates' load in the tile's clock tree
  (0.57 mW at the sign-off's workload); a buffer of the spare gates' own
  moved the top's tree and cost its port paths up to 26 ps of setup, and
  was dropped ([doc/eco-2.rst](doc/eco-2.rst)).
- Release 1.5's flat timing holds its floors by little: +31.4 ps of setup
  at SS (floor +31) in the base and the change, hold +5.8 ps (base) and
  +5.3 ps (change) at FF (floor +5); the change's sign-off hold is +5.2 ps.
  The top's static IR drop rose to 1.459% of its 1.9% share, worst on VSS
  at the east port buffers of `opd_tag` and `opd_valid`. The grid is release
  1.4's, shape for shape; the control region's synthesized logic draws about
  the same power as in release 1.4 but was placed at the region's east end
  instead of its west end. Why that end sees twice the drop, and what moved
  the logic there, were not read ([doc/release-1.5.rst](doc/release-1.5.rst)).
- Release 1.5's base top writes its own model (not in the hand-off) with
  `scan_en` held low, without arcs to the 36 scan outputs of the chains
  that end in the tiles; the shipped top model, the change's, has them.
- The spare plan ties each spare gate's enable low; release 1.5 puts it on
  `scan_en` beside its test enable, which keeps the gate closed in
  functional mode, because the timer took a gate with a constant-0 enable
  as closed in shift mode too and left the chain tails untimed.
- The top's clock tree keeps the builder's buffers below its clock gates
  (208 on `clk` in release 1.5's base, 228 in release 1.4); the count moves
  with placement (186 to 264 over the base's layouts), and the fix at that
  cause was not taken ([runs/spare_base.rst](runs/spare_base.rst)).
- Release 1.3 misses its own goal of 57% half load at SS for seed 3
  (57.08%; 56.89% and 56.98% for seeds 1 and 2), after two complete
  attempts, a third that stopped on the top's timing and a fourth at the
  top's buffers above its gates
  ([runs/power_recovery.rst](runs/power_recovery.rst)). What limits it: the
  tile's always-on clock above its gates is down from 2.09 to 1.37 mW at SS,
  but the top's own clock tree, which its tree builder balances against the
  tiles' clock insertion, grew from about 110 to 171 buffers; a leaner top
  tree lost 11 to 33 ps of the top's setup, 76 of its buffers each drive one
  of the top's clock gates to tune its arrival, and sharing them saved
  0.06 mW only by moving the gates' arrivals, for 12 ps of the top's setup, and the LVT row gates that made
  the tile's timing draw 0.18 mW more in every cycle. The item is listed in
  `signoff/pending`. Every limit of the specification is met.
- Release 1.3's tile takes 60 ps more of the `wr_valid` path than release
  1.1's (720 ps outside it instead of 780), from the recovery's flat timing,
  which measured 698 ps; flat timing of both levels holds the real path.
- `make signoff` fails on release 1.3's power table, which fails the goal
  above; every other step passes (clean-checkout runs of 040e376 and 5aa1560).
- Release 1.4 meets its hold goal of +5 ps with little to spare: +5.8 ps at
  the top's sign-off and +6.3 ps in flat timing at FF (a scan path inside
  the top), against about +10 ps in release 1.3. Its top's tree has 228
  buffers on `clk` (release 1.3: 171)
  ([runs/derivative_96.rst](runs/derivative_96.rst)).
- Flat timing of releases 1.1 and 1.2 is judged against zero slack. Release
  1.3's floors of +31 ps setup and +5 ps hold were read from its figures,
  which meet them (+35.2 and +10.5 ps), until its check took them after its
  release commit; release 1.4's check holds the same floors.
- The draw on release 1.4's sources has a new survivor at the top, idle
  counter 6's condition stuck at 1 in its segment 1 gate, shown by a run of
  its own (`make r96-mutant-runs`, [tb/README.rst](tb/README.rst)).
- At the 950 MHz grade, hold has little margin: +2.6 ps at the top (TT) and
  +3.1 ps in flat timing at FF (an AHB input), and the port registers lie
  within 49.1 ps of their mean at SS against a limit of 52.6 ps. The tile's
  flops behind the row gates, which drive them without a tree buffer, are
  clocked earlier than its operand and address flops
  ([runs/grade_950_closure.rst](runs/grade_950_closure.rst)).
- The grade's top takes SLVT on every routed path within 45 ps of a miss by
  its own view, as a margin for flat timing rather than from a flat
  analysis of its own.
- The ECO keeps one dead gate (`remap8175`, an AND5) and its fan-in,
  because removing it would take a pin from a net that is wired on M6. Its
  output is left unconnected. It draws leakage only
  ([runs/eco_1.rst](runs/eco_1.rst)).
- The correction of `ahb_hrdata[0]` rests on a signal whose match was shown
  by simulation only in the ECO script; the sign-off's `equiv` and `rtl`
  proofs then proved the ECO's netlist against the patched RTL.
- One mutant of each level's sign-off draw survives: the idle counter's
  carry into bits 31:24 at the top (2^24 idle cycles) and the tile gate's
  test enable stuck at 1 at the tile (power only). The sign-off's bench may
  not reach inside the design and has twelve runs at most, all in use, so
  each is shown by a run of its own that deposits the counters or counts the
  gated clocks, and fails on the mutant (`make mutant-runs`,
  [tb/README.rst](tb/README.rst)). Those runs are RTL runs at zero delay.
  No drawn mutant lies in the logic of the change, so the 18 deliberate bugs
  of `eco/checks` stand in for it ([doc/eco-1-testbench.rst](doc/eco-1-testbench.rst)).
- The bench's second slave never answers ERROR, and no burst with BUSY
  beats reaches the block's own registers.
- The DRC deck runs on a sample of each die's windows in every sign-off
  run. Seeded draws covered every window of the frozen layouts, and the 17
  windows that the ECO changed were drawn again on its layout; the other
  542 windows of the ECO's top were drawn only on the frozen layout, whose
  content they share.
- The views of releases 1.1, 1.4 and 1.5 were held against flat timing at
  three input slews and three output loads in both modes, at SS and FF
  (the span of releases 1.4 and 1.5 reaches 80 ps, the slew that their tops
  present), and the other releases' views at one slew and one load in the
  functional mode. The TT views were not compared. Release 1.5's models are
  written with `scan_en` free and carry its arcs, which no mode of the
  sign-off times; the other releases' views carry none
  ([runs/handoff_views.rst](runs/handoff_views.rst),
  [runs/release_1_5.rst](runs/release_1_5.rst)).
- The tile's row groups are spread evenly rather than laid in the plan's
  columns ([runs/prf_tile_global_route.rst](runs/prf_tile_global_route.rst)).
- The delay-annotated power runs use ideal clocks and unconditional arcs
  ([doc/power.rst](doc/power.rst)).
- The latency of the `GATE_FORCE` override is checked in zero-delay RTL
  simulation only.

## RTL freeze

The RTL is frozen at commit 29494db, and `rtl/` is as commit 0788acd left
it. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message and in
[runs/](runs/). Closure is done inside the outlines that the
specification's limits hold as goals: a die of at most 5,150 um2 for the
tile and 54,650 um2 for the top. Engineering change 1 leaves `rtl/` as it is:
its RTL change is `eco/rtl.patch`, which `make eco` applies to a copy.

## Building

The project needs the tools listed in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), and the installed sign-off command `signoff`, which
judges every level.

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (see `.ci/run`) |
| `make place LEVEL=prf_tile` | synthesis, floorplan, scan and global placement of a level |
| `make final views LEVEL=prf_tile` | clock tree, routing, GDS, netlist, SPEF and the tile's LEF and Liberty views |
| `make final LEVEL=prf_top` | the top on the tile's views, to a routed DEF and the merged GDS |
| `make measure scan-shift reset-sim flat-timing power-ratio` | the project's own measurements (`POWER_CORNER=SS` or `FF` for another corner) |
| `signoff run signoff/prf_tile.toml` | sign-off of a level, after its layout |
| `make handoff` | both levels' layouts and views, gathered with a manifest in `build/handoff/` |
| `make handoff-copy` | copies the LEF, SDC, scan chain and bump files and the manifest into `handoff/`, which sign-off holds equal to the built ones |
| `make handoff-arcs` | holds every port of both levels' Liberty views against flat timing at SS and FF |
| `make handoff-arcs-span` | the same at three input slews and three output loads, in both modes (`handoff-eco-arcs-span` for release 1.1, `r15-handoff-arcs-span` for release 1.5) |
| `make mutant-runs` | the runs written for three mutants, each on the RTL (pass) and on its mutant (fail) |
| `make eco LEVEL=prf_top` | engineering change 1 on the frozen top: the patched copy, its synthesis, the ECO script and the changed top's views |
| `make eco-bench eco-bench-checks eco-trace-check` | the testbench of release 1.1, its deliberate bugs, and the model cross-check |
| `make handoff-eco handoff-eco-arcs eco-checks` | the views of release 1.1 in `build/handoff_eco/`, held against flat timing, and the own checks on the changed top |
| `signoff run signoff/prf_top_eco.toml` | sign-off of the changed top, with its `[frozen]` table and goals |
| `make final views LEVEL=prf_tile_950` | the 950 MHz grade's tile, then `LEVEL=prf_top_950` for its top |
| `make grade-synth-check grade-own-checks grade-power-ratio` | the grade's area bound after synthesis, its own checks and views, and its power ratios at 1.052 ns |
| `make lp-src` then `make final views LEVEL=prf_tile_lp`, `LEVEL=prf_top_lp` | release 1.3's power-recovered levels, the top from the sources that `eco/rtl.patch` and `lp/rtl.patch` make |
| `make lp-own-checks lp-power-seeds` | release 1.3's own checks and views, and its power at three seeds and three corners held against release 1.1's table |
| `make r96-src` then `make final views LEVEL=prf_tile_r96`, `LEVEL=prf_top_r96` | release 1.4's levels at 96 registers, from the sources, bench and model that `r96/rtl.patch`, `r96/model.patch` and the bench-count rule make |
| `make r96-own-checks r96-trace-check r96-power-seeds` | release 1.4's own checks and views, its model cross-check at 96 registers, and its power at three seeds and three corners held against its reference table (`r96/reference-power.txt`, from `make r96-power-reference`) |
| `make power-seeds-1.1 power-seeds-1.2` | the power of releases 1.1 and 1.2 at three seeds and three corners |
| `make release-inputs` | fails if an input of release 1.0.1, 1.1 or the ECO changed since release 1.1's commit, an input of the 950 MHz grade since release 1.2's, or an input of the layouts of release 1.3, 1.4 or 1.5 since that release's commit (run in CI) |
| `make signoff` | rebuilds both levels and their views, runs the project's own checks, signs off the tile then the top with the release bars, then makes the ECO and signs it off with the release bars (`eco-signoff`), then builds and signs off the 950 MHz grade (`grade-signoff`); releases 1.3 (`lp-signoff`), 1.4 (`r96-signoff`) and 1.5 (`r15-signoff`: the spare-cell base, engineering change 2, their views held against flat timing) are built, checked and signed off beside them, one after the other, and the power tables of releases 1.1, 1.3, 1.4 and 1.5 (base and change) at three seeds and corners come last, side by side |

CI (`.ci/run`) installs make, Python 3 and git where they are missing and
runs `make ci` in a fresh clone with an empty `HOME`. It holds the inputs of
releases 1.0.1 to 1.5 to their commits (`make release-inputs`), runs the
model's unit tests and its cross-check with the bench, and the `lock`,
`design` and `bench` checks of every sign-off configuration. The sources
that several steps read are made first, and the rest runs as three groups
side by side (releases 1.0, 1.1 to 1.4, and 1.5), whose logs are printed
when all have ended. It passed on 8aa8274 in 883 s and on 8a2740f in
406 s, each alone on the machine, and on 568654e in 1,274 s at the lowest
priority beside a release run
([runs/ci_release_1_5.rst](runs/ci_release_1_5.rst)). Beyond the checks
above, by release:

| release | also checked in CI |
|---|---|
| 1.5, shipping | `mutants` and `coverage` on the change's sources, and the survivor's own run (`make eco2-mutant-runs`); the spare tile through global placement with the placement check (unconstrained endpoints, constraints that match nothing, macros, supplies), the floorplan and chain check and the equivalence proof (`make ci-place LEVEL=prf_tile_spare`); early sign-off on that placement and on the synthesized base top and changed top; the specification patch and the change's deliberate bugs |
| 1.4 | the bench rule at 96 registers and the synthesis of both levels |
| 1.2 | the grade tile's synthesis and its area bound |
| 1.1 | the ECO's bench checks with its deliberate bugs, and its model cross-check |
| 1.0 | `coverage`; the tile through global placement with the same checks; early sign-off on that placement and on the synthesized top; the scan, reset, `GATE_FORCE` and mutant benches |

Release 1.0's `mutants` run only in its sign-off under `make signoff`, so
that CI stays near 20 minutes with release 1.5's. Everything that needs a
routed layout is left to `make signoff`: routing, the full sign-off of every
configuration with the release bars, the own checks on the final layouts,
power at three seeds and corners, and the hand-off manifests.

Build output goes to `build/`, which can be a link to a scratch disk. The
IR maps (`make ir-maps`) need Python's matplotlib.

The full-load IR maps are in [doc/images/](doc/images/) (`ir_prf_tile_*.png`,
`ir_prf_top_*.png`), and [doc/power.rst](doc/power.rst) shows them. Those
of release 1.4 are `ir_prf_tile_r96_*.png` and `ir_prf_top_r96_*.png`
(`make r96-ir-maps`, from its sign-off runs).

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (`interface.rst`, `tile.rst`), plan, constraints, integration notes, review table, measurements |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model, scan and reset benches, own test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock tree, routing and view scripts, by level, and the ECO script in `flow/eco/` |
| `scripts/` | checks and measurements |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, open items |
| `handoff/` | the hand-off views that an integrator reads as text and the manifest with every view's MD5, generated by `make handoff-copy`, those of release 1.1 in `handoff/release-1.1/`, those of the 950 MHz grade in `handoff/release-1.2/`, those of the power recovery in `handoff/release-1.3/` and those of the derivative at 96 registers in `handoff/release-1.4/` |
| `eco/` | engineering change 1 as patches to the RTL, the testbench and the model, and the deliberate bugs of its bench |
| `lp/` | release 1.3's power change to the top's RTL, as a patch applied after the ECO's, and release 1.1's committed power table |
| `r96/` | release 1.4's patches to release 1.3's RTL and model, and its committed reference power table |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool |
