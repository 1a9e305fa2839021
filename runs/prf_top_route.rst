Clock tree and routing of the top
=================================

We took ``prf_top`` from placement to a routed and extracted layout with::

  make place LEVEL=prf_top TILE_VIEWS=build/top_flow/views THREADS=6
  make top-final LEVEL=prf_top TILE_VIEWS=build/top_flow/views THREADS=6

The tile views are still the provisional ones, with ideal clocks inside the
tile (insertion 0 in their ``max_clock_tree_path`` arcs) and placement
parasitics. Every slack at a tile pin is therefore an estimate, and the tree
is balanced to the tiles' clock pins rather than to their flops. The routed
DEF is ``build/prf_top/final/prf_top.def``. No GDS was written, because the
tile has no GDS yet.

Clock tree
----------

The tree is built by the stock step with a skew limit, and the flow's own
repair after it is skipped. ``flow/prf_top/cts_repair.tcl`` then sets
``::clock_tree_built``, reads the functional SDC again, so that the port
delays count from the mean arrival, and repairs setup and hold.

The first tree had no skew limit. The builder spent skew on the data paths
and spread the core clock over 187.5 ps, with the tiles' clock pins early:

=============================  ===================  ===================
figure                         no skew limit        ``-max_skew 40``
=============================  ===================  ===================
``clk`` latency, builder       218.6 to 406.0 ps    251.7 to 286.8 ps
``clk`` skew, builder          187.5 ps             35.1 ps
hold buffers after the tree    3,989 (limit hit)    418
setup WNS after repair         -112.7 ps            +40.5 ps
=============================  ===================  ===================

With the limit, the tiles' clock pins and the top's registers arrive
together. ``fab_clk`` gets its own tree of 21 buffers, 156.3 to 173.8 ps.

Routing faults
--------------

The first detailed route ended with 508 violations on M5, which the
router's iterations did not count and its final check did:

- 303 ``Width Table`` at the north pins. They were 0.032 um wide, and M5
  allows 0.024 um. ``flow/prf_top/pins.tcl`` now draws them 0.024 um wide.
- 200 ``Rect Only`` along the north edge of tile 3 (y 196.51 um) and 5 along
  tile 7. The M6 straps had a pitch of 5.4 um, which drifts against the tile
  pitch of 50.112 um, and one VDD strap lay 0.05 um from tile 3's pin edge.
  The router then reached those pins with jogs on M5. The M6 pitch is now a
  ninth of the tile pitch (5.568 um), and every VDD and VSS pair sits in the
  middle of a channel, 2.2 um from the pins.

After both changes the route ends with 0 violations and 0 antenna
violations, and every trunk net keeps to M6 and M7 as asked.

Ports
-----

Only the data ports had buffers. The sign-off check ``electrical`` asks for
a buffer at every port, so ``flow/prf_top/control_ports.tcl`` now puts a
``BUFx4_ASAP7_75t_R`` at each of the other 333 ports after global placement,
kept from repair. The clocks keep the roots of their trees.

Results
-------

Functional mode at SS, from the stage reports of the run, and the extracted
figures from a session of our own on ``6_final.odb`` and ``6_final.spef``,
one corner at a time, with ``scan_en`` held at 0:

=================================  ==========  ==========
figure                             SS          FF
=================================  ==========  ==========
setup WNS, placement               +63.2 ps
setup WNS, global route            +19.5 ps
setup WNS, extracted               +35.7 ps    +307.0 ps
setup TNS, extracted               0           0
hold WNS, extracted                +12.9 ps    +10.6 ps
shift mode setup WNS, extracted    +731.3 ps   +962.0 ps
shift mode hold WNS, extracted     +12.9 ps    +10.6 ps
=================================  ==========  ==========

The worst setup path runs from ``res_data[618]`` through its port buffer to
``u_tile_1/res_data[74]``.

Clock arrivals, extracted:

======================================  =================  =================
figure                                  SS                 FF
======================================  =================  =================
``clk`` mean arrival at registers       245.8 ps           128.1 ps
tile clock pins                         247.0 to 249.8 ps  134.5 to 140.7 ps
worst ``clk`` port register offset      39.8 ps            23.1 ps
``fab_clk`` mean arrival                148.3 ps           76.6 ps
worst ``fab_clk`` port register offset  27.4 ps            13.3 ps
======================================  =================  =================

Every port register lies within the 59 ps window around its clock's mean.

Arrivals at tile 0 after the clock at its pin, at SS, extracted:

=======================  ==========  ================
pin group                arrival     slack
=======================  ==========  ================
``byp_sel``              596 ps      +184.9 ps
``wr_preg``, ``wr_en``   435 ps      +79.3 ps
``wr_valid``             756 ps      +111.2 ps
``tile_en``              526 ps      +487.7 ps
``rd_preg``, ``rd_en``   901 ps      +131.0 ps
=======================  ==========  ================

The routed top holds 14,897 cells in 1,786.4 um2, not counting fill and tap
cells: 152 clock buffers and inverters, 718 hold buffers (418 after the tree
and 300 after global routing), and 333 control port buffers. Global routing
left no overflow, and detailed routing used 168,369 um of wire, 83,449 um of
it on M7 and 12,615 um on M6. The flow's drop analysis read 0.76% on VDD and
0.99% on VSS, but the tile views carry no power, so these figures cover the
top's own 3.42 mW alone.

The placed and the routed netlists were each proved equivalent to the RTL,
with ``scan_en`` at 0, both clocks listed and the control rule off.

Not run or not checked
----------------------

- No sign-off group ran. The sign-off configuration names the tile's own
  views and GDS, and neither exists yet.
- No GDS, so no KLayout DRC and no LVS. The routed DEF is clean only by the
  router's own check.
- OpenSTA does not pass a clock through a gate whose test enable is held at
  1, so the shift figures above leave out the registers behind clock gates.
- The equivalence job of the Makefile can't judge the top as it stands. Its
  netlist edit misses ``scan_out`` when it is the last port of the header,
  and it lists ``clk`` alone, which leaves the check inconclusive on two
  clocks. We ran the checker by hand with both fixed.
