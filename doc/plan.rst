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

A count of the planned structures in ASAP7 cells gives about 17,700
cells a tile at 96 registers and 20,400 at 112. The requirements plan 26,000
cells a tile and 9,000 in the top, about 217,000 in all, and accept 80 to 112
registers. We therefore set ``NUM_PREGS`` to 112 until the first synthesis
count. That count and the setting that follows from it will be recorded in
runs/. If a tile stays below 26,000 cells at 112 registers, the planned size
is corrected to the measured count. No logic is added to reach a size.

Every size, area and delay in this document that does not name a run is an
estimate, and the first synthesis replaces it.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
     - cells (estimate)
     - ``cells`` limit
   * - ``prf_tile``
     - ``u_tile_0`` to ``u_tile_7``
     - 16 bits of every register, 8R/4W, bypass, operand registers
     - 26,000 each
     - 52,000
   * - ``prf_top``
     - the block
     - tag bank and bypass, compare, write and gate control, idle counters,
       AHB-Lite slave, port buffers
     - 9,000 own
     - 18,000

Tile ``t`` holds data bits ``16t+15:16t``, so tile 0 holds bits 15:0. The
tile is hardened once and placed eight times with no parameter override. Its
strap ``meta`` is tied low on tiles 0 to 3 and high on tiles 4 to 7. The
``cells`` limits are ceilings at twice each estimate, because synthesis
settings alone move the count by about half.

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
- Port buffers for the data ports, in strips beside the column.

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

=====================  ======  ==================================  =================
chains                 count   flops                               length (estimate)
=====================  ======  ==================================  =================
tiles, four each       32      1,792 row, 56 address, 128 operand  494
top, ``clk``           4       core-clock flops of the top         after synthesis
top, ``fab_clk``       2       fabric-clock flops of the top       after synthesis
=====================  ======  ==================================  =================

A tile holds 112 x 16 = 1,792 register flops, 8 x 7 = 56 address flops and
8 x 16 = 128 operand flops, which is 1,976 flops or 494 a chain. Each chain
holds one clock domain. Chains are stitched by placement after the first
global placement, and no chain ends on the first stage of a synchronizer.

Floorplan
---------

Tile
~~~~

The tile is a rectangle of 2.5:1, long side east-west, at 52% starting
utilization because the read muxes are bound by wiring. Its outline follows
from the cell area of the first synthesis. The estimate below scales the
structural count of 2,020 um2 at 96 registers by the register count. The die
rather than the core is held to 2.5:1, because the top stacks the dies.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - estimate
   * - cell area at 112
     - 2,020 x 112 / 96
     - 2,360 um2
   * - core area
     - 2,360 / 0.52
     - 4,530 um2
   * - core height
     - 155 rows of 0.27 um, the row count that brings the die nearest 2.5:1
     - 41.85 um
   * - core width
     - 4,530 / 41.85, on the 0.054 um site
     - 108.3 um
   * - die
     - core plus 1.08 um (four rows) on each side
     - 110.5 x 44.0 um (2.51:1)
   * - north strip
     - the larger of 226 / (0.52 x 108.3) = 4.0 um and 100 x 0.048 = 4.8 um,
       rounded up to rows
     - 4.86 um (18 rows)
   * - bit band
     - (41.85 - 4.86) / 16
     - 2.31 um

The north strip holds the read and write predecoders, the row-line drivers,
the clock gates and the address flops, about 226 um2 at 96 registers. The
100 address and enable lines (``rd_en``, ``rd_preg``, ``wr_en``,
``wr_preg``, ``wr_valid``) run east-west in it on M4, one track each, and at
this width they set its height rather than its cells. The 16 bit bands share
the rest, bit 0 at the south.

Each band runs west to east. Each register column sits with the first
level of its read trees (the AND of the flop with its row line), and the
partial ORs chain eastward. The bypass muxes and the operand flops sit at the
east end. Only the eight partial sums and the eight result bits then run the
length of a band, against about 110 M2 and M4 tracks in 2.31 um.

Row lines run vertically across all bands. Each register column carries 13
full-height nets (eight read row lines, four write selects and the row's
gated clock), which is 1,456 nets at 112 registers. If the register array
takes about three fifths of the core width (65 um), these nets use about
46% of its M3 and M5 tracks (1,456 against 1,805 + 1,354). The M5 strap
pitch is set to leave this room.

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

=====================  ======================================  ==============
quantity               derivation                              estimate
=====================  ======================================  ==============
tile column            8 x 44.0 + 7 x 5                        387.1 um
control region         tag slice and control                   20 um
channel below control  one more 5 um channel                   5 um
core height            387.1 + 5 + 20, with margin             415 um
port-buffer strips     one each side                           6 um each
core width             110.5 + 2 x 6, with margin              125 um
=====================  ======================================  ==============

The channels are 5 um wide, half the 10 um that the requirements allow. They
carry the drops from the M7 trunks to each tile's north pins. Issue, AHB,
clock, reset and scan pins are on the north edge. ``res_valid`` and
``res_tag`` enter on the west edge next to the control region, and
``opd_valid`` and ``opd_tag`` leave on the east edge beside it. The port
buffer strips run along the west and east sides of the column, each buffer
level with the tile pin it serves.

Layers
~~~~~~

=========  ========================================================
layers     use
=========  ========================================================
M1, M2     cell rails and local wiring, tiles and top
M3 to M5   tile routing, row lines on M3 and M5, tile straps on M5
M6, M7     top routing over the tiles, trunks on M7, top straps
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
with VDD and VSS alternating, and the bumps are the sources for sign-off.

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

Timing budgets at SS
--------------------

All budgets count from the mean clock arrival at the registers, with the
period of 1,176 ps and the setup uncertainty of 35 ps. The estimates rest on
no run.

.. list-table::
   :header-rows: 1

   * - path
     - available
     - estimate
     - margin
   * - ``res_data`` to operand flop (bypass)
     - 1176 - 420 - 35 = 721 ps
     - 250 ps
     - 471 ps
   * - ``res_data`` to row flop (write mux)
     - 1176 - 420 - 35 = 721 ps
     - none yet
     -
   * - address flop to operand flop (tile read)
     - 1176 - 35 = 1141 ps
     - 450 ps
     - 691 ps
   * - ``iss_dst_*`` to select flop
     - 1176 - 590 - 35 = 551 ps
     - 250 ps
     - 301 ps
   * - select flop to the bypass mux of tile 0 (about 400 um), then to the
       operand flop
     - 1176 - 35 = 1141 ps
     - 350 ps to the mux
     - 791 ps less the mux
   * - ``iss_*`` to the ``tile_en`` flop
     - 1176 - 590 - 35 = 551 ps
     - 150 ps
     - 401 ps
   * - ``tile_en`` flop to the gate of tile 0 (gate clock 200 ps early, gate
       setup 70 ps)
     - 1176 - 35 - 200 - 70 = 871 ps
     - 350 ps
     - 521 ps
   * - ``res_valid`` to a row-gate enable of tile 0 (gate clock 66 ps early,
       gate setup 70 ps)
     - 1176 - 420 - 35 - 70 - 66 = 585 ps
     - 435 ps in LVT, 550 ps in RVT
     - 150 ps in LVT, 35 ps in RVT
   * - operand flop to ``opd_data``
     - 1176 - 530 - 35 = 611 ps
     - 150 ps
     - 461 ps
   * - ``rst_n`` to its entry register
     - 1176 - 590 - 35 = 551 ps
     - none yet
     -
   * - AHB input to flop, and flop to AHB output
     - 2500 - 1250 - 35 = 1215 ps each
     - none yet
     -
   * - scan ports, 40% of the shift period
     - 10000 - 4000 - 35 = 5965 ps
     - none yet
     -

The 5% late derate alone takes 28 ps of the 35 ps RVT margin of the
``res_valid`` path, and the early derate on the gate clock takes the rest.
The path is therefore built in LVT. The 200 ps and 66 ps clock leads and the
70 ps gate setup are estimates from the planned tree.

Port registers must sit within 5% of the period (58.8 ps, so 59 ps) of the
mean clock arrival. The top's tree therefore reaches its port registers
as late as the tiles' internal insertion delay. Hold has 0 ps minimum input
delay on every input and 8 ps uncertainty, so a result bit that reaches a
flop clocked later than the mean needs that skew plus the flop's hold in wire
and buffer delay at FF.

Own measurements
----------------

These targets are measured by the project's own scripts, not by the sign-off
command. Each result will be recorded in runs/. None has been measured yet.

=====================================  ==============  =====================================================
measurement                            target          source
=====================================  ==============  =====================================================
SLVT cells                             at most 28%     final netlist of each level, by cell count
flops behind clock gates               at least 95%    final netlist of the block
idle power against full load           at most 15%     standard-cell power, ``+test=idle`` and ``+test=workload``
half-load power against full load      at most 60%     standard-cell power, ``+test=half`` and ``+test=workload``
tile utilization                       52% at start    placed tile
flat timing                            no violation    top with the tiles' routed netlists and parasitics
port-register skew                     59 ps           every port register of the flat block
=====================================  ==============  =====================================================

Full load is every port busy with random capabilities and half the operands
bypassed. Half load has two of four issue slots busy. The three power
figures come from these three testbench runs on the routed layout.

For the gating target, a tile holds 1,976 flops, all behind two gates. With
eight tiles and about 1,300 flops in the top (a count of its planned
registers, estimate), 95% leaves room for about 850 ungated flops. Each
register bank of the top wider than a few bits is therefore gated too.

Risks
-----

- Each select line runs the length of the column and fans out to 128 mux
  inputs in the same cycle. Slew on a 400 um M7 trunk may need a wider rule
  or repeaters in the channels.
- The row lines and the M5 straps compete for the tile's vertical tracks.
  The strap pitch is the first thing to change if the tile's global route
  overflows.
- The bypass loop sees the tile gate's insertion delay in its capture clock.
  Gates near the root add to the same loop, so the tree is kept at two
  gate levels.
- ``res_valid`` to the row gates of tile 0 is the tightest path. It is built
  in LVT, merged at the predecode level, and its pins sit next to the
  control region.
- Hold at FF with 0 ps minimum input delay on 1,024 result bits may need
  many hold buffers in the port-buffer strips.
- The flop array at full toggle is the densest load of the die, so the tile
  may need more than its 0.5% drop share.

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
