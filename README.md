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

<img src="doc/images/prf_top.png" alt="Routed top: eight tiles in one column, control region at the north" height="420">

## Status

**Not signed off.** FIGURES_PENDING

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
| `make measure scan-shift reset-sim` | the project's own measurements |
| `signoff run signoff/prf_tile.toml` | sign-off of a level, after its layout |

Build output goes to `build/`, which can be a link to a scratch disk.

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
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool |
