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
with no macros.

<img src="doc/images/prf_top.png" alt="Routed top: eight tiles in one column, control region at the north" height="420"> <img src="doc/images/prf_top_no_mesh.png" alt="Routed top without the M8 and M9 mesh: tile column, channels, control region, port-buffer strips and the M6 and M7 trunks" height="420"> <img src="doc/images/prf_top_congestion.png" alt="Global-route congestion of the top; the tiles read as blocked, since the top has no tracks over them below M6" height="420">

The routed top in full, without its M8 and M9 mesh, and its global-route
congestion (`make pictures`). In the congestion map the tiles read as
blocked, because the top has no tracks over them below M6. Global routing
of the top has no overflow and uses 10.2% of its capacity.

## Status

**Both levels give SIGNOFF PASS with the release bars**, inside the
outlines that the specification's limits hold as goals. Release 1.0.1 is
commit 188c206: `make signoff` from a clean checkout of it, with an empty
build folder and the locked limits beside it, rebuilt both levels to the
layouts of release 1.0 (tile DEF MD5 413b73c4, top DEF MD5 6bd83265) and
their views, matched all 27 MD5 of the hand-off manifest, passed every own
check and gave SIGNOFF PASS with the release bars at both levels: the tile
with 30 checks and the top with 32, `lock` included, all 11 planted faults
caught and no item pending
([runs/release_1_0_1.rst](runs/release_1_0_1.rst)). Release 1.0 is commit
ccfcfd3 ([runs/release_1_0.rst](runs/release_1_0.rst)). CI (`.ci/run`, from a
clean clone with an empty `HOME`) passed on commit 39763d3, which builds
the same as 188c206, in 766 s. The figures below
come from the run of release 1.0.1 and from the own checks named in the
last column; [runs/](runs/) holds the record of every run.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 850 MHz, 35 ps uncertainty, 5% OCV | tile +22.3 ps, top +72.7 ps, flat +61.8 ps setup | sign-off of each level, `make flat-timing` |
| hold at SS and FF | 8 ps uncertainty | tile +10.3 ps, top +10.6 ps, flat +11.0 ps at FF | same, [runs/flat_hold.rst](runs/flat_hold.rst) |
| port budgets | results 420 ps, operands 530 ps, issue 590 ps, AHB 1,250 ps | met in every mode and corner | sign-off `sdc`, `slack` |
| port registers | within 5% of the period of their mean | 15,686 registers within 9.9 ps (flat) | `make flat-timing` |
| one-cycle bypass into tile 0 | `res_valid` to a row gate, select to an operand register | +73.7 ps and +177.2 ps at SS (flat) | `make flat-timing` |
| throughput | 8 operands and 4 writes a cycle | 8.000 and 4.000 | `+test=workload`, sign-off `goals` |
| outline | tile at most 5,150 um2, top at most 54,650 um2 | 5,101 um2 and 54,102 um2 | sign-off `goals` |
| SLVT share | at most 28% of cells | 0.0% of 163,035 cells | `make measure-slvt` on the final DEFs |
| gated flops | at least 95%, one tile gate above row and port gates | 99.6%, two gate levels above every tile flop | `make measure-gating` |
| idle power | at most 15% of full load | 3.8% at TT and FF, 5.6% at SS | `make power-ratio` at each corner, [doc/power.rst](doc/power.rst) |
| half-load power | at most 60% of full load | 57.5% at TT, 58.4% at SS, 57.6% at FF | same |
| static IR drop, tile | 0.5% (its share of 3% at 1.25 times full load) | 0.331% VDD, 0.339% VSS | tile sign-off `ir` |
| static IR drop, top | 1.9% (the top's share) | 0.788% VDD, 0.847% VSS | top sign-off `ir` |
| tile floorplan | 52% starting utilization, 2.5:1 | 52.0% at start, 57.2% routed, 2.509:1 | `make ci-place` floorplan check |
| size | 26,000 cells a tile, 9,000 in the top (estimates) | 18,337 a tile and 16,339 in the top routed, 163,035 in all, at the largest accepted 112 registers | doc/plan.rst |
| hand-off views | no Liberty arc more than 1 ps optimistic against flat timing (hand-off rule) | top at most +0.79 ps, tile +0.47 ps, over every port at SS and FF | `make handoff-arcs`, [runs/handoff_views.rst](runs/handoff_views.rst) |
| mutants | 85% of 30 drawn, 70% of 20 in control logic | 29 of 30 and 20 of 20 at each level; the two survivors fail their own runs | sign-off `mutants`, `make mutant-runs` |

Full-load power is 38.693 mW at TT, 30.348 mW at SS and 48.535 mW at FF in
our own runs. With cell delays in the simulation, which adds glitch power,
the ratios move by under a point (doc/power.rst).

Release 1.0.1 is described in [doc/release-1.0.1.rst](doc/release-1.0.1.rst), and release 1.0 in
[doc/release-1.0.rst](doc/release-1.0.rst).

The specification's targets that sign-off does not measure are covered by
the project's scripts in [doc/measurements.rst](doc/measurements.rst) and
[doc/power.rst](doc/power.rst), and each of those checks is planted as a
fault that sign-off must see caught. The latency of the `GATE_FORCE` override
is checked by a bench of its own, in zero-delay RTL simulation only
(`make gate-force`, see [tb/README.rst](tb/README.rst)).

Open and weak, as listed in the documents:

- One mutant of each level's sign-off draw survives: the idle counter's
  carry into bits 31:24 at the top (2^24 idle cycles) and the tile gate's
  test enable stuck at 1 at the tile (power only). The sign-off's bench may
  not reach inside the design and has twelve runs at most, all in use, so
  each is shown by a run of its own that deposits the counters or counts the
  gated clocks, and fails on the mutant (`make mutant-runs`,
  [tb/README.rst](tb/README.rst)). Those runs are RTL runs at zero delay.
- The DRC deck runs on a sample of each die's windows in every sign-off
  run. Seeded draws have covered every window of both dies, all 60 of the
  tile's and all 559 of the top's, every draw clean
  ([runs/drc_windows.rst](runs/drc_windows.rst)); a layout change would need
  them drawn again.
- The views were held against flat timing at one slew and one load, at SS
  and FF, in the functional mode. The TT views and the shift mode were not
  compared ([runs/handoff_views.rst](runs/handoff_views.rst)).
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
tile and 54,650 um2 for the top.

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
| `make mutant-runs` | the runs written for three mutants, each on the RTL (pass) and on its mutant (fail) |
| `make signoff` | rebuilds both levels and their views, runs the project's own checks, and signs off the tile then the top with the release bars |

Build output goes to `build/`, which can be a link to a scratch disk. The
IR maps (`make ir-maps`) need Python's matplotlib.

The full-load IR maps are in [doc/images/](doc/images/) (`ir_prf_tile_*.png`,
`ir_prf_top_*.png`), and [doc/power.rst](doc/power.rst) shows them.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (`interface.rst`, `tile.rst`), plan, constraints, integration notes, review table, measurements |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model, scan and reset benches, own test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock tree, routing and view scripts, by level |
| `scripts/` | checks and measurements |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, open items |
| `handoff/` | the hand-off views that an integrator reads as text and the manifest with every view's MD5, generated by `make handoff-copy` |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool |
