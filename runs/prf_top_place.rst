First placement of the top
==========================

We took ``prf_top`` from synthesis to global placement with
``make place LEVEL=prf_top TILE_VIEWS=build/top_flow/views``. The tile's own
views did not exist yet, so the router wrote provisional ones from the
tile's placed database: an abstract LEF and Liberty at the slow, typical and
fast corners, each corner in its own session, from the tile's functional SDC
without its driving cell. They have ideal clocks and placement parasitics,
so every figure below that crosses a tile pin is an estimate.

Synthesis gave 7,977 cells with 1,707 flops. The floorplan derived from it
and from the tile's size (113.13 x 45.09 um) is:

=========================  ==============================================
quantity                   value
=========================  ==============================================
die                        127.386 x 424.71 um
tile origin, pitch         (7.104, 1.104) um, 50.112 um
channel between tiles      5.022 um
port-buffer strips         6.024 um west, 6.072 um east
control region             21.63 um tall, 2,708.6 um2
bump columns, rows         x 38.693 and 88.693, 8 rows from y 37.355 um
=========================  ==============================================

Logic spread down the column
----------------------------

The first run used the tile's density setting, a lower bound plus 0.2.
The free area counts every channel and strip, so the bound was 0.122 and
the target density 0.314. The placer then spread the top's logic along the
column, with 4,296 cells in the channels and 4,158 in the strips.

A fixed density of 0.65 and soft keep-outs over the strips emptied the
strips, but 2,640 cells (the tag bank's read muxes and part of the compare)
went into the channel between tiles 4 and 5. Their nets already span the
column through the tiles' north pins, so the move costs no wire length.

We therefore put every synthesized cell into an inclusive region over the
control region. Cells that repair adds stay free, so repeaters can sit
along the column. After this change the channels hold only repair buffers.

=================================  ===============  ===============
figure                             first run        fenced run
=================================  ===============  ===============
cells in channels                  4,296            1,751 (buffers)
cells in strips, besides ports     4,158            426 (buffers)
``byp_sel`` of tile 0, slack       -155.6 ps        -184.7 ps
``wr_valid`` of tile 0, slack      -43.9 ps         -277.7 ps
``wr_preg`` of tile 0, slack       -120.1 ps        -249.5 ps
``rd_preg`` of tile 0, slack       +35.9 ps         +39.2 ps
``tile_en`` of tile 0, slack       +648.7 ps        +518.2 ps
=================================  ===============  ===============

The slacks to tile 0 got worse, because the drivers now sit where the plan
puts them, about 400 um north of tile 0.

Timing after placement
----------------------

The flow's own report reads WNS -1,917.6 ps and TNS -2,138,795.6 ps. Every
one of those endpoints is a ``scan_en`` path between ``clk`` and
``fab_clk``. The flow leaves ``scan_en`` free, the SDC delays it against
both clocks, and nothing separates the two clocks on that port, so a
``fab_clk`` launch is timed against a ``clk`` capture at an edge pair
357 ns into the common period::

  u_tile_0/scan_en (prf_tile)          356972.25 359066.50 -2094.25 (VIOLATED)

With ``scan_en`` held low, as the functional mode is signed off, the
placed top at SS reads:

==================================  ===============  ===============
figure                              stock estimate   M7 wire values
==================================  ===============  ===============
setup WNS                           -277.7 ps        -193.6 ps
setup TNS                           -8,889.6 ps      -2,617.9 ps
hold WNS                            -6.4 ps          -6.5 ps
``res_valid`` to ``wr_valid``       -277.7 ps        -193.6 ps
announcement to ``wr_preg``         -249.5 ps        -151.2 ps
select flop to ``byp_sel``          -184.7 ps        -91.7 ps
issue flop to ``rd_preg``           +39.2 ps         +157.8 ps
``tile_en`` flop to ``tile_en``     +518.2 ps        +590.4 ps
``res_data`` to tile pins           +107.0 ps        +108.1 ps
operand pins to ``opd_data``        +320.3 ps        +320.9 ps
==================================  ===============  ===============

The second column prices every signal wire at M7's resistance and
capacitance. It bounds what the M7 trunks that the plan gives these nets
can win, and no setting of the flow applies it yet.

Every failing path is a trunk from the control region to tile 0. Each one
is buffered as a chain that taps every tile on its way south, 13 to 16
buffers of 45 to 95 ps each::

  u_bypass_select.g_port[0].select_q[2]$_SDFF_PP0_/QN    71.0
  ... 16 buffers ...
  u_tile_0/byp_sel[2] (prf_tile)                        1000.1   data arrival time
                     -325.5  815.5   library setup time

The provisional views ask for a setup time of 256 ps at ``wr_valid``, 326
to 371 ps at ``byp_sel`` and about 495 ps at ``wr_preg``. The tile's own
budget for its north inputs is an arrival by 450 ps, and the top delivers
``byp_sel`` to tile 0 at 1,000 ps.

Utilization
-----------

The placed top holds 20,142 cells in 1,918.9 um2. Of these, 9,884 cells
(1,368.6 um2) lie in the control region, which is 50.5% full. Global
placement ended with an overflow of 0.1045, and detailed placement left no
violation. The scan chains hold 317 to 318 flops on ``clk`` (chains 32 to
35) and 219 on ``fab_clk`` (chains 36 and 37), and none ends on a
synchronizer's first stage.

Next steps
----------

- Route the trunks to the tiles on M6 and M7 as the plan says, and time
  them at those layers.
- Build each trunk as a spine with short branches at the channels, rather
  than a chain through every tile.
- Separate the two clocks on ``scan_en`` in the functional SDC while it is
  left free for the flow.
- Redo these figures on the tile's own views.

What was not run
----------------

No repair after placement, no clock tree and no routing. The early sign-off
run (``--early`` on the placed DEF) passed its five groups with SIGNOFF
PARTIAL, but it judged no path into or out of a tile, because the sign-off
configuration names the tile's own Liberty, which did not exist yet. The
layout check of the placed design reports no unconnected supply, no loose
tile and a connected grid, but it counted two warnings that it had
redirected into its report as unconstrained endpoints, so it failed. The
floorplan and scan check of CI holds the tile only, so the top's pin sides,
keep-outs and chains were checked by hand.
