Closure of the 950 MHz grade
============================

The grade was built with ``make final views LEVEL=prf_tile_950 THREADS=8``
and ``make final LEVEL=prf_top_950 THREADS=6``, the budgets of
doc/grade-950.rst and the settings in ``flow/prf_tile_950``,
``flow/prf_top_950`` and ``flow/grade_950``. Each stage of the flow saves its
database, and a level takes about two minutes from synthesis to GDS on this
machine, so every idea below was judged on a full placement and tree of both
levels. Slacks are at SS in ``func`` unless said otherwise.

First placement and tree at 1.052 ns
------------------------------------

The first run (commit 80b1369) used release 1.1's settings unchanged at the
new period, the top on release 1.1's tile views. Paths were counted by kind
of endpoint with ``scripts/grade_paths.tcl`` on the tree's database, with the
constraints read again after the tree.

=======================================================  ========  =========
failing endpoints after the tree and the flow's repair    count     worst
=======================================================  ========  =========
tile: row-gate enables, from ``wr_valid``                 112       -142.1 ps
top: north-control pins of tile 0 (``wr_preg``)           353       -65.3 ps
top: ``scan_out`` through the top                         9         -60.8 ps
top: bypass select flops, from ``iss_dst_preg``           66        -45.4 ps
top: write control, from ``iss_dst_preg``                 4         -30.2 ps
top: tag bank row-gate enables, from ``res_valid``        10        -29.9 ps
top: tag bank flops, from ``res_valid``                   25        -26.4 ps
=======================================================  ========  =========

At placement, with ideal clocks, the tile was at -74.6 ps (the read
multiplexer into the operand flops) and the top at -13.1 ps. The tree turns
the tile's worst path into the row-gate enable, whose clock leads the flops.
The tile's path is::

    input external delay        780.0  (from the mean clock arrival, 292.1)
    input buffer, AND2x6, AND2x2, AO32x1, AO221x2   212 ps in LVT
    row gate clock               184.5  (108 ps ahead of the flops)
    library setup time (ICGx1 RVT)  -59.6
    slack                       -142.1

The top's north-control trunks were chains of nine ``BUFx3`` repeaters at
about 44 ps each, placed by the flow's repair for wire length.

Levers tried on the tile's tree
-------------------------------

The tile's tree database was loaded in a scratch session, the change made,
and the constraints read again. The SLVT swap is the stage of
``flow/grade_950/slvt_swap.tcl``, run with no margin.

==============================================================  =========
tile, after the tree, input budget 780 ps                       worst
==============================================================  =========
as built                                                        -142.1 ps
SLVT on failing paths (354 cells)                               -103.5 ps
row gates ICGx2 RVT, tree buffer after them removed, and SLVT    -98.2 ps
row gates ICGx3 RVT, buffer removed, and SLVT                    -91.7 ps
row gates ICGx1 SLVT, buffer removed, and SLVT                   -76.9 ps
row gates ICGx2 SLVT, buffer removed, and SLVT                   -56.9 ps
row gates ICGx3 SLVT, buffer removed, and SLVT                   -51.5 ps
==============================================================  =========

Removing the buffer after each row gate shortened the lead by about 15 ps,
but a larger gate in RVT has a longer enable setup (74.6 ps for ``ICGx3``),
which took most of it back. The SLVT gate's setup is 38.1 ps. The remaining
51.5 ps could not come from the tile alone, so 80 ps of the ``wr_valid``
budget moved from the top into the tile (780 to 700 ps). At the top, the same
run showed ``wr_valid`` at tile 0 714 ps after the mean clock arrival with
``BUFx12f`` repeaters from the flow's repair in LVT, and the SLVT stage takes
about 20% off those.

The top's SLVT stage was tried on release 1.1's tile views: 1,374 cells
swapped, worst -16.6 ps (``res_data`` into tile 5). The plan's repeater spine
on M7 was kept in reserve and was not needed.

First full layouts of the grade
-------------------------------

Commit 63cca3f holds every lever above. The first tile run stopped at fill
(DPL-0050, no SLVT filler for the implant), so fill keeps all three
flavours and only cells of failing paths are counted as SLVT.

===================================  ==============  ==============
                                     tile            top
===================================  ==============  ==============
worst after the tree, flow           +20.4 ps        -11.0 ps
SLVT cells swapped at the tree       212             690
SLVT cells in the final layout       266             362
worst after route, flow              +19.0 ps        +19.3 ps
setup, SS, sign-off                  +21.0 ps        +22.8 ps
hold, FF, sign-off                   +7.2 ps         +5.0 ps
setup in ``shift``, SS, sign-off     +5.47 ns        +0.60 ns
IR drop, sign-off                    0.350%          1.020%
cell area                            2,736.7 um2     1,861.0 um2
die                                  113.238 x       127.494 x
                                     45.36 um        427.14 um
===================================  ==============  ==============

The tile's 266 SLVT cells hold the 112 row gates and 154 logic cells, and the
top's 362 are logic cells. The flow's repair after global routing may resize
a swapped cell into another flavour, which is why fewer remain than were
swapped.

Flat timing of both levels, from the final netlists and parasitics in one
session a corner (``scripts/flat_timing.tcl``), gave +13.4 ps setup at SS and
+5.1 ps hold at FF. The 15,686 port registers on ``clk`` lie within 44.8 ps
of their mean at SS (limit 52.6 ps) and 20.5 ps at FF.

The tile's sign-off (``signoff run signoff/prf_tile_950.toml``) passed every
check but ``record``, which needs a recorded run. The top's was run with
``--only`` over every check but ``frozen``, ``rebuilt``, ``levels``,
``faults`` and ``record``, because the tile's run had not yet passed whole,
and all 28 passed.

SLVT taken by the flow's own repair
-----------------------------------

The own checks' SLVT count then showed 889 SLVT cells in the top's placed
layout, before the swap stage had run. The flow's repair swaps threshold
flavours, and three of its repairs run before their step sets the dont-use
list: the floorplan's, the trunks' hook before resizing and the repair after
detailed placement. The grade's hooks now set the list first
(``flow/grade_950/footprint.tcl``, ``flow/prf_top_950/trunks.tcl``,
``flow/prf_top_950/place_repair.tcl``), so that every SLVT cell comes from a
listed swap. The runs below were judged on full layouts of both levels and
the grade's own checks (``make grade-own-checks``).

======================================================  =========  =========  ============  ===========
run                                                     tile       top        flat SS       flat FF
                                                        (flow)     (flow)     setup         hold
======================================================  =========  =========  ============  ===========
first full layouts, SLVT from the flow's repair too     +19.0 ps   +19.3 ps   +13.4 ps      +5.1 ps
dont-use list before every repair                       +20.1 ps   -25.9 ps
tiles' scan outputs on M6 and M7 at the top             +20.1 ps   +12.4 ps   -9.9 ps       +6.3 ps
every leaf gate of the tile as ICGx3 SLVT (reverted)    +20.3 ps   +3.7 ps    -14.8 ps      -6.1 ps
routed layout swapped within 25 ps at the top           +20.1 ps   +12.4 ps   -4.1 ps       +6.3 ps
routed layout swapped within 45 ps at the top           +20.1 ps   +12.4 ps   -0.0 ps       +6.3 ps
tile's scan outputs held to 30% of the period           +16.7 ps   +20.8 ps   +35.4 ps      +3.1 ps
======================================================  =========  =========  ============  ===========

Without the flow's own swaps the top missed by 79.6 ps after the tree, on
the tiles' scan outputs, which run 350 um up the column to the north ports
and keep 40% of the period outside the block. Their buffers were taken off
in the trunks' hook and the nets given M6 and M7, as the north-control
trunks are, and the top then closed at +12.4 ps.

Flat timing still read the same paths 22 to 40 ps worse than the top did
through the tile's model, because the tile's flops behind the row gates are
clocked about 45 ps apart from its operand and address flops, and the flat
reference is the mean of every register. Giving every leaf gate of the tile
the row gate's treatment removed that spread inside the tile (31.6 ps over
all port registers), but the top's tree then placed the tiles later, flat
setup fell to -14.8 ps and flat hold at FF to -6.1 ps, so it was reverted.
SLVT on the routed top (``flow/grade_950/route_eco.tcl``) within 45 ps of a
miss left the top's buffers on those paths all SLVT and flat setup at 0.0
ps, with the rest of the path inside the tile: the last flop of a chain, a
``BUFx2`` of 84 ps and an output buffer of 62 ps in RVT, on a path with
about 290 ps of slack against the tile's 40% budget. The tile's scan outputs
are now constrained to 70% of the period outside the tile, which holds the
tile's share of the column path to 30%, and the tile's repair made that path
faster. Flat setup then came to +35.4 ps.

Final layouts
-------------

The layouts of commit 0e9c3f8 are the grade's release layouts (tile DEF MD5
b8be79aa, top DEF MD5 adb994ab, handoff/release-1.2/manifest.txt).

===================================  ==============  ==============
                                     tile            top
===================================  ==============  ==============
worst after the tree, flow           +17.3 ps        +9.1 ps
SLVT cells swapped at the tree       0               1,249
SLVT cells swapped on the routed     0               735
layout
SLVT cells in the final layout       112 (the row    1,523
                                     gates)
worst after route, flow              +16.7 ps        +20.8 ps
===================================  ==============  ==============

``make grade-own-checks`` passed on them: flat timing +35.4 ps setup at SS
and +3.1 ps hold at FF (an AHB input on ``fab_clk``), the 15,686 port
registers on ``clk`` within 49.1 ps of their mean at SS (limit 52.6 ps),
scan shift through all 38 chains, four-state reset, 99.6% of flops gated
with two gate levels in the tile, SLVT at 1.4% of the block's cells with
0.373 mW of added leakage at SS, and every Liberty arc of both views within
1 ps of flat timing. The grade's sign-off runs are recorded in
runs/release_1_2.rst.

Not done or weak
----------------

- Flat hold at FF has 3.1 ps of margin, on an AHB input, and the port
  registers' spread at SS is 49.1 ps against a limit of 52.6 ps. Both come
  from the tile's flops behind the row gates being clocked earlier than its
  operand and address flops.
- The top's routed layout takes SLVT on every path within 45 ps of a miss by
  its own view, which is a margin for flat timing rather than a flat
  analysis of its own.
- The plan's repeater spine on M7 for the ``res_valid`` trunk was not built:
  the trunk met its budget with the flow's repeaters and SLVT.
