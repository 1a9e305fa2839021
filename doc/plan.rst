Implementation plan
===================

``prf_top`` is the physical register file and operand bypass of one core of a
CHERI RISC-V superscalar processor. It holds ``NUM_PREGS`` registers, each a
128-bit compressed capability with a tag, and serves eight reads and four
writes every cycle. Eight result buses, four from execute and four from
writeback, are forwarded to all read ports. The 128 data bits are cut into
eight identical 16-bit tiles (``prf_tile``). The tag bank, the bypass
compare, clock-gate control, the idle counters and the AHB-Lite slave sit in
the top. The block is built in ASAP7 for 850 MHz at the SS corner, with no
macros.

What the block does at its ports is specified in doc/interface.rst, and the
tile's ports and function in doc/tile.rst. Neither is repeated here.

Sizes
-----

A count of the planned structures in ASAP7 cells gave about 17,700 cells a
tile at 96 registers and 20,400 at 112. The requirements plan 26,000 cells a
tile and 9,000 in the top, about 217,000 in all, and accept 80 to 112
registers. We set ``NUM_PREGS`` to 112 and planned to correct the size to the
measured count if a tile stayed below 26,000 cells at that bound. No logic is
added to reach a size.

Measured. ``NUM_PREGS`` stays at 112. Every count stays well below the
planned size, so the planned 26,000 cells a tile and 217,000 in all are
replaced by the counts below.

=========================================  =======  ==================================================
count                                      cells    source
=========================================  =======  ==================================================
tile, synthesis by flags, 80 registers     13,677   commit d1cb346
tile, synthesis by flags, 96 registers     16,180   commit d1cb346
tile, synthesis by flags, 112 registers    18,654   commit d1cb346
tile, the flow's synthesis                 16,048   sign-off size figure, runs/signoff.csv
tile, placed and routed                    18,337   ``make measure-slvt`` on the final DEFs, commit 8e0b1ee
top, own cells with port buffers           16,125   the same run
block, with every tile instance            162,821  the same run
=========================================  =======  ==================================================

The routed counts include the clock tree, hold and repair buffers, and leave
out taps and fillers. Figures in this document that name no run or commit
are the plan's estimates, kept where they explain a choice.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
     - cells, routed (``make measure-slvt``, commit 8e0b1ee)
     - ``cells`` limit
   * - ``prf_tile``
     - ``u_tile_0`` to ``u_tile_7``
     - 16 bits of every register, 8R/4W, bypass, operand registers
     - 18,337 each
     - 52,000
   * - ``prf_top``
     - the block
     - tag bank and bypass, compare, write and gate control, idle counters,
       AHB-Lite slave, port buffers
     - 16,125 own
     - 18,000

Tile ``t`` holds data bits ``16t+15:16t``, so tile 0 holds bits 15:0. The
tile is hardened once and placed eight times with no parameter override. Its
strap ``meta`` is tied low on tiles 0 to 3 and high on tiles 4 to 7. The
``cells`` limits are ceilings at twice the planned sizes of 26,000 and
9,000 cells, because synthesis settings alone move the count by about half.
At 112 registers the synthesis by flags and the flow's synthesis of the same
RTL already differ by 14%.

Clock gates and synchronizers are instantiated only through their wrappers
(``prf_clock_gate``, ``prf_sync``).

Pipeline
--------

Cycles are named after one read whose address enters in cycle ``A``.

.. list-table::
   :header-rows: 1

   * - cycle
     - top
     - tiles
   * - ``A``
     - issue register captures ``iss_rd_*``, ``tile_en`` loaded from the raw
       ``iss_rd_valid``
     -
   * - ``A+1``
     - ``rd_en`` and ``rd_preg`` driven down the column, the source compared
       with the destinations announced in ``A+1``, ``byp_sel`` and
       ``opd_en`` registered at the end
     - address register loaded at the end
   * - ``A+2``
     - selects held, ``wr_en``, ``wr_preg`` and ``res_int`` driven from the
       announcement registers, ``wr_valid`` from ``res_valid``
     - decode, read and bypass, operand register loaded at the end
   * - ``A+3``
     - ``opd_valid`` and ``opd_tag`` driven
     - ``opd_data`` driven

An operand therefore leaves three cycles after its address enters, which is
the limit that the requirements allow. A result is announced on ``iss_dst_*``
in cycle ``N-1`` and carried in cycle ``N``. The compare uses only the
announcement, because the selects are registers. A result on a west edge in
cycle ``N`` reaches the operand registers at the end of cycle ``N``, and its
write lands at the same edge. This one-cycle loop is fixed by the execute
pipeline, so clear-on-integer-write is done through the select and
write-mux controls and adds no stage to it.

Top units
---------

- Tag bank of ``NUM_PREGS`` flops with four writes, eight reads and its own
  bypass, built as a seventeenth slice north of tile 7. Tags reset to 0.
- Issue registers, announcement registers and the 8 x 8 compare of sources
  against announced destinations. The compare resolves the owner (the
  lowest-numbered bus) and loads 72 select flops, one-hot per port.
- Write control. The announcement registers drive ``wr_en``, ``wr_preg`` and
  ``res_int`` early in the data cycle. ``wr_valid`` is ``res_valid`` gated
  by the registered internal reset, built in LVT and merged in the tile at
  the predecode level.
- Gate control. The ``tile_en`` flop is loaded at the end of each cycle
  with the OR of the raw ``iss_rd_valid`` inputs, the raw
  ``iss_dst_valid[7:4]`` inputs, the issue-register valids and the
  synchronized ``GATE_FORCE``. The tile gate is then open at the first edge
  of any traffic after idle. Below it each tile has the row and port gates
  listed in doc/tile.rst, so each tile flop sits behind two gates.
- Idle counters, thirteen 32-bit counts as listed in the interface.
- AHB-Lite slave on ``fab_clk``, with ``CONTROL``, ``STATUS`` and the
  counter snapshot.
- Port buffers for the data ports, in strips beside the column. Sign-off
  asks for a buffer at every port, so the other ports get a
  ``BUFx4_ASAP7_75t_R`` each after global placement, and the clocks keep the
  roots of their trees (runs/prf_top_route.rst).

Clocks, modes and resets
------------------------

=============  =========================================  =============
clock          func                                       shift
=============  =========================================  =============
``clk``        1.176 ns (850 MHz)                         10 ns
``fab_clk``    2.5 ns (400 MHz), asynchronous to ``clk``  10 ns
=============  =========================================  =============

The modes are ``func`` and ``shift``. Uncertainty is 35 ps for setup and
8 ps for hold in both modes, and derates are 5% early and late. Setup is
signed off at SS (0.63 V, 100 C). Hold is signed off at SS and at FF (0.77 V,
0 C).

The clock enters on the north edge. The top's tree drives each tile's clock
pin from the channel north of that tile, and the tile gate sits at the pin.
The top's registers are clocked as late as the tiles' flops, so that all
port registers stay within 59 ps of the mean arrival.

==========================  ===========  ===========  =================================================
figure                      tile         block        source
==========================  ===========  ===========  =================================================
clock latency               264.1 ps     470.8 ps     tile sign-off, top layout groups (commit 2da7a08)
clock skew                  11.2 ps      13.9 ps      the same runs
port-register skew          6.4 ps       7.3 ps       the same runs
clock slew, typical         37.7 ps                   runs/prf_tile_signoff.rst
==========================  ===========  ===========  =================================================

In flat timing all 15,686 port registers of ``clk`` lie within 12.4 ps of
their mean arrival (``make flat-timing``, doc/measurements.rst).

Both resets arrive already synchronized to their clocks. They are timed
inputs (``rst_n`` with the issue budget, ``fab_rst_n`` with the AHB budget)
and are registered on entry. The reset windows, the minimum lengths and what
each reset does alone are specified in the interface, section "Resets". In
the implementation this needs two measures:

- Every clock gate above a flop that reset clears (tag rows, selects, valid
  bits, counters) is also enabled by the internal reset. ASAP7 scan flops
  have no reset pin, so the clear needs a clock edge at that flop.
- The core side of the snapshot handshake is reset by the fabric reset,
  synchronized into the core domain, and not by ``rst_n``. A core reset
  then never leaves the toggle pair out of step.

``GATE_FORCE`` reaches the core through a two-flop synchronizer, and the
core-in-reset state reaches ``STATUS`` through another. The snapshot uses a
toggle handshake with a 13 x 32-bit copy taken on the core side.

Scan
----

All flops are ASAP7 scan flops, and each clock gate has its test enable on
``scan_en``, so shift runs with all gates open. The chains are listed in
the interface, section "Test" (38 in all).

=====================  ======  ==================================  ==================
chains                 count   flops                               length
=====================  ======  ==================================  ==================
tiles, four each       32      1,792 row, 56 address, 128 operand  494
top, ``clk``           4       1,269 core-clock flops of the top   317, 317, 317, 318
top, ``fab_clk``       2       438 fabric-clock flops of the top   219, 219
=====================  ======  ==================================  ==================

A tile holds 112 x 16 = 1,792 register flops, 8 x 7 = 56 address flops and
8 x 16 = 128 operand flops, which is 1,976 flops or 494 a chain. Each chain
holds one clock domain. Chains are stitched by placement after the first
global placement, and no chain ends on the first stage of a synchronizer.
The lengths are those of the placed layouts, and ``make scan-shift`` shifts
through all 38 chains (doc/measurements.rst).

No chain carries a lockup latch. A chain runs from one gated branch of its
clock to another, but in shift every gate is open and the tree holds the
branches within 12.3 ps of each other at the top and 11.2 ps in the tile.
Hold in shift mode is met at FF with sign-off's parasitics (+8.6 ps at the
top, +10.3 ps in the tile, runs/prf_top_signoff.rst and
runs/prf_tile_signoff.rst), so a latch would only add area.

Floorplan
---------

Tile
~~~~

The tile is a rectangle of 2.5:1, long side east-west, at 52% starting
utilization because the read muxes are bound by wiring. Its outline follows
from the cell area of the flow's synthesis after the scan swap. The estimate
scaled the structural count of 2,020 um2 at 96 registers by the register
count. The measured column is the floorplan that the flow derived from its
synthesis of 16,048 cells, which is the floorplan of the signed-off tile. The
die rather than the core is held to 2.5:1, because the top stacks the dies.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - estimate
     - measured
   * - cell area at 112
     - 2,020 x 112 / 96
     - 2,360 um2
     - 2,476.5 um2
   * - core area
     - cell area / 0.52
     - 4,530 um2
     - 4,763.9 um2
   * - core height
     - rows of 0.27 um, the row count that brings the die nearest 2.5:1
     - 41.85 um (155 rows)
     - 42.93 um (159 rows)
   * - core width
     - core area / core height, on the 0.054 um site
     - 108.3 um
     - 110.97 um
   * - die
     - core plus 1.08 um (four rows) on each side
     - 110.5 x 44.0 um (2.51:1)
     - 113.13 x 45.09 um (2.509:1)
   * - north strip
     - the larger of strip cells / (0.52 x core width) and 100 x 0.048 um,
       rounded up to rows
     - 4.86 um (18 rows)
     - 4.86 um (18 rows)
   * - bit band
     - (core height - north strip) / 16
     - 2.31 um
     - 2.379 um

Utilization is 52.0% at the start and 57.2% in the routed tile
(runs/prf_tile_signoff.rst).

The north strip holds the read and write predecoders, the row-line drivers,
the clock gates and the address flops. We estimated 226 um2 at 96
registers, and the floorplan counts 178.8 um2 at 112, which needs only
3.1 um. The 100 address and enable lines (``rd_en``, ``rd_preg``, ``wr_en``,
``wr_preg``, ``wr_valid``) run east-west in it on M4, one track each, and at
this width they set its height rather than its cells. The 16 bit bands share
the rest, bit 0 at the south.

Each band runs west to east. Each register column sits with the first
level of its read trees (the AND of the flop with its row line), and the
partial ORs chain eastward. The bypass muxes and the operand flops sit at the
east end. Only the eight partial sums and the eight result bits then run the
length of a band, against about 110 M2 and M4 tracks in 2.379 um.

Row lines run vertically across all bands. Each register column carries 13
full-height nets (eight read row lines, four write selects and the row's
gated clock), which is 1,456 nets at 112 registers. If the register array
takes about three fifths of the core width (65 um), these nets use about
46% of its M3 and M5 tracks (1,456 against 1,805 + 1,354). The M5 strap
pitch is set to leave this room. The first placed tile used 54% of M3 and
46% of M5 in global routing (runs/prf_tile_global_route.rst).

Measured. The column structure of row groups was tried in placement and
overflowed worse than the stock placement, by 1,823 to 16,016 tracks
against 144 (runs/prf_tile_global_route.rst). Synthesis flattens the row groups and
builds each port's read OR as one balanced tree whose first levels join
distant groups, so columns of groups pull tree edges along every band. The
signed-off tile therefore spreads its cells evenly at the placer's lower
density bound, and the router is given more of M2 and M4. Global routing
then has no overflow. The bands still set the pin places, but the row lines
are not strictly vertical columns.

Pins follow the data flow. Result bits enter on the west edge and operand
bits leave on the east edge, both in band order. Addresses, enables, selects,
``tile_en``, ``meta`` and the scan pins are on the north edge, with the clock
pin at its middle.

Top
~~~

The eight tiles are stacked in one column in bit order, tile 0 at the south,
with plain channels between them. The control region lies north of tile 7
and holds the tag slice, the compare and select flops, write and gate
control, the counters and the AHB slave.

The measured column is the floorplan of the top in runs/prf_top_place.rst,
derived from the tile's die and the top's synthesis.

=====================  ======================================  ==========  ==========================
quantity               derivation                              estimate    measured
=====================  ======================================  ==========  ==========================
tile column            8 x tile height + 7 channels            387.1 um    395.874 um
tile pitch             tile height + channel                               50.112 um
channel                rounded to rows                         5 um        5.022 um
control region         tag slice and control                   20 um       21.63 um
core height            column + channel + control region       415 um      422.55 um
port-buffer strips     one each side                           6 um each   6.024 um west, 6.072 east
core width             tile width + both strips                125 um      125.226 um
die                    core plus 1.08 um on each side                      127.386 x 424.71 um
=====================  ======================================  ==========  ==========================

The channels are 5 um wide, half the 10 um that the requirements allow. They
carry the drops from the M6 and M7 trunks to each tile's north pins. Issue, AHB,
clock, reset and scan pins are on the north edge. ``res_valid`` and
``res_tag`` enter on the west edge next to the control region, and
``opd_valid`` and ``opd_tag`` leave on the east edge beside it. The port
buffer strips run along the west and east sides of the column, each buffer
level with the tile pin it serves.

Measured. The first placement priced the trunks at the platform's default
signal wire and buffered each one as a chain of 13 to 16 small buffers
through the channels. Setup to tile 0 then missed by up to 277.7 ps
(runs/prf_top_place.rst). The flow now finds the 196 nets that reach a north
control pin of a tile and holds them to M6 and M7 before repair, so that
estimates and the buffers that repair adds follow those layers
(runs/prf_top_trunks.rst). Each trunk is still a chain with about ten
buffers that taps every tile. A spine with short branches was not needed,
because the select flop reaches a tile 0 operand register through
``byp_sel`` with +186.9 ps (``make flat-timing``).

Layers
~~~~~~

=========  ========================================================
layers     use
=========  ========================================================
M1, M2     cell rails and local wiring, tiles and top
M3 to M5   tile routing, row lines on M3 and M5, tile straps on M5
M6, M7     top routing over the tiles, trunks to the tiles, top straps
M8, M9     power mesh only
=========  ========================================================

Tiles route on M1 to M5. The top uses M1 to M7 and crosses the tiles only on
M6 and M7.

Power grid
----------

Each tile has M1 and M2 rails and M5 straps, which are its supply pins. The
straps are VDD and VSS pairs of 0.12 um lines at a 10.8 um pitch, which
takes about 7 of every 225 M5 tracks (3%) and leaves the row lines their
share. The
top adds M6 and M7 straps over the tiles down to those pins and an M8 and M9
mesh. The mesh is fed by a bump array of 50 um pitch over the whole block,
with VDD and VSS alternating. Each bump is a 24 um pad over the M9 straps of
its own net, and sign-off feeds the grid at 7 points along each of them. M9
has 0.4 ohm a square in sign-off's resistances, so the pads and the dense
straps carry the drop budget (runs/prf_top_grid.rst).

=========  =========  ======================================================
layers     pitch      use
=========  =========  ======================================================
M5         10.8 um    tile straps, VDD and VSS pairs, the tile's supply pins
M6         5.568 um   a ninth of the tile pitch, one pair mid-channel per tile
M7         10.8 um    top straps
M8         12.5 um    2 um VDD and VSS pairs
M9         6.25 um    2 um VDD and VSS pairs, four of each net under every pad
=========  =========  ======================================================

The M6 pitch was first 5.4 um. It drifted against the tile pitch until a
strap lay 0.05 um from a tile's pin edge and the router reached those pins
with jogs on M5, so the pitch is now tied to the tile pitch
(runs/prf_top_route.rst).

The static drop limit is 3% per rail at 1.25 times full-load power. Drop
scales with current, so this is 3 / 1.25 = 2.4% at the full-load workload
that sign-off uses. The drops of the two levels add, and we share the budget
as follows:

=========  ======  ===================
level      share   at 0.63 V
=========  ======  ===================
tile       0.5%    3.2 mV
top        1.9%    12.0 mV
total      2.4%    15.1 mV
=========  ======  ===================

The tile's own drop is 0.339% (2.37 mV, VSS) at 3.598 mW of full-load
power at TT (runs/prf_tile_signoff.rst, doc/power.rst). The top's drop
comes from its whole sign-off: see the README.

Timing budgets at SS
--------------------

All budgets count from the mean clock arrival at the registers, with the
period of 1,176 ps and the setup uncertainty of 35 ps. The estimates rest on
no run. The last column is the setup slack at SS from ``make flat-timing`` on
the layouts of commit 2da7a08, with propagated clocks, derates and extracted
parasitics. A functional path without its own figure there has at least the
block's worst slack of +69.6 ps.

.. list-table::
   :header-rows: 1

   * - path
     - available
     - estimate
     - margin
     - flat slack
   * - ``res_data`` to operand flop (bypass)
     - 1176 - 420 - 35 = 721 ps
     - 250 ps
     - 471 ps
     -
   * - ``res_data`` to row flop (write mux)
     - 1176 - 420 - 35 = 721 ps
     - none
     -
     -
   * - address flop to operand flop (tile read)
     - 1176 - 35 = 1141 ps
     - 450 ps
     - 691 ps
     -
   * - ``iss_dst_*`` to select flop
     - 1176 - 590 - 35 = 551 ps
     - 250 ps
     - 301 ps
     - +69.6 ps, the worst path of the block
   * - select flop to the bypass mux of tile 0 (about 400 um), then to the
       operand flop
     - 1176 - 35 = 1141 ps
     - 350 ps to the mux
     - 791 ps less the mux
     - +186.9 ps to a tile 0 operand register
   * - ``iss_*`` to the ``tile_en`` flop
     - 1176 - 590 - 35 = 551 ps
     - 150 ps
     - 401 ps
     -
   * - ``tile_en`` flop to the gate of tile 0 (gate clock 200 ps early, gate
       setup 70 ps)
     - 1176 - 35 - 200 - 70 = 871 ps
     - 350 ps
     - 521 ps
     -
   * - ``res_valid`` to a row-gate enable of tile 0 (gate clock 66 ps early,
       gate setup 70 ps)
     - 1176 - 420 - 35 - 70 - 66 = 585 ps
     - 435 ps in LVT, 550 ps in RVT
     - 150 ps in LVT, 35 ps in RVT
     - +81.3 ps (``res_valid[7]``)
   * - operand flop to ``opd_data``
     - 1176 - 530 - 35 = 611 ps
     - 150 ps
     - 461 ps
     -
   * - ``rst_n`` to its entry register
     - 1176 - 590 - 35 = 551 ps
     - none
     -
     -
   * - AHB input to flop, and flop to AHB output
     - 2500 - 1250 - 35 = 1215 ps each
     - none
     -
     -
   * - scan ports, 40% of the shift period
     - 10000 - 4000 - 35 = 5965 ps
     - none
     -
     - not in flat timing

The 5% late derate alone takes 28 ps of the 35 ps RVT margin of the
``res_valid`` path, and the early derate on the gate clock takes the rest.
The path is therefore built in LVT. The 200 ps and 66 ps clock leads and the
70 ps gate setup are estimates from the planned tree. They were not measured
alone, but flat timing propagates the built trees, so its figures include
them. The scan ports are timed in ``shift`` by each level's sign-off, not by
flat timing.

Port registers must sit within 5% of the period (58.8 ps, so 59 ps) of the
mean clock arrival. The top's tree therefore reaches its port registers
as late as the tiles' internal insertion delay. Hold has 0 ps minimum input
delay on every input and 8 ps uncertainty, so a result bit that reaches a
flop clocked later than the mean needs that skew plus the flop's hold in wire
and buffer delay at FF. The block's mean takes in the tiles' registers,
which the top's own runs cannot see, so the top's flow repairs its inputs for
hold with their earliest arrival 12 ps early (runs/flat_hold.rst). Flat
timing gives +11.0 ps of hold at FF and +33.4 ps at SS.

Own measurements
----------------

These targets are measured by the project's own scripts, not by the sign-off
command. The scripts and their runs are described in doc/measurements.rst
and doc/power.rst.

.. list-table::
   :header-rows: 1

   * - measurement
     - target
     - measured
     - run
   * - SLVT cells
     - at most 28%
     - 0.0% of 163,035 cells
     - ``make measure-slvt``, final DEFs of commits 8e0b1ee and 29494db
   * - flops behind clock gates
     - at least 95%
     - 99.6%
     - ``make measure-gating``, placed databases
   * - idle power against full load
     - at most 15%
     - 3.8% at TT and FF, 5.6% at SS
     - ``make power-ratio`` at each corner, ``+test=idle`` and ``+test=workload``
   * - half-load power against full load
     - at most 60%
     - 57.5% at TT, 58.4% at SS, 57.6% at FF
     - ``make power-ratio`` at each corner, ``+test=half`` and ``+test=workload``
   * - tile utilization
     - 52% at start
     - 52.0% at start, 57.2% routed
     - tile sign-off, runs/prf_tile_signoff.rst
   * - flat timing
     - no violation
     - setup +61.8 ps at SS, hold +33.4 ps at SS and +11.0 ps at FF
     - ``make flat-timing``, layouts of commits 8e0b1ee and 29494db
   * - port-register skew
     - 59 ps
     - 15,686 ``clk`` port registers within 9.9 ps of their mean
     - ``make flat-timing``
   * - scan shift
     - every chain
     - 38 of 38 chains
     - ``make scan-shift``, final netlists
   * - four-state reset
     - no unknown control output
     - 6 of 6 checks, 128 tags read as 0
     - ``make reset-sim``, and ``make reset-sim-placed`` on the final netlists

Full load is every port busy with random capabilities and half the operands
bypassed. Half load has two of four issue slots busy. The three power
figures come from these three testbench runs on the routed layout.

For the gating target, a tile holds 1,976 flops, all behind two gates. With
eight tiles and about 1,300 flops in the top (the plan's count), 95% leaves
room for about 850 ungated flops. Each register bank of the top wider than a
few bits is therefore gated too. The synthesized top has 1,707 flops, and 66
of them are ungated.

Risks
-----

- Each select line runs the length of the column and fans out to 128 mux
  inputs in the same cycle. Slew on a 400 um M7 trunk may need a wider rule
  or repeaters in the channels. Repeaters in the channels were enough
  (+186.9 ps in flat timing).
- The row lines and the M5 straps compete for the tile's vertical tracks.
  The strap pitch is the first thing to change if the tile's global route
  overflows. The overflow came on the horizontal layers instead, and the
  strap pitch stayed at 10.8 um.
- The bypass loop sees the tile gate's insertion delay in its capture clock.
  Gates near the root add to the same loop, so the tree is kept at two
  gate levels. ``make measure-gating`` holds every tile flop to exactly two
  gates.
- ``res_valid`` to the row gates of tile 0 is the tightest path. It is built
  in LVT, merged at the predecode level, and its pins sit next to the
  control region. Flat timing gives it +81.3 ps, and the worst path of the
  block is now in the select compare.
- Hold at FF with 0 ps minimum input delay on 1,024 result bits may need
  many hold buffers in the port-buffer strips. Flat timing closes hold at FF
  with +11.0 ps once the top repairs its inputs against the block's mean
  clock arrival.
- The flop array at full toggle is the densest load of the die, so the tile
  may need more than its 0.5% drop share. The tile measures 0.339%.

References
----------

The repository holds no copy of the reference documents. The plan leans on
them as follows:

- "Intel Itanium Processor Microarchitecture Overview" (H. Sharangpani),
  section "Operand Delivery". It describes a 128-entry integer register file
  with eight read and six write ports and a bypass mux hierarchy, which is
  the pattern of our tiles and their bypass.
- The same document, section "Speculation Hardware". Deferred exceptions
  travel with the data as a bit (NaT) through every bypass. Our tag bank
  follows that pattern, one bit beside each register.
- "Instruction-Level Distributed Processing" (J. E. Smith), sections
  "Technology shifts" (wire delays) and "ILDP microarchitecture". These are
  background for a design bound by wiring, where one cycle is spent to
  cross a cluster.
