Tile global route: horizontal overflow
======================================

The tile's placement from the place stage overflowed in global routing on
the horizontal layers. The probe routed ``3_place.odb`` on M2 to M5 with the
platform's adjustment of 0.25 on every layer::

   M2   125216   80927   64.63%   1 / 0 / 23
   M4   134825  108499   80.47%   2 / 0 / 121
   Tightest area (62.7, 14.8) (65.0, 17.1) um: 112% of what detailed routing can fill; 18.2% of the die is above 100%.

Cause
-----

Horizontal tracks run out first, because the die is 2.5 times wider than it
is tall and results, write data and read trees all run east to west. The
vertical layers stay near half full (M3 54%, M5 46%).

We tried the plan's structure first: the storage flops pinned in one column
per row group, bit ``b`` of every row in bit band ``b``, row gates in the
north strip over their column, operand flops at the east edge. It made the
overflow far worse. Two things in the netlist work against it:

- Synthesis flattens ``g_group[k].u_group`` and builds each port's 112-input
  OR as one balanced tree. Its first levels join rows of distant groups
  (an AO332 over groups 4 and 12, an OR5 over groups 2 to 5 and 12 to 13),
  so with groups in columns many tree edges run along every band.
- The groups hold about 90% of the cell area (163 um2 each against 252 um2
  for everything else), so a column at the plan's pitch is 63 to 90% full and
  its own wiring crowds the band.

Keeping the group hierarchy in synthesis (a scratch netlist with
``prf_tile_group`` kept, not the project's synthesis) confines the first
tree levels to a group and improved the structured placement by a factor of
four, but it still overflowed. Spreading the cells evenly instead, and
giving the router more of the horizontal layers, cleared it.

Trials
------

Each row is one global placement and one global route of that placement.
Overflow is the router's total in tracks, with the platform's adjustments
unless the row says otherwise.

=================================================================  ===========  ========  ========
placement                                                          netlist      overflow  M4 use
=================================================================  ===========  ========  ========
stock placement, density lower bound + 0.20 (committed)            flat         144       80%
same settings, placed again                                        flat         1,093     84%
flops pinned in group columns and bit bands, bypass strip 14 um    flat         16,016    87%
same, columns ordered by shared tree nodes                         flat         7,977     85%
flops pinned, groups in index order                                groups kept  4,130     79%
same, bypass strip 6 um                                            groups kept  1,823     73%
same, each group fenced in its column, 15% channels                groups kept  2,667     76%
free placement                                                     groups kept  367       74%
free placement, density at its lower bound (0.55)                  flat         100       77%
same, adjustments M2 0.30, M3 0.20, M4 0.15, M5 0.20               flat         5         71%
same, adjustments M2 0.05, M3 0.20, M4 0.05, M5 0.20 (final run)   flat         0         66%
=================================================================  ===========  ========  ========

Fix
---

- The placer's density target is the lower bound itself
  (``PLACE_DENSITY_LB_ADDON = 0``), so cells spread evenly over the core.
- ``flow/route_layers.tcl``, sourced before global routing, sets the
  adjustments of the last row. The detailed router then closed with no
  marker, so the extra use of M2 and M4 costs nothing there.

The map in ``prf_tile_congestion.png`` comes from ``make congestion``: the
placed DEF routed again with OpenROAD's own global router, the same layers
and adjustments, so its counts can differ slightly from the router's.

Open
----

- The plan's column layout stays unmet. It needs the group hierarchy kept
  through synthesis, and then a placement that gives the top-level tree its
  own channels, which a first try did not reach.
- The pinned-array script was taken out of the flow. The trials above are
  its only record.
