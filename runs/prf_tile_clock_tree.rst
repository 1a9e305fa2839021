Tile clock tree
===============

The tree is built from the tile's own gates: the tile gate at the clock pin,
then 112 row gates and 8 + 8 port gates, each with its flops. Gates are never
cloned (``-no_gate_clones``), so every flop stays behind exactly two gates.
Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), and the
builder aims at 60 ps of slew at the slow corner and 20 ps of skew. After
the tree the SDC is read again with ``::clock_tree_built`` set, so the port
delays count from the propagated mean arrival, and only then is timing
repaired (``SKIP_CTS_REPAIR_TIMING = 1``, ``POST_CTS_TCL``). Hold is repaired
with a margin of 10 ps at the fast corner.

The tree step of the final run created 166 clock buffers, with a latency
of 277.1 to 286.2 ps, 9.1 ps of skew, at most 57.6 ps of slew at a register
and 4,239 um of clock wire (the log lines are in tools/log-excerpts.rst).

Barring the clock inverters (``CKINVDC``) from repair, which the final run
does to keep them out of the ``scan_en`` tree, bars them from the tree too,
and the latency at the slow corner rose by about 27 ps from the run before.

The tightest path after the tree runs from ``wr_valid`` to a row-gate enable.
The row gates sit one level above the flops, so their clock is early, and
``wr_valid`` has the tile's latest input budget (780 ps). Repair brought it
from -141.7 ps to -1.6 ps in the first run, and to +4.7 ps in the final
run.

Sign-off on the routed tile (``--only slack,electrical,clocks,parasitics,corners,placement,routing,grid``),
on the first routed database and on the final one. All eight groups passed
both times (the final run)::

   PASS  clocks       10 of 10 items passed, 343 s
   figures: die_area_um2=5101 core_area_um2=4763.9 cell_area_um2=2705.7 wire_length_um=1.8574e+05 period_ns=1.176 setup_slack_ns=0.022286 hold_slack_ns=0.010342

=========================  ============  ============
figure                     first route   final route
=========================  ============  ============
setup slack, func SS       +15.0 ps      +22.3 ps
hold slack, func FF        +11.6 ps      +10.3 ps
hold slack, func SS        +26.8 ps      +30.6 ps
clock latency, SS          238.8 ps      264.1 ps
clock skew                 13.0 ps       11.2 ps
port skew                  6.6 ps        6.4 ps
clock slew, typical        41.9 ps       37.7 ps
placed cells               18,254        18,337
=========================  ============  ============

The lead of the row-gate clock over the flops was not measured here. The
plan's budget for ``res_valid`` assumes 66 ps, and it belongs to the top's
flat timing, which this record does not cover.
