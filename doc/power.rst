Power
=====

Power ratios
------------

The specification limits idle standard-cell power to 15% of full load, and
power with two of four issue slots busy to 60%. Sign-off measures full-load
power by itself, so the two ratios are ours. We take all three figures from
the testbench runs that the specification names:

==========================  =====  ==============================================================
run                         load   traffic in the window
==========================  =====  ==============================================================
``+test=workload +seed=1``  full   8 operands and 4 writes a cycle, half the reads bypassed
``+test=half +seed=1``      half   4 operands a cycle, 2 execute buses and their 2 write-backs
``+test=idle +seed=1``      idle   no core traffic, with AHB reads before and after the window
==========================  =====  ==============================================================

``make power-ratio`` runs the measurement at one corner, and
``scripts/power.mk`` holds its steps:

- The three runs are simulated on the final netlists of both levels, the
  top's ``prf_top.v`` with the tile's ``prf_tile.v`` under each of the eight
  tile instances. Cells are zero-delay models written from their Liberty
  functions. A run that does not end in ``BENCH PASS`` stops the
  measurement.
- Each run dumps every pin of ``prf_tb.dut`` over one window, which is the
  steady window that the workload run prints (``FIGURE window_start_ns`` and
  ``window_end_ns``, cycles 100 to 1100). The window is the same in all three
  runs, and a run that prints another window fails. The dump is cut at the
  window end, so its span is exactly the window. The dumps are redone when
  the content of a netlist or of the bench changes.
- ``scripts/power_report.tcl`` reads the netlists, the corner's Liberty (RVT
  and LVT), the SPEF of each tile instance and of the top, and
  ``constraints/prf_top_func.sdc`` with propagated clocks. It then reads the
  dump and reports power, in total and for every cell. The script also runs
  in the timer alone, without LEF, but it had not finished after eight
  minutes there, against half a minute in the router.
- ``scripts/power_ratio.py report`` prints the three totals, the power of
  each tile and of the top's own cells, and both ratios with a verdict each.
  It fails when a pin carries no activity from the dump, when a driver that
  a cell reads has no parasitics, when a report read Liberty of another
  corner or other parasitics than the full-load report, or when a report
  can't be read. ``scripts/power_ratio.py cells`` lists the blocks and cells
  of a half or idle run beside their full-load power.

Corners
~~~~~~~

``POWER_CORNER`` selects the corner (``TT`` by default, ``SS`` or ``FF``),
and every corner reports into its own folder,
``build/power/CORNER-PARASITICS``. All corners read the same dumps, because
the activity of a zero-delay simulation does not depend on the corner.

======  ===================  ======  ===========  ================================
corner  Liberty              supply  temperature  parasitics
======  ===================  ======  ===========  ================================
TT      TC_NLDM_LIB_FILES    0.70 V  25 C         routed SPEF of the flow
SS      WC_NLDM_LIB_FILES    0.63 V  100 C        sign-off's extraction, ``SS.spef``
FF      BC_NLDM_LIB_FILES    0.77 V  0 C          sign-off's extraction, ``FF.spef``
======  ===================  ======  ===========  ================================

Supply and temperature are the ``nom_voltage`` and ``nom_temperature`` of
the Liberty files, which the report reads and prints. Sign-off has one set
of RC rules for ASAP7. Its timing check extracts each final layout once,
with its own via resistances, and writes the same SPEF as ``SS.spef``,
``TT.spef`` and ``FF.spef``. No flow step writes a SPEF for SS or FF, so
these corners read sign-off's extraction from
``POWER_SIGNOFF_TILE/parasitics`` and ``POWER_SIGNOFF_TOP/parasitics``
(``build/signoff/prf_tile`` and ``build/signoff/prf_top`` by default, the
folders of a whole sign-off run). Before they are read, the DEF that the
extracting run wrote again must equal the level's final DEF apart from
comment lines, so an extraction of an older layout stops the measurement.
Sign-off's extraction has 8% less capacitance than the flow's SPEF in the
tile and 6% less in the top. TT keeps the flow's SPEF, and
``POWER_PARASITICS=signoff`` runs TT on sign-off's extraction as a
cross-check.

Clock period
~~~~~~~~~~~~

Dynamic power scales with the clock, so every simulation of the measurement
runs the testbench at ``POWER_PERIOD_NS`` (``+period_ns``), which is the
testbench's own 1.176 ns by default. The testbench prints the period in the
line that opens each run (``test workload seed 1 period_ns 1.176 ...``). The
report reads that line in the window run and in the three runs behind the
dumps, and stops with ``FAIL period RUN`` before any figure when one of them
ran at another period. A change of the period redoes the dumps.

The 950 MHz grade runs the same measurement at 1.052 ns with ``make
grade-power-ratio`` (``POWER_CORNER`` as above) into ``build/power_950``. It
reads the final layouts in ``build/prf_tile_950/final`` and
``build/prf_top_950/final``, the testbench of release 1.1 from the patched
copy (``make eco-src LEVEL=prf_top``), the grade's functional constraints, and
for SS and FF the extraction of the grade's sign-off runs
(``build/signoff/prf_tile_950`` and ``build/signoff/prf_top_950``). Its
libraries and LEF are those of the grade's tile flow, which loads SLVT. The
grade's row gates are ``ICGx3_ASAP7_75t_SL``, and every clock gate other than
``ICGx1_ASAP7_75t_R`` is simulated with the hand-written model of that cell
under its own name. ``make grade-power-report`` runs the report alone on the
grade's runs as they stand.

Release 1.1's layouts (the tile of release 1.0.1 and the top of the ECO) run
through the grade's target at 1.052 ns gave these figures at SS, against the
runs at 1.176 ns:

==========  ==================  ==================  ========================
run         1.176 ns            1.052 ns            1.052 ns, scaled
==========  ==================  ==================  ========================
workload    30.349 mW           33.857 mW           33.86 mW
half        17.712 mW (58.4%)   19.728 mW (58.3%)   19.73 mW (58.3%)
idle        1.708 mW (5.6%)     1.832 mW (5.4%)     1.84 mW (5.4%)
==========  ==================  ==================  ========================

The last column scales the dynamic power of the 1.176 ns runs by 1176/1052
and keeps their leakage. The window was 103.622 to 1156.674 ns, again 1,001
periods.

Results
~~~~~~~

The figures come from the final layouts of the tile built at commit 8e0b1ee
and of the top built at commit 29494db, with these runs::

   make power-ratio THREADS=4
   signoff run signoff/prf_tile.toml --only parasitics --out build/power_signoff_tile -j 4
   signoff run signoff/prf_top.toml --only parasitics --out build/power_signoff_top -j 4
   make power-ratio POWER_CORNER=SS POWER_SIGNOFF_TILE=build/power_signoff_tile \
     POWER_SIGNOFF_TOP=build/power_signoff_top THREADS=4

FF was run as SS, and TT once more with ``POWER_PARASITICS=signoff``. Both
extraction runs passed their ``parasitics`` check. The window is 115.836 to
1293.012 ns (1,001 clock periods). All three runs ended in ``BENCH PASS``,
every pin was annotated from its dump, and every driver that a cell reads
had parasitics. The 37 AHB inputs that no cell reads have no wire and no
net in sign-off's extraction, and the report allows these alone.

======  ==========  ========  ========  ========  =========  =======  ========  =====  =====  ======
corner  parasitics  run       total mW  internal  switching  leakage  clock mW  ratio  limit  result
======  ==========  ========  ========  ========  =========  =======  ========  =====  =====  ======
TT      flow        workload  38.693    14.211    24.434     0.049    4.923     100%   --     --
TT      flow        half      22.232    8.736     13.445     0.050    4.408     57.5%  60%    PASS
TT      flow        idle      1.456     0.965     0.438      0.053    0.783     3.8%   15%    PASS
SS      signoff     workload  30.348    11.415    18.386     0.548    3.809     100%   --     --
SS      signoff     half      17.711    6.997     10.139     0.575    3.421     58.4%  60%    PASS
SS      signoff     idle      1.707     0.759     0.332      0.616    0.617     5.6%   15%    PASS
FF      signoff     workload  48.535    18.766    29.738     0.030    6.337     100%   --     --
FF      signoff     half      27.971    11.525    16.416     0.031    5.697     57.6%  60%    PASS
FF      signoff     idle      1.828     1.249     0.548      0.032    1.005     3.8%   15%    PASS
TT      signoff     workload  37.676    14.198    23.430     0.049    4.865     100%   --     --
TT      signoff     half      21.706    8.730     12.926     0.050    4.368     57.6%  60%    PASS
TT      signoff     idle      1.445     0.965     0.427      0.053    0.773     3.8%   15%    PASS
======  ==========  ========  ========  ========  =========  =======  ========  =====  =====  ======

Both ratios pass at every corner. The ratios of dynamic power alone are
57.4% to 57.6% and 3.6% to 3.7% at all three corners, and SS is highest
only because of leakage at 100 C. Leakage is about 0.55 to 0.62 mW at
every load there, which is 1.8% of full load but 36% of idle power. The
half-load margin at SS is 1.6 points.

Half load keeps 90% of the full-load clock power at every corner, because a
tile gate opens in every cycle that has any read or write, and only the
row, address and operand gates below it follow the traffic. At SS the tiles
keep 57% of their full-load power at half load and the top's own cells 69%
(``power_ratio.py cells``), so the half-load margin is set by the clock tree
and the top as much as by the datapath. In the idle dump no tile gate output
toggles, and what remains is the clock up to the tile gates, the top's own
flops and clock tree, the fabric clock and leakage. Each tile takes 0.066 mW
at SS idle, nearly all of it leakage, against 0.006 mW at TT and 0.004 mW
at FF.

The top's layout of commit 9a5fdab gave 38.594 mW, 57.5% and 3.8% at TT,
30.277 mW, 58.4% and 5.7% at SS, and 48.405 mW, 57.6% and 3.8% at FF, with
the same checks passing. The hold repair of commit 29494db added about
0.1 mW at full load.

We checked that the report fails on bad inputs, each time with exit 1 or 2:

- With the idle and full-load reports swapped (``POWER_REPORT_ORDER="idle
  half workload"``) it printed ``FAIL TT idle / workload = 2656.9% (limit
  15%)``.
- With TT reports whose half and idle runs read the top's netlist and SPEF
  while the top was rebuilt, against dumps of the earlier netlist, it
  printed ``FAIL half: 80 drivers that a cell reads have no parasitics, such
  as hold10705/Y`` and ``FAIL idle: 2758 of 861934 pins have no activity from
  the dump``. The 90% annotation floor used before would have passed the
  idle report.
- With the tile's extraction given as the top's
  (``POWER_SIGNOFF_TOP=build/power_signoff_tile``) the parasitics step
  stopped with ``error: build/power_signoff_tile/layout/final.def is not the
  layout build/prf_top/final/prf_top.def``.
- With the TT reports judged as SS it stopped with ``error: ... read Liberty
  of another corner than SS``.
- With the ECO's runs at 1.176 ns judged at 1.052 ns
  (``POWER_PERIOD_NS=1.052``) it printed ``FAIL period workload: the bench
  ran at 1.176 ns, not 1.052 ns`` for the window run and the three runs, and
  no figures.

Glitch power
~~~~~~~~~~~~

Zero-delay dumps leave glitches out. ``make power-ratio POWER_DELAYED=yes``
simulates the three runs again with the delays of cells and wires, and
reports them with the same checks into
``build/power_delays/CORNER-PARASITICS``:

- ``power_report.tcl`` writes an SDF file of the corner and parasitics
  (``write_sdf -include_typ``) in place of the power report.
- ``scripts/power_ideal_clocks.py`` removes the escape that the writer puts
  after each tile instance name, and leaves the clock network out: the
  ``clkbuf_*`` buffers, the clock gates and the wires from clock ports and
  clock cells (2,695 cells and 20,210 wires). The testbench drives inputs
  15% of a period after the edge at the clock port and samples outputs 5%
  before the next one. In a trial with the whole SDF file at TT the clock
  reached the top's ``core_reset`` flop 371 ps after the port, inputs were
  captured a cycle early, and the run failed at cycle 10, its first checked
  cycle. With ideal clocks every data path keeps its delays, and glitches
  arise there.
- ``scripts/power_delay_cells.py`` writes the cell models with a module path
  for every Liberty arc, and ``tests/power_delays.sv`` annotates the SDF
  file under ``prf_tb.dut``. The conditional arcs and the timing checks of
  the SDF file are not applied (8.2 million of its 9.5 million entries), so
  every arc takes its unconditional delay. The paths are inertial, so a
  pulse shorter than a cell's delay does not pass it.

``make power-delay-trial`` times the start of the workload run alone
(``POWER_TRIAL_NS``, 60 ns by default). It took 4 s of wall time for 60 ns
(51 cycles) and 11 s for 300 ns, build and annotation included, so the full
runs were made. Each corner took 7 to 8 minutes in all with ``THREADS=4``,
of which the simulations took 67 to 74 s (workload), 43 s (half) and 2 to
3 s (idle). All runs ended in ``BENCH PASS`` in the same window, and every
check of the report passed:

======  ========  ==========  ===========  ========  ==========  ============  =====
corner  run       zero-delay  with delays  increase  ratio zero  ratio delays  limit
======  ========  ==========  ===========  ========  ==========  ============  =====
TT      workload  38.693 mW   39.770 mW    2.8%      100%        100%          --
TT      half      22.232 mW   22.672 mW    2.0%      57.5%       57.0%         60%
TT      idle      1.456 mW    1.463 mW     0.5%      3.8%        3.7%          15%
SS      workload  30.348 mW   31.236 mW    2.9%      100%        100%          --
SS      half      17.711 mW   18.060 mW    2.0%      58.4%       57.8%         60%
SS      idle      1.707 mW    1.711 mW     0.2%      5.6%        5.5%          15%
FF      workload  48.535 mW   49.945 mW    2.9%      100%        100%          --
FF      half      27.971 mW   28.589 mW    2.2%      57.6%       57.2%         60%
FF      idle      1.828 mW    1.839 mW     0.6%      3.8%        3.7%          15%
======  ========  ==========  ===========  ========  ==========  ============  =====

The delayed runs are ``make power-ratio POWER_DELAYED=yes THREADS=4`` at TT,
and the same with ``POWER_CORNER=SS`` or ``FF`` and the two extraction
folders above. Glitches add about 3% at full load and 2% at half load, and
almost nothing at idle, so both ratios fall slightly and pass with more
margin than without them. The verdicts above stay those of the zero-delay
runs, because the delayed runs leave the clock tree ideal.

Left out
~~~~~~~~

- Skew and insertion delay of the clock trees in the delayed runs, as
  described above, and the conditional arcs of the SDF file.
- The half and idle runs at other seeds. Each figure comes from one run of
  seed 1.
- The extraction runs and the layouts are read from ``build/``, and the
  measurement does not rebuild them. After a new layout of either level,
  the SS and FF runs stop at the layout check until the level is extracted
  again.

IR drop maps
------------

Sign-off's ``ir`` check writes the voltage of every supply node to
``ir/NET.voltage.csv``. ``make ir-maps IR_RUN=FOLDER IR_LEVEL=LEVEL`` draws one
map per supply net from such a folder with ``scripts/ir_map.py``, into
``doc/images/ir_LEVEL_NET.png``. Each square of 1 um shows the worst node in
it, as a drop in percent of the typical supply (0.7 V). For VSS the drop is
the rise above 0 V. The title of each map names the run folder.

The tile maps below come from ``signoff run --only power,ir -j 4`` with the
tile's configuration and its workload run ``test=workload,seed=1``,
into ``build/power/signoff-tile-ir``. Both checks passed, with 3.598 mW of tile
power and the supplies fed over the tile's 11 M5 pin shapes per net. The run
took 12 minutes 43 seconds.

====  ===========  =======  ==================  ==========
net   worst drop   in mV    at (um)             tile limit
====  ===========  =======  ==================  ==========
VDD   0.331%       2.32     (52.0, 42.4)        0.5%
VSS   0.339%       2.37     (52.8, 42.1)        0.5%
====  ===========  =======  ==================  ==========

.. image:: images/ir_prf_tile_VDD.png

.. image:: images/ir_prf_tile_VSS.png

The worst drop on both nets is in the north strip near the middle of the
tile, where the tile gate and the first clock buffers sit. The top's maps come from its whole sign-off run on the layouts built at
commit 9a5fdab (``build/signoff/prf_top``, 33.434 mW with every tile counted
at its own run's power):

====  ===========  =======  ==================  ==========
net   worst drop   mV       at (um)             limit
====  ===========  =======  ==================  ==========
VDD   0.787%       5.51     tile 0, centre      1.9%
VSS   0.846%       5.92     tile 0, centre      1.9%
====  ===========  =======  ==================  ==========

.. image:: images/ir_prf_top_VDD.png

.. image:: images/ir_prf_top_VSS.png

Sign-off puts each tile's whole current on the tile's M5 pin nearest its
centre, so the worst node sits there. The grid's own drop from the bumps to
the control region is about 0.6% on VDD (runs/prf_top_grid.rst). The drops
of the two levels add to 1.12% on VDD and 1.19% on VSS at full load,
against 2.4% (3% at 1.25 times full load).
