Speed grade 950 MHz
===================

The 950 MHz grade is release 1.1's function built again for a faster bin of
the core, with ``clk`` at 1.052 ns (950.6 MHz) in ``func`` at SS. The top is
synthesized from the sources that ``eco/rtl.patch`` makes (``ID`` version 2)
and the tile from ``rtl/``. Names, levels, ports, pin sides, modes and scan
are those of release 1.1. ``fab_clk`` stays at 2.5 ns, and every clock in
``shift`` at 10 ns. Throughput is still eight operands and four writes a
cycle.

Release 1.1 is not touched, and ``make`` still rebuilds it, ECO included, to
both manifests. The grade's settings, hooks and constraints are all in new
paths, so no input of release 1.0.1, release 1.1 or the ECO changes:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - path
     - contents
   * - ``build/prf_tile_950``, ``build/prf_top_950``
     - build folders
   * - ``signoff/prf_tile_950.toml``, ``signoff/prf_top_950.toml``
     - sign-off configurations, each including its level's locked limits
       unchanged
   * - ``flow/prf_tile_950/``, ``flow/prf_top_950/``
     - flow settings and hooks of each level
   * - ``flow/grade_950/``
     - stages shared by both levels
   * - ``constraints/prf_tile_950_func.sdc``, ``prf_tile_950_shift.sdc``,
       ``prf_top_950_func.sdc``, ``prf_top_950_shift.sdc``
     - constraints of each level by mode

Clocks and margins
------------------

The period is 1052 ps, 124 ps less than release 1.1. Setup uncertainty stays
at 35 ps, hold uncertainty at 8 ps, and the early and late derates at 5% on
cells and nets.

Port budgets
------------

The top's budgets are those of the locked limits, in ps, because the
execution cluster's wires do not get faster with the clock. Only the scan
ports, which are given as 40% of the period, follow it.

================================  ===========  =========  ==========
top ports                         clock        input max  output max
================================  ===========  =========  ==========
``iss_*``, ``rst_n``              ``clk``      590 ps
``res_*``                         ``clk``      420 ps
``opd_*``                         ``clk``                 530 ps
``ahb_*``, ``fab_rst_n``          ``fab_clk``  1250 ps    1250 ps
``scan_*`` 0 to 35 in func        ``clk``      420.8 ps   420.8 ps
``scan_*`` 36 and 37 in func      ``fab_clk``  1000 ps    1000 ps
every port in shift               either       4000 ps    4000 ps
================================  ===========  =========  ==========

The tile's budgets are our own and stand in ``signoff/prf_tile_950.toml`` and
the tile's SDC. The last column is what the tile keeps at 1052 ps after the
budget and the setup uncertainty.

=====================  ====================  ====================  ===================
tile port group        release 1.1           grade                 left in the tile
=====================  ====================  ====================  ===================
north controls         input 450 ps          input 450 ps          567 ps
``wr_valid``           input 780 ps          input 700 ps          317 ps
``res_data``           input 480 ps          input 480 ps          537 ps
``opd_data``           output 590 ps         output 590 ps         427 ps
``scan_in*``           40% of the period     40% of the period
``scan_out*``          40% of the period     70% of the period     280.6 ps
=====================  ====================  ====================  ===================

The north controls are ``tile_en``, ``meta``, ``rd_en``, ``rd_preg``,
``byp_sel``, ``opd_en``, ``res_int``, ``wr_en`` and ``wr_preg``.

We move 80 ps of the ``wr_valid`` budget from the top into the tile, because
the tile's row-gate enable is the grade's worst path, and the top's
``res_valid`` trunk can be sped up with SLVT on its repeaters. The top must
then deliver ``wr_valid`` to every tile within 700 ps of the tile's mean clock
arrival, which leaves 280 ps after the 420 ps input budget for the port
buffer, the reset gate and the trunk (360 ps in release 1.1).

Crossings
---------

The six crossings keep ``set_max_delay -ignore_clock_latency`` with hold cut,
and their bound is one core period, 1052 ps, in ``func`` and in ``shift``. A
bound of 1176 ps at the faster clock would let a ``GATE_FORCE`` change reach
its first synchronizer flop after the first core edge, and show in the core at
the fourth edge instead of the specified second or third.

Paths that fail at 1.052 ns
---------------------------

Release 1.1's worst slacks, scaled to the shorter period, gave four paths
with negative slack. The grade's first placement and clock tree confirmed
three of them and found two more at the top. The measured figures are at SS,
after the flow's own repair and before any lever of the grade.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - release 1.1 scaled to 1.052 ns
     - first placement and tree
   * - tile: ``wr_valid`` to a row-gate enable (ICG ``ENA``)
     - about -102 ps
     - -142.1 ps
   * - top: ``res_valid`` to a row-gate enable of the tag bank
     - about -51 ps
     - -29.9 ps
   * - flat, across the levels
     - about -62 ps
     - not yet measured
   * - top: announcement compare (``iss_dst_preg``) to the bypass select
       flops
     - about -44 ps
     - -45.4 ps
   * - top: north-control trunks to tile 0 (``wr_preg``, about nine
       ``BUFx3`` repeaters)
     -
     - -65.3 ps
   * - top: ``scan_out`` through the top
     -
     - -60.8 ps

The last two were timed with release 1.1's tile views at the new period. The
flat figure waits for the first full layouts of both levels.

The tile's path is the hardest. The measured run still had release 1.1's
input budget of 780 ps, and the path passes five gates between the port and
the enable (the input buffer, an AND2, an AND2 or AND3, an AO32 and an
AO221). The enable setup of the ``ICGx1`` in RVT takes 58 to 60 ps, and the
row gate's clock leads the flops by 108 ps, the delay of the row gate and the
tree buffer after it.

Levers
------

We use these in order:

1. SLVT only on the combinational cells of paths that still fail after the
   flow's repair. A timing query in a scripted stage
   (``flow/grade_950/slvt_swap.tcl``) finds them and lists every swapped
   cell. Flops, clock gates and clock cells keep their flavour.
2. The row gates become ``ICGx3`` in SLVT, and the tree buffer after each is
   taken out, so each row gate drives its 16 flops and leads them by one gate
   delay (``flow/prf_tile_950/row_gates.tcl``). Every flop is still behind
   exactly two gates.
3. The 80 ps of ``wr_valid`` budget described above.

The first full layouts showed that the flow's own repair also swapped
cells to SLVT, in three repairs that run before their step sets the
dont-use list, and that flat timing read the tiles' scan outputs worse than
the top did through the tile's model. Four more levers followed
(runs/grade_950_closure.rst):

4. The grade's hooks set the dont-use list before those repairs, so every
   SLVT cell comes from a listed swap.
5. The tiles' scan outputs, which run up the column to the north ports, take
   the trunks' layers (M6 and M7) at the top.
6. The tile's scan outputs are constrained to 70% of the period outside the
   tile, which holds the tile's share of the column path to 30%. The top's
   ports keep the locked 40%.
7. A last SLVT stage on the routed layout (``flow/grade_950/route_eco.tcl``)
   reads extracted parasitics and swaps cells of paths within a margin of a
   miss: 0 ps at the tile and 45 ps at the top, for flat timing.

Every pin stays on the side it has in release 1.1.

Tile area
---------

Release 1.1's tile synthesized to 2,332.5 um2 of cells (16,048 cells), and
2,476.5 um2 after the scan swap. The floorplan derives the die from that area
at 52% utilization and an aspect of 2.5, which gave 113.13 x 45.09 um
(5,101 um2). By the same rule the die first passes the locked 5,150 um2
with about 25 um2 (1.0%) more cell area, so we allow the grade's synthesized
tile at most 0.9% more. ``make grade-synth-check`` checks this right after
synthesis, together with the derived die. Speed comes from the levers above and the repair after placement,
not from a synthesis that upsizes the whole tile.

=====================  =============  =======  ==================  =====================
synthesis              cell area      cells    after scan swap     derived die
=====================  =============  =======  ==================  =====================
release 1.1            2,332.5 um2    16,048   2,476.5 um2         113.13 x 45.09 um,
                                                                   5,101 um2
grade                  2,351.1 um2    16,334   2,495.2 um2         113.238 x 45.36 um,
                       (+0.80%)                                    5,136.5 um2
=====================  =============  =======  ==================  =====================

Leakage budget
--------------

SLVT leaks much more than LVT at SS and 100 C. The figures below are the
state-independent leakage of each cell in the kit's SS Liberty files
(0.63 V, 100 C). These files carry no ``cell_leakage_power`` attribute, so we
take the ``leakage_power`` entry that has no ``when`` condition, in the
library's unit of 1 pW.

=============  ========  ========  =========  ===========
cell           RVT       LVT       SLVT       LVT to SLVT
=============  ========  ========  =========  ===========
``BUFx2``      1.9 nW    12.9 nW   82.1 nW    +69.2 nW
``AND2x2``     2.3 nW    15.1 nW   96.2 nW    +81.1 nW
``AO221x2``    2.1 nW    14.9 nW   95.5 nW    +80.5 nW
``ICGx1``      4.5 nW    30.5 nW   194.9 nW   +164.4 nW
``ICGx3``      6.1 nW    41.1 nW   262.1 nW   +221.0 nW
=============  ========  ========  =========  ===========

At 1.052 ns the dynamic power of every run rises by 1176/1052 (1.118). Release
1.1's power at SS, with leakage held, then gives:

==========  ==================  ===========  ===================  =====
run         1.176 ns            of which     1.052 ns             ratio
                                leakage
==========  ==================  ===========  ===================  =====
full load   30.349 mW           0.548 mW     33.86 mW             100%
half load   17.712 mW           0.575 mW     19.73 mW             58.3%
idle        1.708 mW            0.616 mW     1.84 mW              5.4%
==========  ==================  ===========  ===================  =====

Added leakage L enters every run. Half load stays within 60% while
19.73 + L <= 0.60 (33.86 + L), that is L <= 1.46 mW, and idle within 15%
while L <= 3.81 mW. We plan for at most 0.6 mW (59.0% at half load), split
between the levels before the first swap:

- Tile, 0.30 mW for the whole block. A tile's SLVT cell counts eight times,
  so this is 37.5 uW a tile, about 500 cells at about 75 nW each and about
  4,000 instances over the block.
- Top, 0.30 mW, about 4,000 cells. This is below the top's 28% cap, which
  is about 4,580 of the 16,366 own cells that the top has in release 1.1.

The 28% SLVT cap is measured per level, on that level's own cells.

Note that a row gate costs far more than a logic swap. An ``ICGx3`` in SLVT
leaks 257.6 nW more than the ``ICGx1`` in RVT that it replaces, so the 112
row gates of a tile add 28.9 uW, 0.23 mW over the block. The 112 RVT tree
buffers taken out save less than 0.5 uW a tile. With the first trial's 350 or
so logic cells a tile at about 75 nW (26 uW), the tile spends about 55 uW a
tile, 0.44 mW over the block, which is 0.14 mW above its share. With the
top's 0.30 mW the total of about 0.74 mW keeps half load at 59.2%, within the
1.46 mW bound but above the planned 0.6 mW.

Targets
-------

Both configurations carry the goal ``period_ns`` at most 1.052, set before the
first layout, and the locked outline goals come with the included limits
(``die_area_um2`` at most 5,150 um2 for the tile and 54,650 um2 for the top).
Setup and hold at that period, in every mode at SS and FF, are sign-off's own
checks. Our own checks at the grade are:

- flat timing at SS and FF, with the port registers within 5% of 1.052 ns
  (52 ps) of their mean
- scan shift through every chain
- the four-state reset simulation
- SLVT at most 28% of each level's own cells
- at least 95% of flops behind clock gates
- idle and half-load power at most 15% and 60% of full load at SS, TT and
  FF, at the grade's period (the power runs take the period, and the report
  rejects a run made at another)
- IR drop within 0.5% at the tile and 1.9% at the top
- the hand-off views within 1 ps of flat timing

Results
-------

Both levels closed at the first full layouts, and the runs after them are in
runs/grade_950_closure.rst. The release layouts (commit 0e9c3f8) spend
0.373 mW of added leakage at SS (``make grade-measure-slvt``): 28.7 uW a
tile for its 112 row gates, no logic cell of the tile, and 143.5 uW for the
top's 1,523 SLVT cells. The sign-off runs of the release are in
runs/release_1_2.rst.
