Trunks to the tiles at placement
================================

The first placement of the top missed setup by 277.7 ps, on every trunk
from the control region to tile 0. We reran it with
``make place LEVEL=prf_top TILE_VIEWS=build/top_flow/views THREADS=6`` after
three changes. The tile views are still the provisional ones written from the
tile's placed database, with ideal clocks, so every slack at a tile pin is an
estimate.

Cause
-----

Two faults hid the trunks' real timing:

- The flow leaves ``scan_en`` free, and the functional SDC delays it against
  both clocks. The flow's report was dominated by ``fab_clk`` launches timed
  into ``clk`` flops through ``scan_en`` (WNS -1,917.6 ps). Its setup into the
  tiles at the functional period then became the worst path
  (``scan_en`` to ``u_tile_0/scan_en``, -218.9 ps in a trial), although
  sign-off holds the port at 0 in ``func`` and times it at 10 ns in ``shift``.
- Every trunk was priced at the platform's default signal wire (about
  32 ohm/um) and buffered on that basis as a chain of 13 to 16 small buffers
  through the channels, one or two per tile::

    u_bypass_select.g_port[0].select_q[2]$_SDFF_PP0_/QN    71.0
    ... 16 buffers of 45 to 95 ps ...
    u_tile_0/byp_sel[2] (prf_tile)                        1000.1   data arrival time

Fix
---

- In the ``SCAN_EN_FREE`` branch of ``constraints/prf_top_func.sdc`` the
  cross-clock pairings through ``scan_en`` and setup from ``scan_en`` are
  cut. Sign-off never sets that variable, and hold from ``scan_en`` stays
  timed in the flow.
- Before the flow's own repair of the placement (``PRE_RESIZE_TCL``),
  ``flow/prf_top/trunks.tcl`` finds the 196 nets that reach a north control
  pin of a tile, takes the 1,589 buffers off them, and gives them the layer
  range M6 to M7 (the hook ``tools/hooks/trunk_layers.tcl``). The estimates
  then price these nets at M6 and M7 resistance, and buffers that repairs add
  later inherit the range. ``repair_design -pre_placement`` buffers them
  again.
- After detailed placement (``POST_DETAIL_PLACE_TCL``),
  ``flow/prf_top/place_repair.tcl`` repairs setup with pins and logic kept,
  legalizes and writes the path report.

The repairs place every new buffer in a channel or a strip, because the tiles
are blocks. Legalization after the repair moved no cell.

Results
-------

Functional setup at SS with ideal clocks, from ``3_top_paths.rpt`` of the
run and from a session on ``3_place.odb`` with ``scan_en`` held at 0. The
global route column comes from ``global_route`` and
``estimate_parasitics -global_routing`` on the same database.

====================================  ===========  =============  ============
figure                                first run    placed, fixed  global route
====================================  ===========  =============  ============
setup WNS                             -277.7 ps    +80.0 ps       +80.6 ps
setup TNS                             -8,889.6 ps  0              0
hold WNS (ideal clocks)               -6.4 ps      -6.2 ps        -6.1 ps
select flop to ``byp_sel``            -184.7 ps    +181.8 ps      +225.1 ps
``res_valid`` to ``wr_valid``         -277.7 ps    +127.4 ps      +147.5 ps
announcement to ``wr_preg``           -249.5 ps    +85.7 ps       +107.8 ps
issue flop to ``rd_en``, ``rd_preg``  +39.2 ps     +108.9 ps      +116.5 ps
``tile_en`` flop to ``tile_en``       +518.2 ps    +486.8 ps      +511.6 ps
====================================  ===========  =============  ============

The worst path of the placed top is now inside the control region (the
announcement compare into ``u_bypass_select`` select flops, +80.0 ps). Global
routing left no overflow, and the trunk nets' guides lie mostly on M7
(60,048 um of guide extent on M7 and 7,451 um on M6, against 2,200 to 3,700 um
on each lower layer, which are the drops into the channels and pins).

Arrivals at tile 0, after the clock at the tile, against the plan's budget:

=======================  ==========  ================  ==============
pin group                arrival     Liberty setup     plan
=======================  ==========  ================  ==============
``byp_sel``              634 ps      about 325 ps      600 to 650 ps
``wr_preg``, ``wr_en``   453 ps      about 600 ps      600 to 650 ps
``wr_valid``             759 ps      about 255 ps      780 ps
``tile_en``              549 ps      about 105 ps      about 800 ps
``rd_en``, ``rd_preg``   936 ps      75 to 96 ps       about 800 ps
=======================  ==========  ================  ==============

The repair stops where the provisional Liberty is met, so the issue trunks
arrive about 140 ps after the plan's figure while their setup in the view is
short. If the tile's own views ask for ``rd_*`` and ``opd_en`` by 800 ps, the
repair will have to speed these trunks up.

Each trunk is still a chain that taps every tile, about ten buffers of
45 to 50 ps (``BUFx2`` and ``BUFx3``). A spine of larger repeaters with short
branches in the channels would be faster, but no trunk needs it against the
current views.

The placed top holds 19,960 cells in 1,859.6 um2, of which 9,950 cells
(1,345.7 um2) lie in the control region.

Not run or not checked
----------------------

- The real tile views do not exist yet, so no figure here judges the tile's
  final pin timing.
- The layout check of the placed top (``flow/check_place.tcl``) still counts
  the two warnings that it redirects into its report as unconstrained
  endpoints. It was not rerun.
- The placed netlist of this run was not checked for equivalence. That of
  the later run, with the same repair, was (see the record of the top's
  clock tree and routing).
