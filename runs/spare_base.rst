Spare-cell base of release 1.5
==============================

The base is release 1.4's sources, constraints and flow with the spare
groups of the spare plan (Engineering change 2 on spare cells, section
Spare plan) added by ``flow/spares.tcl``. This record fixes the base before
the change's layout script first runs.

Fixed layouts
-------------

Both levels were built by ``make final views LEVEL=prf_tile_spare`` and
``LEVEL=prf_top_spare`` (8 threads) from commit ``663fc86``. The top's DEF
is the same file as with the layout inputs of ``0a00482``, built twice, and
the tile's differs from that build only by the higher floor of its leakage
stage (see below):

============================================  ====================================
file                                          MD5
============================================  ====================================
``build/prf_tile_spare/final/prf_tile.def``   ``09cba55afe8f238336698a97ec7345f3``
``build/prf_tile_spare/final/prf_tile.gds``   ``4e9c772a7c0bf84a4ad8cdf6247c92b1``
``build/prf_top_spare/final/prf_top.def``     ``ff5a55097b6cf053bcafd1bfdfba954c``
``build/prf_top_spare/final/prf_top.gds``     ``f2f3f9e5aa726fbab043d530b1964365``
============================================  ====================================

Sign-off
--------

Both levels were signed off with ``--record`` on these layouts:

=====================  ======================  ======================
figure                 tile                    top
=====================  ======================  ======================
verdict                SIGNOFF PASS, 28        SIGNOFF PASS, 30
                       checks                  checks
setup at SS            +36.2 ps (goal +11)     +45.1 ps (goal +35)
hold                   +10.3 ps (goal +5)      +6.0 ps (goal +5)
``power_mw``           3.221 (below 3.568)     30.659 (below 33.048)
``die_area_um2``       4,504.9                 48,684
cell area              2,421.2 um²             1,976.0 um²
=====================  ======================  ======================

.. code-block:: text

   SIGNOFF PASS prf_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS prf_top_spare: 30 passed; not applicable: frozen, antenna, rebuilt, record

The first base's figures were: tile SIGNOFF PASS (+34.5 ps setup, +9.5 ps
hold, 3.205 mW), top every check but ``faults`` (+38.9 ps, +7.2 ps,
29.987 mW).

Own checks
----------

``make spare-own-checks`` passed on the fixed base: the top's chains
(32 to 37 at 315, 315, 315, 316, 220 and 221 flops), SLVT 0.0% of 151,446
cells, 99.6% of flops gated with two gate levels above every tile flop
(spares counted), scan shift through all 38 chains, the four-state reset
simulation, flat timing (+31.4 ps setup at SS, +5.8 ps hold at FF, port
registers within 42.5 ps at SS against 58.8), both spare-cell lists, the
distance rule and the utilization:

.. code-block:: text

   prf_tile: starting utilization 51.98% (2,177.3 um2 of function cells after the scan swap in the core, 4,188.4 um2), the floorplan's target 52%
   prf_tile: routed utilization 57.81% (2,421.2 um2 of 16,851 cells, spares in, in 4,188.4 um2 of rows)
   prf_tile: 224 spare cells in 16 groups, 25.66 um2; 16,627 function cells, 2,395.6 um2; spares 1.07% of the function's area
   prf_top: starting utilization 44.42% (1,174.7 um2 of function cells after the scan swap in the control region, 2,644.8 um2), the floorplan's target 45%
   prf_top: routed utilization 54.26% (1,422.0 um2 of 10,469 cells, spares in, in 2,620.7 um2 of rows in the control region); 6,169 cells of 553.9 um2 beside and between the tiles
   prf_top: 154 spare cells in 11 groups, 17.64 um2; 16,484 function cells, 1,958.3 um2; spares 0.90% of the function's area

Power
-----

``make spare-power-seeds`` (seeds 1 to 3 at TT, SS and FF, with the SS and
FF parasitics of the base's own sign-off runs) passed every goal: idle 2.89
to 4.59% and half load 56.44 to 57.36% of full load, the spares' own power
(their cells, and their gates' share of the clock cells above them) 0.82 to
0.86% of the tiles' full load and 0.92 to 0.96% of the top's, and full load
less the spares 0.69 to 0.98% above release 1.4's reference:

.. code-block:: text

   seed corner     full    tiles   cells   clock   share     top   cells   clock   share     less      ref    diff
      1     TT   35.211   29.757   0.039   0.207   0.83%   5.454   0.003   0.049   0.96%   34.913   34.664  +0.72%
      1     SS   27.528   23.172   0.035   0.159   0.84%   4.356   0.002   0.038   0.93%   27.294   27.028  +0.98%
      1     FF   44.060   37.128   0.053   0.267   0.86%   6.932   0.004   0.063   0.96%   43.674   43.272  +0.93%
   PASS release-1.5-base: spares within 1% of each level's full load, and full load less spares within 1% of the reference, at 9 reports (TT SS FF)

Both M3 figures pass with little to spare. The top draws 14% more than
release 1.4's at SS (4.356 against 3.817 mW), most of it in the hold
buffers on ``res_data`` (Engineering change 2 on spare cells, section Clock
domains), and that sets the +0.98%. On the first base the same table
failed every spare share (1.16 to 1.57%) and every reference comparison
(-1.75 to -1.97%); the share of the spares' tree was the larger part of
both.

Spare groups
------------

``flow/spares.tcl`` placed 16 groups in the tile (8 x 2, pitch 13.01 x
20.12 um) and 11 in the top's control region (11 x 1, 10.76 x 22.34 um),
14 cells each (25.66 and 17.64 um²). In the top 3 of 11 groups went to
``fab_clk`` (438 of 1,691 flops are fabric flops): ``spare_g02``, ``g03``
and ``g04``, nearest the fabric flops' centre at (37.6, 392.6) um.
``flow/spare_chains.tcl`` moved all 16 and 11 spare flops to the tails of
their chains. In the top ``flow/prf_top_spare/spare_clocks.tcl`` moved the
11 spare gates to leaf nets of their clocks and removed the 13 buffers that
the tree builder had given their branches alone. ``flow/spares_keep.tcl``
then kept 32 and 22 spare gates and flops, each found in a chain and behind
its own gate.

How the base got here
---------------------

The first base (21 and 16 groups) was laid out and signed off before any
change was mapped, and the change was mapped and laid out on it. Its power
table then failed review row M3, so the base was laid out again and the
change mapped again on the new one. What each layout showed:

- The tile's first sign-off failed ``constrained`` (18 scan inputs of
  function flops untimed in both modes) and ``equiv`` (the 18 spare flops
  that fed them undecided). A spare flop takes no clock in functional mode,
  and with its gate's enable on a tie the timer took the gate as closed in
  shift mode too, although its test enable was high. The spare flops now
  sit at the chain tails, and the gate's enable is on ``scan_en`` with its
  test enable, which keeps it closed in functional mode (review row M1).
- With the tails, the tile's model had no arc to ``scan_out`` (written with
  ``scan_en`` held low), and the top's 32 tile scan outputs went untimed in
  both modes. The base's tile model is now written with ``scan_en`` free.
- The top's setup in the flow came out at +19.0 to +29.6 ps in three
  layouts, on input paths into the tiles that carry a hold buffer from the
  repair after the tree. Once routed these held 15 to 23 ps above the hold
  margin at FF, so a stage after routing sets the RVT buffers of such paths
  below +45 ps to LVT where hold keeps its margin
  (``flow/prf_top_spare/route_eco.tcl``): on the first base 46 paths and 75
  cells, flow setup +19.0 to +35.9 ps; on the fixed base 18 cells, +26.5 to
  +41.8 ps, hold unchanged at +5.8 ps (the flow's view, with its 12 ps hold
  offset at the inputs).
- The first base's power table failed M3 at every seed and corner: the
  spares drew 1.16 to 1.21% of the tiles' full load and 1.50 to 1.57% of
  the top's, against 1%. The grid took a pitch of at most 16 um both ways,
  stricter than the distance asks, and in the top the tree builder had
  given each spare gate's one-flop branch buffers of its own. The grid now
  takes the fewest groups that the distance allows (16.67 um from the 40 ps
  detour), and the top's spare gates move to leaf nets once the tree is
  built.
- A buffer of the tile's spare gates' own was tried in three places; it is
  not kept (Engineering change 2 on spare cells, section Clock domains).
- Flat timing of the base first read +26.6 ps at SS, below its floor of
  +31 ps, on an address-to-operand path inside tile 4, where the tile's
  leakage stage had ended in the flow (+36.2 ps at the tile's own
  sign-off). The stage's floor is now +34 ps, or the routed setup where that
  is lower: it ends at +32.2 ps, and flat timing reads +31.4 ps. The tile's
  model changed in its minimum period alone, and the top, built again,
  came out as the same DEF.
- The distance check on every tile cell failed on two output port buffers
  at the core's edge (16.77 and 16.93 um); it counts the synthesized cells,
  as at the top, which lie within 16.55 um.

The top's clock tree
--------------------

Release 1.4's top had 228 buffers on ``clk`` against 171 in release 1.3,
with fewer flops, and its hold fell to +5.8 ps. We read the cause in the
base's top:

=====================================  ================  ================
``clk`` tree                           release 1.4       fixed base
=====================================  ================  ================
buffers                                228               208
above the top's clock gates            82                84
below the top's clock gates            146               124
top clock gates on the tree            108               116 (11 spare)
flops behind a gate                    1,197 of 1,253    1,205 of 1,261
=====================================  ================  ================

Nearly every top flop sits behind one of the clock gates that release 1.3's
power recovery put on the idle counters and the snapshot words, 8 to 11
flops a gate. The tree builder puts a buffer, sometimes two, below each
gate, and those buffers are most of the tree. Their number is not set by
the flop count but by how the builder splits each gate's branch, which
moves with placement: the base's top layouts of this release, with the same
settings, had 186 to 264 buffers on ``clk`` (the builder's own count).
Release 1.4's 228 lies in that spread, and release 1.3's 171 a little below
it.
The top's hold on its input ports moves with the same tree, since it sets
the top's flops' mean arrival against the tiles' clock pins.

The fix at the cause would drive each gate's flops from the gate and
balance the gated branches again against the tiles' 250 ps insertion. We
did not take it in this release: it moves every gated branch's latency,
the top's hold margin at its ports is a few picoseconds, and the power
goal is met by 2.4 mW. The base's tree stays the builder's.
