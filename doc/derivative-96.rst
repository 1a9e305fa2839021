Derivative at 96 registers
==========================

Release 1.4 is the register file at the 96 physical registers that the
requirements plan, for a core that needs no more. It is release 1.3's
function, constraints and flow at ``clk`` 1.176 ns with ``NUM_PREGS`` at 96,
and its outline, pins, tile column, grid, bumps and clock trees are derived
again from its own synthesis. Releases 1.0.1 to 1.3 stay as they are and
rebuild to their manifests.

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.3 (112)
     - release 1.4 (96)
   * - register flops a tile
     - 1,792
     - 1,536
   * - row gates a tile (port gates)
     - 112 (16)
     - 96 (16)
   * - flops a tile, in 4 chains
     - 1,976 (494 a chain)
     - 1,720 (430 a chain)
   * - tag bank flops in the top
     - 112
     - 96
   * - ``ID`` register
     - 0x5052_7002
     - 0x5052_6002
   * - register numbers that name no register
     - 112 to 127
     - 96 to 127

Function, ports and their widths, pin sides, clocks, modes, port budgets,
latencies, the one-cycle bypass and the gating rules are release 1.3's. A
read or write of a number at or above ``NUM_PREGS`` behaves as the interface
specifies for any such number.

Sources
-------

Make builds every source of the derivative in ``build/r96/src`` and never
edits ``rtl/``:

- RTL: the tile's files from ``rtl/`` and the top's from release 1.3's copy
  (``eco/rtl.patch``, then ``lp/rtl.patch``), then ``r96/rtl.patch``, which
  sets the default of ``NUM_PREGS`` to 96 in ``prf_tile``, ``prf_top``,
  ``prf_tag_bank`` and ``prf_ahb_slave``. The ``ID`` value follows from the
  parameter.
- Testbench: ``tb/`` with ``eco/bench.patch``, both locked, then
  ``scripts/bench_count.py`` sets the line ``localparam int NUM_PREGS`` to 96
  in each bench file and changes nothing else. The rule fails unless that
  line is found exactly once in each file, and a second check holds the
  result against the base line by line.
- Model: release 1.3's copy with ``r96/model.patch``, which makes the count
  a setting (``PRF_NUM_PREGS``, 112 when unset, 80 to 112 accepted). The
  derivative's trace check sets it to 96 (``make r96-trace-check``).

The two hooks of release 1.3's tile that count on 112 registers, the row
gates (``row_gates.tcl``) and the tree above them (``upper_tree.tcl``, 128
gate pins), are copied to ``flow/prf_tile_r96/`` and compare their counts
with ``REGISTER_COUNT``, which the tile's configuration reads from the
default of ``NUM_PREGS`` in the derivative's ``prf_tile.sv``. The floorplan
check (``scripts/check_floorplan.py``), the scan stitch and the chain and
scan-shift checks take their counts from the netlist and the chain report,
so they serve both sizes unchanged. Release 1.3's files are not edited, and
``make release-inputs`` holds them to its release commit.

Synthesis
---------

Both levels were synthesized from the derivative's sources with release
1.3's settings (``make synth LEVEL=prf_tile_r96`` and ``LEVEL=prf_top_r96``,
five seconds each), beside release 1.3's synthesis of the same commit for
comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - release 1.3 (112)
     - release 1.4 (96)
     - ratio
   * - tile cells
     - 16,049
     - 14,496
     - 0.903
   * - tile registers
     - 1,976
     - 1,720
     - 0.870
   * - tile cell area after the scan swap
     - 2,476.3 um2
     - 2,177.3 um2
     - 0.879
   * - top's own cells
     - 7,899
     - 7,544
     - 0.955
   * - top's own registers
     - 1,707
     - 1,691
     - 0.991
   * - top's own cell area after the scan swap
     - 1,213.3 um2
     - 1,174.7 um2
     - 0.968
   * - block at synthesis (8 tiles and the top)
     - 136,291 cells
     - 123,512 cells
     - 0.906

The tile shrinks by less than the register count (0.857), because its
operand registers, bypass and port gates do not depend on it. The top keeps
its issue, write control, idle counters and AHB slave, and loses 16 tag
flops with their read and bypass logic.

Outline of the tile
-------------------

The floorplan script (``flow/floorplan.py``) applies the plan's rules to the
synthesized netlist: the cell area after the scan swap at 52% utilization,
a die of 2.5:1, four rows (1.08 um) of margin on each side, and a north
strip at least as high as the 100 north lines take on M4 at one 0.048 um
track each.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - release 1.3 (112)
     - release 1.4 (96)
   * - core area at 52%
     - 4,762.1 um2
     - 4,187.0 um2
   * - core
     - 110.97 x 42.93 um (159 rows)
     - 104.112 x 40.23 um (149 rows)
   * - die
     - 113.13 x 45.09 um, 5,101 um2
     - 106.272 x 42.39 um, 4,504.9 um2
   * - aspect of the die
     - 2.509:1
     - 2.507:1
   * - north strip
     - 4.86 um (18 rows)
     - 4.86 um (18 rows)
   * - bit band (16 bands)
     - 2.379 um
     - 2.211 um
   * - result pins, west edge (128)
     - 0.297 um mean pitch
     - 0.276 um mean pitch, 0.240 um least
   * - operand pins, east edge (128)
     - 0.297 um mean pitch
     - 0.276 um mean pitch, 0.240 um least
   * - north pins (200 with scan and clock)
     - spread over 0.04 to 0.96 of the width
     - 0.488 um mean pitch, 0.096 um least (two M5 tracks)
   * - scan chains
     - 4 of 494 flops
     - 4 of 430 flops

The north strip keeps its height because the same 100 lines cross it, so
all of the shrink falls on the bit bands, which are 7.1% lower. Eight result
pins and eight operand pins share each band, at 0.276 um on average, which
is still more than five M4 tracks. The tile's ``die_area_um2`` goal is set
at the derived die, 4,505 um2.

Select and bypass wires
-----------------------

Inside the tile the row lines of the read ports run east-west across the
core, 6.2% shorter than at 112 registers, and each read port's mux selects
one of 96 rows instead of 112. The byp_sel and rd_preg lines enter at the
north and run down through the strip to the bands, 35.4 um to bit 0 instead
of 38.1 um. Each read port's row decode therefore drives 14% fewer row gates
over 6% shorter lines. The bypass mux itself is unchanged: eight result
buses into each read port of each bit. In the top the control trunks run
down the column to tile 0 from a control region that starts at y = 380.5 um
instead of 402.0 um, so every trunk, the res_valid trunk among them, is
about 21 um shorter. The tile keeps
release 1.3's port budgets (450 ps for the north controls, 720 ps for
``wr_valid``, 480 ps for results, 590 ps for operands); the derivative's
flat timing holds the real paths against them.

Flat timing of the first layouts at SS (``make r96-flat-timing``) measured
both ends of the column:

- ``res_valid`` reaches tile 0's ``wr_valid`` pins 670.7 ps after the
  block's mean register clock (698 ps at 112 registers), 49 ps inside the
  720 ps that the tile's constraints leave outside it. The worst row gate's
  enable then has +54.6 ps of slack.
- A bypass select leaves its flop in the top and reaches tile 0's
  ``byp_sel`` pin through eleven repeaters down the column, 642.9 ps after
  the mean register clock, which is later than the 450 ps that the tile's
  constraints assume for the north controls. The tile's own logic from that pin to the operand
  flop takes 294 ps of the 675 ps that its budget leaves, so the whole path
  still has +130.9 ps. Flat timing, not the tile's budget, holds these
  paths, as in release 1.3.

Top and tile column
-------------------

The top's floorplan script (``flow/prf_top/floorplan.py``) reads the tile's
LEF and the top's netlist, so the derivative's column, channels, strips and
control region follow from the tile's die and the top's own cell area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - release 1.3 (112)
     - release 1.4 (96)
   * - tile pitch in the column
     - 50.112 um (channel 5.022 um)
     - 47.424 um (channel 5.034 um)
   * - column height (8 tiles)
     - 395.9 um
     - 374.4 um
   * - port-buffer strips, west and east
     - 6.024 and 6.072 um
     - 6.024 and 6.072 um
   * - control region at 45% of its own cells
     - 21.63 um high
     - 22.344 um high
   * - top die
     - 127.386 x 424.71 um, 54,102 um2
     - 120.528 x 403.92 um, 48,683.7 um2
   * - result pins, west edge (1,040)
     - 0.405 um mean pitch, 0.288 um least
     - 0.385 um mean pitch, 0.240 um least
   * - operand pins, east edge (1,040)
     - 0.405 um mean pitch, 0.288 um least
     - 0.385 um mean pitch, 0.240 um least
   * - north pins (303)
     - 0.395 um mean pitch, 0.336 um least
     - 0.374 um mean pitch, 0.288 um least
   * - scan chains of the top's own flops
     - 4 on ``clk``, 2 on ``fab_clk``
     - 313, 313, 313 and 314 on ``clk``, 219 and 219 on ``fab_clk``

The control region grows by 0.7 um, because its width shrinks by 6.8 um
while its cells shrink by only 3.2%. The channels stay no wider than 10 um,
the top crosses the tiles on M6 and M7 only, and the tiles sit in one
column in bit order, results to the west, operands to the east and controls
at the north, as in release 1.1. The top's ``die_area_um2`` goal is set at
the derived die, 48,684 um2.

Grid and bumps
--------------

The bump array keeps the 50 um pitch over the whole block, with VDD and VSS
alternating and a 24 um pad over four M9 straps of its own net
(``flow/bumps.py``). On the derivative's die that gives two columns (x =
35.264 and 85.264 um) and eight rows (y = 26.96 to 376.96 um), 16 bumps,
eight of each net, the same count as at 112 registers on a die 5% smaller.
The M9 mesh keeps its 6.25 um pitch of 2 um straps, now starting at x =
24.327 um for VDD, and M8 its 12.5 um pitch. The sign-off configuration
takes the 224 source points of each net from the same script
(``python3 flow/bumps.py --width 120.528 --height 403.92``).

Goals
-----

The goals were written into ``signoff/prf_tile_r96.toml`` and
``signoff/prf_top_r96.toml`` before the derivative's first layout:

- ``die_area_um2`` at the derived dies, 4,505 um2 for the tile and
  48,684 um2 for the top, beside the locked limits of 5,150 and 54,650 um2;
- setup at SS of at least +11 ps at the tile and +35 ps at the top, and
  hold of at least +5 ps at each level (``setup_slack_ns``,
  ``hold_slack_ns``);
- ``power_mw`` below release 1.3's, 3.568 mW for the tile and 33.048 mW for
  the top;
- eight operands and four writes a cycle in the workload run of the
  derivative's bench (the locked throughput goals of the top).

The project's own checks hold the rest: flat timing with setup of at least
+31 ps at SS, hold of at least +5 ps at FF and the port registers within 5%
of the period of their mean; idle at most 15% and half load at most 58% of
full load at SS, TT and FF for seeds 1 to 3; full load no higher than the
reference layout's and half load in mW at most 58% of it at each corner and
seed; IR drop within 0.5% at the tile and 1.9% at the top; SLVT at most
28%; at least 95% of flops gated with the tile gate directly above the row
and port gates.
