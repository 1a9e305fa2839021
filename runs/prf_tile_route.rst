Tile detailed route and views
=============================

The first detailed route of the tile left 200 markers after 13 rounds, all
of one kind on the north pins: an M5 width-table violation on each pin, the
first on ``wr_valid[0]`` at (4.844, 44.898) to (4.876, 45.090) um (the log
lines are in tools/log-excerpts.rst).

Cause and fix
-------------

The floorplan drew the M5 pins 32 nm wide. The technology's width table for
M5 allows 24 nm, 120 nm and wider steps, so every north pin broke it. The
pins are now 24 nm wide, the minimum width and the width of a routing track.
The router then closed with no marker.

Global routing settings changed between the runs as well (see the global
route record), and clock inverters (``CKINVDC``) were barred after repair put
one into the ``scan_en`` tree, where the floorplan check no longer traced
``SE`` back to ``scan_en``. In the final run the global route has no
overflow, also after the incremental reroute that follows the repair at
global route::

   Total           640507        319026           49.81%             0 /  0 /  0

The incremental reroute first left an overflow of 31 and cleared it in its
own passes, and the detailed router ended with no violation
(tools/log-excerpts.rst).

=============================  ==============  ==============
figure                         first route     final route
=============================  ==============  ==============
global route overflow          4               0
router markers                 200             0
setup slack after the tree     -1.6 ps         +4.7 ps
hold slack after the tree      +10.0 ps        +10.1 ps
=============================  ==============  ==============

The detailed router routes M2 to M5 and reaches M1 only at cell pins.
The platform has no antenna rules, so the antenna repair after each route
finds nothing by construction. Filler cells close the rows. Metal fill is not
run, because the platform has no fill configuration.

Views
-----

``make views`` writes ``prf_tile.lef`` (an abstract with the M5 straps as
the VDD and VSS pins) and one Liberty model for each corner
(``prf_tile_slow.lib``, ``prf_tile_typical.lib``, ``prf_tile_fast.lib``).
Each model is written in a session of its own with one corner loaded, from a
copy of the SDC without ``set_driving_cell``, with the final SPEF. The views
have not been checked against the layout by a flat run.
