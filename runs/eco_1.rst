Engineering change 1 on the frozen top
======================================

We ran ``make eco LEVEL=prf_top THREADS=8`` on the final database of the
frozen top of release 1.0.1 (DEF MD5 6bd83265), with the patches of
``eco/`` and the scripts of ``flow/eco/``. The change is described in
doc/eco-1.rst. The first full run was followed by one fix, below, and the
figures here are those of the run after it.

Logic change
------------

Synthesis of the patched copy gave 7,993 cells against the frozen 7,969,
with 1,707 registers in both. Its gate names have nothing in common with
the frozen netlist's, so the change was found by function. Of 5,427
endpoints compared (register inputs, clock-gate enables, tile inputs and
output ports), four differ:

==================================  ======================  =====
endpoint                            plan                    cells
==================================  ======================  =====
``ahb_hrdata[0]``                   corrected by one AND2   1
``ahb_hrdata[1]``                   rebuilt from the cone   12
next state of ``snap_state_q[0]``   rebuilt from the cone   16
next state of ``snap_state_q[1]``   rebuilt from the cone   16
==================================  ======================  =====

The two state bits share four gates, so 33 cells were added. The cone of
``ahb_hrdata[0]`` reads count register bits whose nets run on M6, so it
could not be rebuilt without moving them. Its correction keeps the old
read multiplexer and clears the old ``ID`` bit with the decode of index 0.
That signal's support has 29 inputs, so it was matched on four random sets
only, and the sign-off's ``equiv`` and ``rtl`` proofs confirm it. Six gates
of the old next-state logic were left without a load and were removed. A
seventh dead gate (``remap8175``, AND5, which fed the removed driver of
``ahb_hrdata[1]``) stays, because one of its inputs (``_01865_``, with a hop
on M6) would otherwise lose a pin.

Layout
------

=========================================  ==============================
step                                       result
=========================================  ==============================
fillers and decaps removed near new cells  1,036, and 1,030 placed again
detailed placement of the new cells        max displacement 0.9 um
nets routed on M2 to M5                    96 (33 new, 63 touched)
markers of the routing session             2, both between held nets
                                           at the session's edge
markers on a routed net                    0
=========================================  ==============================

The routing session held 18,596 nets as special wiring, of which 115,089
boxes lay in its region (x from -9 to 80 um, y from 386 to 438 um). Wiring
outside the region was left out of that session only. The two markers that
the router reported are an end-of-line keep-out and a minimum area between
``_05744_`` and ``net3116``, neither of which was routed; they come from
boxes cut at the region's edge. The splice step fails on any marker that
touches a routed net.

The sign-off's ``frozen`` check reads:

.. code-block:: text

   pass ports, pins, pin_order, outline, clock_tree: 0 changes
   pass placement: frozen.except allows 6 changes
   pass layer/V5, layer/M6, layer/V6, layer/M7, layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
   figures: cells_added=33 cells_removed=6 cells_resized=0 cells_moved=0 nets_rerouted=103

The 103 nets are the 96 routed nets and the 7 nets that are gone: the
outputs of the six removed cells and that of the dead gate that stays. We
compared the NETS sections of both DEFs, and no other net's wiring differs.

Timing before and after
-----------------------

Flat timing (``make eco-flat-timing`` against ``make flat-timing``) and the
worst path from and to the AHB ports (``make eco-port-slack``), in ps:

==============================  =========  ========  =========  ========
figure                          SS before  SS after  FF before  FF after
==============================  =========  ========  =========  ========
flat setup                      +61.8      +61.9     +294.0     +294.0
flat hold                       +33.4      +33.5     +11.0      +11.1
AHB inputs, setup               +766.1     +753.8    +1011.4    +1000.0
AHB outputs, setup              +506.8     +444.4    +870.0     +841.9
AHB inputs, hold                +37.0      +39.7     +11.9      +12.9
AHB outputs, hold               +181.1     +179.0    +82.4      +82.1
==============================  =========  ========  =========  ========

The worst AHB output is now ``ahb_hrdata[1]``, through the rebuilt cone,
and the worst AHB input path ends at ``snap_state_q``. Every other path
keeps its slack within 3 ps.

Control region
--------------

.. image:: ../doc/images/eco_control_before.png
   :width: 45%

.. image:: ../doc/images/eco_control_after.png
   :width: 45%

The north of the control region before (removed cells highlighted) and
after the change (new cells highlighted), from ``make eco-pictures``.

Own checks on the changed top
-----------------------------

``make eco-checks`` ran the release's own checks on the ECO's final files,
with the tile of release 1.0.1:

.. code-block:: text

   chains {32: 317, 33: 317, 34: 317, 35: 318, 36: 219, 37: 219}: PASS
   SLVT 0.0% of 163,062 cells in prf_top with every instance of its levels, limit 28% at every level: PASS
   gated flops 99.6% (17,449 of 17,515: 8 x prf_tile and prf_top), limit 95%, prf_tile with 2 gate levels under one tile gate: PASS
   scan shift: 38 of 38 chains (219 to 494 flops) shift with the expected length and polarity: PASS
   reset RTL: 6 of 6 outputs known after reset, 128 register tags read: PASS
   reset final prf_top of the change: 6 of 6 outputs known after reset, 128 register tags read: PASS
   flat SS: setup +61.9 ps, hold +33.5 ps: PASS
   flat FF: setup +294.0 ps, hold +11.1 ps: PASS
   PASS SS idle / workload = 5.6% (limit 15%)
   PASS SS half / workload = 58.4% (limit 60%)

At SS, full load is 30.349 mW, half load 17.712 mW and idle 1.708 mW, with
the sign-off's extraction of the changed top. ``make handoff-eco-arcs``
found no arc of the views of release 1.1 more than 1 ps optimistic. The
worst is +0.79 ps at the top (``res_tag[7]``, FF) and +0.47 ps at the tile,
as in release 1.0.1.

Sign-off runs
-------------

Two whole runs of ``signoff/prf_top_eco.toml`` were made on the way.

- The first ended SIGNOFF FAIL on ``levels`` and ``record``, with 29 checks
  passed. ``levels`` read a run of the tile on an older GDS, and
  ``runs/signoff.csv`` had no row for the ECO yet.
- The second, with ``--record``, ended SIGNOFF FAIL on ``levels`` alone,
  with 31 checks passed, ``frozen``, ``equiv``, ``rtl``, ``drc``, ``goals``
  and the two faults that are planted outside a release among them. The
  tile's own run was under way when it started. ``--only levels`` passed
  once that run had ended (``build/signoff/prf_tile/report.json says
  PASS``). All four faults of the ECO, the two of the release
  included, were also planted from a scratch copy of the configuration
  without their release flags, and all four were caught.

The release run from a clean checkout is recorded in
``runs/release_1_1.rst``.

Fix after the first run
-----------------------

In the first run, the power ratio at SS failed on the new layout with
``FAIL workload: 1 drivers that a cell reads have no parasitics, such as
remap8175/Y``. The output net of the dead gate that stays had kept its
driver alone, and an unrouted net of one pin has no parasitics. The edit
stage now removes a touched net that is left with one pin, so that gate's
output is unconnected. The GDS did not change.

Not done
--------

- The kept dead gate and its fan-in remain in the netlist. They draw
  leakage only.
- No timing repair was run on the new cells. The slack above did not need
  it.
