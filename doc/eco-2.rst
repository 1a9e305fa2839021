Engineering change 2 on spare cells
===================================

Release 1.5 changes the AHB-Lite slave of the derivative at 96 registers
(release 1.4) after tape-out, on its metal masks alone. The change adds the
sticky bit ``STATUS.ERROR`` and reads version 3 in ``ID`` (see the interface,
section Error status (release 1.5)). A metal-only change needs cells in the
base layers, so release 1.5 is made in two steps. First a spare-cell base of
release 1.4 is laid out, signed off and fixed. Then the change is mapped onto
that base's spare cells and routed on the lower metals, with no cell added,
removed, moved or resized.

This note holds the spare plan, written before the base was laid out and
before the change's patch was synthesized, and then the change.

Spare plan
----------

The base is release 1.4's sources, constraints, flow, outlines, pins, tile
column, grid and bumps, with spare groups added to both levels by the flow.
There is no RTL change.

Group
~~~~~

Every group is one row segment of 14 cells, 5.94 um long and 1.604 um²:

==========================  =====  ============================================================
cell                        count  reason
==========================  =====  ============================================================
``INVx1``                   2      polarity fixes; engineering change 1 added 7 inverters
``BUFx2``                   1      a hold or repeater fix, or a delayed copy of a signal
``NAND2x1``                 2      decode terms; with an inverter, an AND of two
``NOR2x1``                  2      decode terms and ORs of two; wide ORs and ANDs (change 1 added
                                   four ``AND4``, three ``OR3`` and two each of ``OR4`` and ``OR5``)
                                   are built as trees of these
``AO21x1``                  1      a sticky bit's next state (set or hold), an extra term in a read mux
``OA211x2``                 1      a qualified clear or enable; change 1 added three
``XOR2x1``                  1      a compare or parity bit, or an inverter that a signal controls
``TIELOx1``, ``TIEHIx1``    1 + 1  ties for the group's own inputs, and for inputs that a fix
                                   frees
``ICGx1``                   1      the clock gate of the group's flop (review row M1)
``SDFHx1``                  1      a register of a fix (a sticky bit, a status flag, a pipeline stage)
==========================  =====  ============================================================

All cells are RVT, as the flow's flops, clock cells and ties are. Every
logic input and the data input of the flop are tied low, so no spare
switches. The clock gate's enable and its test enable are both on
``scan_en``, which holds the gate closed in functional mode and open in
shift. The flop is a scan flop behind that gate, stitched into its level's
chains, so it shifts in scan mode and takes no clock in functional mode.
Outputs are left open, except the flop's, which drives the next scan input.

The plan ties the enable low. The base's first sign-off showed why it is
not: the timer takes a gate whose enable is a constant 0 as closed whatever
its test enable, so the spare flops had no clock in shift mode either, and
the scan path behind each of them went untimed in both modes (18 scan inputs
of the tile's function flops, then its 4 scan outputs once the spare flops
were moved to the chain tails). With the enable on ``scan_en`` the gate is
just as closed in functional mode, draws the same power, and the timer sees
the shift clock.

A fix that needs a register drives or ties its group's gate enable by
metal. The tree and the chains stay as they are. A flop loaded only on some
cycles takes its condition as the gate's enable, which also saves the mux
in front of its data input.

Distance rule
~~~~~~~~~~~~~

A fix that takes a spare puts a detour into its path, from the old driver
to the spare and on to the old load. With a group within ``D`` of every
function cell, the detour is at most ``2D`` of wire, driven by an x1 spare.
At SS an ``INVx1`` adds 6.4 ps for each fF of load, and the flow's signal
wire has 32.3 Ω and 0.173 fF a micron, so the detour costs

.. math::

   t = 6.4 \cdot 0.173 \cdot 2D + 0.5 \cdot 0.0323 \cdot 0.173 \cdot (2D)^2
     \approx 2.2\,D + 0.011\,D^2 \ \mathrm{ps}

We allow a fix 40 ps of detour at SS, 3.4% of the 1,176 ps period. That is
the setup margin that the top keeps above zero at sign-off (its goal is
+35 ps), so a fix on such a path still meets timing, and every path of the
fabric domain (2.5 ns) has far more. A fix on a path with less margin than
its detour needs a new layout in any case. 40 ps gives ``D`` = 16.67 um.

The groups sit one in the middle of each cell of a grid. A point of a cell
lies at most half its width plus half its height from the middle, so the
grid takes the fewest groups whose half pitches add up to 16.67 um or less.
The function cells are the cells of a level's synthesized netlist, and the
area is where they are placed:

- the tile's core, 104.112 x 40.23 um, in 8 x 2 groups at 13.01 x
  20.12 um, at most 16.56 um from a group;
- the top's control region north of tile 7, 118.368 x 22.344 um, where
  every cell of the synthesized top is placed, in 11 x 1 groups at 10.76 x
  22.34 um, at most 16.55 um from a group.

Port buffers, repeaters and hold buffers are the layout's own, and a change
replaces them with a wire, not with logic. In the tile the port buffers sit
at the core's edge, and two of them lie 16.77 and 16.93 um from the nearest
group, whose segment lies 0.3 um from its grid point; the tile's
synthesized cells lie within 16.55 um.

The plan's first grid took a pitch of at most 16 um in both directions, a
stricter rule than the distance asks, and placed 21 groups in the tile and
16 in the top. On that base the spares' own power came to 1.16 to 1.21% of
the tiles' full load and 1.50 to 1.57% of the top's (review row M3 allows
1%): a spare gate below the tile gate takes its share of the tile gate's
tree, and in the top the tree builder gave every spare gate's one-flop
branch buffers of its own, up to three in a row on ``fab_clk``. The grid
now takes the fewest groups that the distance allows, and in the top each
spare gate moves to the nearest leaf of its clock once the tree is built
(``flow/prf_top_spare/spare_clocks.tcl``), and the buffers left without a
load are removed.

Count and area
~~~~~~~~~~~~~~

Against the function's cell area of release 1.4's final layouts (fill, decap
and tap cells aside):

=====  ======  ======  =========  ==================  =======
level  groups  cells   area um²   function area um²   share
=====  ======  ======  =========  ==================  =======
tile   16      224     25.66      2,397.8             1.07%
top    11      154     17.64      1,824.5             0.97%
=====  ======  ======  =========  ==================  =======

Both lie within the 0.5% to 2% that the plan allows. The outlines stay
release 1.4's, so the starting utilization stays 52% of the function's
cells, and the routed utilization with the spares is reported.

Clock domains
~~~~~~~~~~~~~

In the tile every spare gate hangs on the tile gate's output, directly
below the tile gate as a row gate does, in the groups of the tree above the
row and port gates. Every tile flop then keeps two gate levels above it, and
the spare flops count as gated. In the top the groups are shared between
``clk`` and ``fab_clk`` in proportion to their flops, at least one each.
The fabric's groups are those nearest the centre of its flops, beside the
AHB slave, and the others are on ``clk``. Once the tree is built each spare
gate moves to the nearest leaf net of its clock. The scan stitch puts every
spare flop into a chain of its domain, and each chain's spare flops are
then moved to its tail, behind its last function flop. A spare flop takes
no clock in functional mode, so a function flop behind it would have an
untimed scan input and a register whose next state the equivalence check
can't decide.

The spare gates' load in the tile's groups slows the clock to the row gates
a little, and the tile's hold requirement at ``res_data`` rose by 8 ps at
FF. The top's repair gives those inputs hold buffers: 2,655 in the base's
top against 1,355 in release 1.4's, about 0.6 mW at full load. We tried a
buffer of the spare gates' own, in three places (the tile gate's output,
below a group buffer and on the trunk). It kept the requirement at release
1.4's, or its clock came outside the function flops' (below a group buffer
20 ps after the latest at FF), and with the two placements that the top was
laid out on, its tree moved against the tiles and its setup in the flow fell
from +41.8 ps to +33.8 and +15.5 ps, on the port paths into the tiles,
against a goal of +35 ps at sign-off. The gates stay in the groups.

Power
~~~~~

A spare flop behind its closed gate draws leakage only. The gate's clock pin
toggles with its parent's clock, the tile gate's in the tile and the port
clock in the top, and takes its share of the tree above it. These are the
spares' own power (review row M3), read by group from the base's power
reports at three corners, and they must stay within 1% of the level's full
load. The base's full load less the spares' power must stay within 1% of
release 1.4's reference at every corner and seed.

Keeping them
~~~~~~~~~~~~

The groups are made by ``flow/spares.tcl``, run after the first global
placement and before the chains are stitched. It reads the rows, the fixed
cells, the blockages and the flops' places by query, puts each group into
the free row segment nearest its grid point and holds it there (FIRM), so
the later placement works around it. Logic cells, ties and the tie nets are
kept from resizing and removal on creation. The spare gates and flops stay
free until the tree is built and the chains are stitched, because the tree
builder and the stitch cannot connect a kept cell, and are kept from then on
(``flow/spares_keep.tcl``, which first checks that every spare flop is in a
chain and behind its own gate, and every gate on a clock). The change's
session releases the spares that it uses (review row M4).

Goals of the base
~~~~~~~~~~~~~~~~~

Set in both sign-off configurations before the first base layout, from
release 1.4: ``die_area_um2`` at most 4,505 (tile) and 48,684 (top), setup
at least +11 ps and +35 ps, hold at least +5 ps, ``power_mw`` below release
1.3's (3.568 mW and 33.048 mW), and throughput 8 and 4. The own checks are
release 1.4's (flat timing with +31 ps of setup at SS and +5 ps of hold at
FF, port registers within 5% of the period, scan shift through every chain,
the four-state reset simulation, SLVT share, the gating check with spares
counted, IR within the shares, power at three seeds and three corners),
with the spares' power and the reference check of review row M3.

The change
----------

The change is ``eco2/rtl.patch`` on release 1.4's RTL. Synthesis of the
patched top with the base's settings (``make eco2-synth``) gives the error
register a next state of 16 cells, counted back to registers and ports with
the decodes that it shares, and folds ``ID`` bit 0 and ``STATUS`` bit 1 into
the read multiplexer. No tie carries ``ID`` bit 0 (review row M5): it is a
decode of the ``ID`` offset ORed into ``ahb_hrdata[0]``.

Mapping
~~~~~~~

The base already holds every decode that the change needs: the read-data
enable, the set (``~fab_reset`` and the first ERROR cycle, which the
response logic decodes for ``ahb_hresp``), the fabric reset and four partial
decodes of the word index. The change is built from them and 16 spare cells
of four groups, two of which are on ``fab_clk``:

======================  ==========================================  ================================================
spare                   function                                    inputs
======================  ==========================================  ================================================
``spare_g01_nand0``     not (index bits 0, 1, 8, 9 and 7:4 low)     two partial decodes
``spare_g01_nand1``     not (read enable and index bits 3:2 low)    partial decode, read-data enable
``spare_g01_nor0``      read of ``ID``                              the two above
``spare_g01_ao0``       ``ahb_hrdata[0]`` of release 1.5            read of ``ID`` (and the group's tie-high), old bit 0
``spare_g09_nand0``     not (index is 2 in bits 0, 1, 8, 9, 7:4)    two partial decodes
``spare_g09_nor0``      read of ``STATUS``                          the one above, ``spare_g01_nand1``
``spare_g00_ao0``       ``ahb_hrdata[1]`` of release 1.5            read of ``STATUS``, ``ERROR``, old bit 1
``spare_g10_buf0``      port buffer of ``ahb_hwdata[1]``            the port
``spare_g10_nor0``      write data phase                            ``phase_valid_q`` and ``phase_write_q`` (QN)
``spare_g09_nand1``     not (write data phase and ``hwdata[1]``)    the two above
``spare_g09_nor1``      clear, but for index bits 3:2               the one above, ``spare_g09_nand0``
``spare_g09_xor0``      fabric reset or set                         fabric reset, set (never both high)
``spare_g10_ao0``       gate enable: clear, reset or set            the three above, partial decode
``spare_g09_icg``       clock gate of ``ERROR`` (``ENA``)           gate enable
``spare_g09_inv0``      next value, inverted                        set
``spare_g09_flop``      ``ERROR`` on its ``QN``                     the one above
======================  ==========================================  ================================================

The flop loads only when its gate opens, on a fabric reset, a set or a
clear, and then takes the set, which is low in a reset cycle. The set and
the reset therefore win over a clear, as the interface asks, and no
multiplexer holds the bit. The flop stays at the tail of fabric chain 36,
and its gate keeps ``scan_en`` on its test enable. Both read-data terms are
ORed in where the old read data leaves its logic: bit 1 ahead of its port
buffer, bit 0 ahead of its repeater, since the net from that repeater to
the port buffer runs on M6 and M7 and must not be routed again. The inputs
of the port buffer and the repeater move to the new nets. No
input of the old logic is freed, so no tie is added to it, and the change
uses one existing tie cell (``spare_g01_tiehi``).

Bound on rerouted nets
~~~~~~~~~~~~~~~~~~~~~~

The mapping touches 33 nets: 14 new nets, 15 existing nets that gain or
lose a pin (nine decodes and flop outputs, the two old read-data nets, ``ahb_hwdata[1]``, the end of chain 36, one tie-high net
and the branch of ``scan_en`` that the gate's enable leaves), and the
tie-low nets of the four groups. The bound is 36, which leaves room for one
timing fix from a spare buffer (a net split in two and a tie net). The ``[frozen]`` goals of the change are therefore ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and
``nets_rerouted`` at most 36.
