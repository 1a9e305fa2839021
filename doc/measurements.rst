Measurements
============

Sign-off does not measure every target of the specification. We cover the
rest with short scripts of our own, one make target each, defined in
``scripts/measure.mk``. Every script prints one verdict line with its figure
and exits non-zero on a miss. A missing input, an unparsed line or a
simulation that stops early is a failure.

The figures below come from one set of runs on the placed databases: the
tile from ``make place LEVEL=prf_tile`` and the top from
``make place LEVEL=prf_top TILE_VIEWS=build/top_flow/views THREADS=6``.
We ran each target with ``THREADS=4``. No routed or final database existed
yet, so none of the figures is a sign-off figure.

=================  ===================================  =======================  ========================
target             make target                          limit                    placed figure
=================  ===================================  =======================  ========================
SLVT share         ``measure-slvt``                     at most 28% of cells     0.0% of 152,605 cells
gated flops        ``measure-gating``                   at least 95%             99.6%
tile utilization   ``measure-utilization``              51% to 58% placed        54.8%
scan shift, tile   ``scan-shift``                       every chain              4 of 4 chains
scan shift, block  ``scan-shift SCAN_LEVEL=prf_top``    every chain              38 of 38 chains
reset, RTL         ``reset-sim``                        no unknown output        6 of 6, 128 tags 0
reset, placed top  ``reset-sim-placed``                 no unknown output        6 of 6, 128 tags 0
=================  ===================================  =======================  ========================

SLVT share
----------

``scripts/measure_slvt.py`` reads the DEF or Verilog netlist of every level,
with the top last. It counts standard cells by master name, and a cell is
SLVT when its name ends in ``_SL``. Tap, filler and decap cells are left out,
because they carry no logic and the placed netlist does not list taps. Each
level is reported on its own cells. An instance of another level (the tiles
in the top) is expanded, so the block total is eight tiles plus the top's own
cells. The limit of 28% applies to each level and to the block.

The placed run gave 0 SLVT cells at both levels, because the flow uses RVT
and LVT only:

- ``prf_tile``: 0 of 17,373 cells (640 taps left out)
- ``prf_top``: 0 of 13,621 own cells (6,395 taps left out)
- block: 0.0% of 152,605 cells

The DEF and the placed netlist give the same counts. ``SLVT_LAYOUTS`` points
the target at the final DEFs once they exist.

Gated flops
-----------

``scripts/measure_gating.py`` traces the clock pin of every flop back through
buffers and inverters in the netlist, counting each clock-gate cell (``ICG``)
on the way, until it reaches a port. A flop counts as gated when at least one
gate stands above it. The block share is eight times the tile's gated flops
plus the top's own, over the same sum of flops. The script also holds the
tile to its gate structure:

- every tile flop has exactly two gates above it
- exactly one gate sits at the tile's clock pin, and every other gate is
  below it
- the top drives each tile's ``clk`` pin from the ``clk`` port with no gate
  between, since a gate there would be a third level

Results of the placed run:

================  =======  =========  ======================================
level             flops    gated      notes
================  =======  =========  ======================================
``prf_tile``      1,976    1,976      129 gates, one at ``clk``, two levels
``prf_top`` own   1,707    1,641      1,269 on ``clk``, 438 on ``fab_clk``
block             17,515   17,449     99.6%, limit 95%
================  =======  =========  ======================================

The 66 ungated flops of the top are the issue registers (16), the idle
counters (13), gate control (10), the AHB slave (9), the tag bank (8), the
snapshot handshake and write control (4 each), and the two reset registers.

Tile utilization
----------------

``scripts/measure_utilization.py`` reads the placed DEF and the LEF views.
It imports the DEF and LEF readers and the limits of
``scripts/check_floorplan.py``, so it counts as the floorplan check does:
every cell but taps, over the area of the placement rows. The floorplan sets
52% at the start, and placement may add buffers and repair up to six points
more, so the placed range is 51% to 58%.

The placed tile gave 54.8% (2,608.4 um2 of 17,373 cells in 4,763.9 um2 of
rows). ``check_floorplan.py`` printed the same 54.8% on the same DEF, with
52.0% at the start.

Scan shift
----------

The bench ``tests/scan/scan_tb.sv`` drives ``scan_en`` high, which opens
every clock gate, and shifts a pattern into every chain at 100 MHz. The
pattern starts with a walking one within its first 16 bits, placed by chain
number, and continues with alternating bits, out to the length of the longest
chain. The bench then checks each bit at ``scan_out`` exactly one chain length
after it entered. Every flop shifts ``SI`` to ``QN``, so a chain of odd length
inverts the pattern. All outputs are compared in four states, so an unknown
bit fails.

``scripts/scan_shift.py lengths`` takes the chain lengths from the chain
report of the level, and for the top run also from the tile's report for
chains 0 to 31 (tile ``t`` holds chains ``4t`` to ``4t+3``). A DUT wrapper
per level ties every functional input low. In the top run ``clk`` and
``fab_clk`` are the same shift clock, and the tiles are their own placed
netlists. ``scripts/scan_shift.py verdict`` then requires a result for every
chain with no wrong bit.

- Tile: 4 of 4 chains of 494 flops passed, in 1,004 shift cycles.
- Block: 38 of 38 chains passed. Chains 0 to 31 have 494 flops, 32 to 34
  have 317, 35 has 318, and 36 and 37 on ``fab_clk`` have 219.

We broke a copy of the tile netlist with ``make scan-broken-netlist``, which
swaps the scan inputs of the flops at positions 100 and 101 of chain 0. The
shift then failed with 15 wrong bits on chain 0 (3 of 4 chains passed). The
chain became one flop shorter and changed polarity, so the alternating bits
alone still matched. Only the walking one shows such a fault.

Four-state reset
----------------

The bench ``tb/reset_tb.sv`` starts ``prf_top`` with every register unknown.
It holds every input idle, applies both resets from time zero for four
cycles of their own clocks, and releases them. From the first cycle after
each reset it checks the control outputs in every cycle:

- ``opd_valid`` and ``opd_tag`` are 0 until operands are expected
- ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0
- the first AHB read, of ``ID``, returns ``0x50527001``

It then reads every register number (0 to 127) through the eight read ports,
eight numbers a cycle. Each operand must arrive with ``opd_valid`` high and
tag 0. The data may be unknown, because the tiles have no reset.
``scripts/reset_verdict.py`` requires all six checks to have run on at least
one sample with no failure.

- RTL: 6 of 6 outputs known and correct, 128 tags read as 0.
- Placed top, with the placed tile netlists: the same.

The patch ``tests/cases/reset_no_tag_clear.patch`` removes the clear of the
tag rows. ``make reset-bad-rtl`` applies it to a copy of ``rtl/``, and
``reset-sim`` on that copy failed with 112 of 128 tags unknown. The 16 numbers
above 111 name no register and still read 0.

Cell models
-----------

The kit's Verilog covers RVT cells only and uses primitives that not every
simulator reads, so the netlist runs use ``tests/models/asap7_cells.v``.
``make cell-models`` writes it from the Liberty functions of the cells that
the two placed netlists use (120 cells). A flop is modelled from its
``ff`` group, and the clock gate comes from ``tests/models/ICGx1_ASAP7_75t_R.v``.
A netlist that uses a cell outside the file does not compile, so the
file must be written again after a new synthesis or placement.

Bad inputs
----------

Each script was seen to fail on a bad input:

=========================================================  =========================================
input                                                      result
=========================================================  =========================================
``tests/cases/slvt_heavy.def``                             SLVT 75.0% of 4 cells: FAIL
``tests/cases/gating_ungated_tile.v`` with the placed top  flops at 0 and 1 gate levels: FAIL
``tests/cases/utilization_dense.def``                      75.0%: FAIL
broken chain copy                                          3 of 4 chains: FAIL
``tests/cases/reset_no_tag_clear.patch``                   112 of 128 tags unknown: FAIL
a missing DEF, netlist or log                              an error naming the file, non-zero exit
=========================================================  =========================================

Flat timing
-----------

``make flat-timing`` reads every tile's routed netlist and parasitics under
the top's (``read_spef -path`` for each of the eight tiles), with the
functional constraints and propagated clocks, one corner a session
(``scripts/flat_timing.tcl``). It reports the worst setup and hold slack
and the port registers of each clock: every flop that a functional input
reaches or that reaches an output, in the tiles and in the top. Each
register's late clock arrival is held against the mean of them all, and
``scripts/flat_timing.py`` passes the run when hold is met at SS and FF,
setup at SS, and every port register lies within 5% of its clock's period
of that mean. It fails on a missing line, and on
``tests/cases/flat_timing_late.log``, which holds a negative setup slack and
a register 75 ps from the mean.

On the layouts built at commit 9a5fdab (the routed tile, and the top routed
on the tile's final views with its final grid):

======  ===========  ==========  ============================  ===============================
corner  setup        hold        ``clk`` port registers        ``fab_clk`` port registers
======  ===========  ==========  ============================  ===============================
SS      +68.9 ps     +28.9 ps    15,686 within 9.7 ps          435 within 2.7 ps
FF      +294.3 ps    +1.9 ps     15,686 within 9.0 ps          435 within 4.7 ps
======  ===========  ==========  ============================  ===============================

At SS the tightest budgets of the column hold: ``res_valid[5]`` to a
row-gate enable of tile 0 has +82.9 ps, and a select flop to an operand
register of tile 0 through ``byp_sel`` has +158.3 ps. Hold at FF has only
1.9 ps of margin flat, against 10.3 ps in the tile alone.

Planted faults
--------------

Each of the checks above is also a ``[[fault]]`` of the sign-off
configuration of the level that it judges, so that every run of the
``faults`` check shows it failing again. Sign-off copies the project and its
build, runs the fault's command on a clean copy, where it must pass, and
then on a copy that the fault has damaged, where it must fail and print the
expected text. The faults are these:

===============================  ========  =======================  ==========================================================
fault                            level     check                    planted in the copy
===============================  ========  =======================  ==========================================================
``flat_late_path``               top       ``flat-timing``          the top's SPEF, ground capacitance of ``iss_dst_preg[5]``
                                                                    times 30 (87.6 fF)
``power_reports_swapped``        top       ``power-ratio``          the idle and full-load power reports swapped
``top_chain_inputs_swapped``     top       ``check-top-chains``     scan inputs of positions 100 and 101 of chain 32 swapped
                                                                    in the top's placed netlist
``top_scan_inputs_swapped``      top       ``scan-shift``           the same swap, shifted with ``SCAN_LEVEL=prf_top``
``reset_tags_not_cleared``       top       ``reset-sim``            RTL patch: a core reset no longer clears the tag rows
``placed_reset_output_unknown``  top       ``reset-sim-placed``     the flop behind ``opd_valid[0]`` loads its own output
``force_sync_third_stage``       top       ``gate-force``           RTL patch: a third stage in the synchronizer
``view_pin_capacitance_lost``    top       ``handoff-arcs``         the capacitance of output pin ``ahb_hreadyout`` set to zero
                                                                    in the top's SS Liberty view (release runs only)
``tile_flop_one_gate``           tile      ``measure-gating``       one flop of the final tile netlist clocked from above its
                                                                    address gate, so only the tile gate stands above it
``tile_third_slvt``              tile      ``measure-slvt``         every third logic cell of the final tile DEF made SLVT
``tile_scan_inputs_swapped``     tile      ``scan-shift``           scan inputs of positions 100 and 101 of chain 0 swapped
                                                                    in the tile's placed netlist
===============================  ========  =======================  ==========================================================

The damage is done by the patches and scripts in ``tests/faults/``, which
use paths relative to the copy. Every command calls its make target with the
inputs that ``make signoff`` gives it, and marks the layout files that it
reads as old (``make -o``). A target can then run only its own steps (the
cell models, the simulation, or the two timing sessions of flat timing), and
never synthesis, placement or routing, even where the copy gives its sources
newer times than the build. The build is larger than 3 GB, so sign-off
copies a built file of over 1 MB only when the fault lists it under
``needs``, and each fault lists the netlists, DEFs and SPEFs that its check
reads.

Sign-off caught every fault for its own reason, as the run record "Planted
faults in the own checks" shows, except ``power_reports_swapped``. That one
was caught by hand, and at sign-off the clean copy still fails, because the
half-load power report of the rebuilt top lacks parasitics for 80 drivers.
Two of them showed weaknesses of the checks, which were fixed:

- ``check-top-chains`` read only the chain report and the names of the scan
  flops, and passed the swapped scan inputs. It now traces the ``SI`` pin of
  every flop back through buffers to the ``QN`` of the flop before it, and
  the first flop to ``scan_in`` and ``scan_out`` to the last.
- The flat timing sessions did not depend on the SPEF files, so a new
  extraction of the same netlists was judged on the old logs. They do now.

``flat_late_path`` takes about two and a half minutes, because both timing
sessions run again, so it is planted only at a release. ``--only faults``
leaves it out, and the sign-off command refuses ``--release`` with
``--only``, so it runs only in a whole release run.

Note that the scan shift, the placed reset run and the top chain check read
the placed netlists (``build/prf_*/place``), as ``make signoff`` runs them,
not the final ones. The final netlists have repeaters on the scan input of
765 top flops and 245 tile flops, against 314 and 30 placed, and these are
not simulated at sign-off. Run by hand on the final netlists, the tile's
scan shift and the reset run passed, and the top chain check passed on the
final top netlist.
