Power
=====

Power ratios
------------

The specification limits idle standard-cell power to 15% of full load, and
power with two of four issue slots busy to 60%. Sign-off measures full-load
power by itself, so the two ratios are ours. We take all three figures from
the testbench runs that the specification names:

==========================  =====  ==============================================================
run                         load   traffic in the window
==========================  =====  ==============================================================
``+test=workload +seed=1``  full   8 operands and 4 writes a cycle, half the reads bypassed
``+test=half +seed=1``      half   4 operands a cycle, 2 execute buses and their 2 write-backs
``+test=idle +seed=1``      idle   no core traffic, with AHB reads before and after the window
==========================  =====  ==============================================================

``make power-ratio`` runs the measurement and ``scripts/power.mk`` holds its
steps:

- The three runs are simulated on the final netlists of both levels, the
  top's ``prf_top.v`` with the tile's ``prf_tile.v`` under each of the eight
  tile instances. Cells are zero-delay models written from their Liberty
  functions. A run that does not end in ``BENCH PASS`` stops the
  measurement.
- Each run dumps every pin of ``prf_tb.dut`` over one window, which is the
  steady window that the workload run prints (``FIGURE window_start_ns`` and
  ``window_end_ns``, cycles 100 to 1100). The window is the same in all three
  runs, and a run that prints another window fails. The dump is cut at the
  window end, so its span is exactly the window.
- ``scripts/power_report.tcl`` reads the netlists, the typical-corner Liberty
  (TT, 0.7 V, 25 C, RVT and LVT), the routed SPEF of each tile instance and of
  the top, and ``constraints/prf_top_func.sdc`` with propagated clocks. It
  then reads the dump and reports power. The script also runs in the timer
  alone, without LEF, but it had not finished after eight minutes there,
  against half a minute in the router.
- ``scripts/power_ratio.py report`` prints the three totals and both ratios
  with a verdict each. It fails when fewer than 90% of the pins carry
  activity from the dump, or when a report can't be read.

Results
~~~~~~~

These figures come from ``make power-ratio THREADS=6`` on the final netlists
and SPEF of both levels built at commit 9a5fdab (the routed tile, and the top
routed on the tile's final views with its final grid). The window is 115.836
to 1293.012 ns (1,001 clock periods). All three runs ended in
``BENCH PASS``, and every pin was annotated from its dump.

==========  ========  ========  =========  =======  ========  ========  =====  ======
run         total mW  internal  switching  leakage  clock mW  ratio     limit  result
==========  ========  ========  =========  =======  ========  ========  =====  ======
workload    38.594    14.129    24.416     0.049    4.923     100%      --     --
half        22.177    8.688     13.437     0.051    4.408     57.5%     60%    PASS
idle        1.456     0.965     0.438      0.053    0.783     3.8%      15%    PASS
==========  ========  ========  =========  =======  ========  ========  =====  ======

Half load keeps 90% of the full-load clock power, because a tile gate opens
in every cycle that has any read or write, and only the row, address and
operand gates below it follow the traffic. The half-load margin is therefore
set by the clock tree as much as by the datapath. In the idle dump no tile
gate output toggles, and what remains is the clock up to the tile gates, the
top's own flops and clock tree, the fabric clock and leakage.

We checked that the verdict fails on bad inputs:

- With the idle and full-load reports swapped
  (``POWER_REPORT_ORDER="idle half workload"``) the script printed
  ``FAIL idle / workload = 2948.2% (limit 15%)`` and exited 1.
- With the dump read under the wrong scope (``prf_tb/dut/u_tile_0``) only
  1,278 pins were annotated, and the script printed ``FAIL workload: 0.1% of
  859039 pins annotated, below 90%`` and exited 1.

Left out
~~~~~~~~

- Glitch power, because the cells have no delay in simulation.
- Power at the slow and fast corners. The ratios are taken at TT only.

IR drop maps
------------

Sign-off's ``ir`` check writes the voltage of every supply node to
``ir/NET.voltage.csv``. ``make ir-maps IR_RUN=FOLDER IR_LEVEL=LEVEL`` draws one
map per supply net from such a folder with ``scripts/ir_map.py``, into
``doc/images/ir_LEVEL_NET.png``. Each square of 1 um shows the worst node in
it, as a drop in percent of the typical supply (0.7 V). For VSS the drop is
the rise above 0 V. The title of each map names the run folder.

The tile maps below come from ``signoff run --only power,ir -j 4`` with the
tile's configuration and its workload run ``test=workload,seed=1``,
into ``build/power/signoff-tile-ir``. Both checks passed, with 3.598 mW of tile
power and the supplies fed over the tile's 11 M5 pin shapes per net. The run
took 12 minutes 43 seconds.

====  ===========  =======  ==================  ==========
net   worst drop   in mV    at (um)             tile limit
====  ===========  =======  ==================  ==========
VDD   0.331%       2.32     (52.0, 42.4)        0.5%
VSS   0.339%       2.37     (52.8, 42.1)        0.5%
====  ===========  =======  ==================  ==========

.. image:: images/ir_prf_tile_VDD.png

.. image:: images/ir_prf_tile_VSS.png

The worst drop on both nets is in the north strip near the middle of the
tile, where the tile gate and the first clock buffers sit. The top's maps come from its whole sign-off run on the layouts built at
commit 9a5fdab (``build/signoff/prf_top``, 33.434 mW with every tile counted
at its own run's power):

====  ===========  =======  ==================  ==========
net   worst drop   mV       at (um)             limit
====  ===========  =======  ==================  ==========
VDD   0.787%       5.51     tile 0, centre      1.9%
VSS   0.846%       5.92     tile 0, centre      1.9%
====  ===========  =======  ==================  ==========

.. image:: images/ir_prf_top_VDD.png

.. image:: images/ir_prf_top_VSS.png

Sign-off puts each tile's whole current on the tile's M5 pin nearest its
centre, so the worst node sits there. The grid's own drop from the bumps to
the control region is about 0.6% on VDD (runs/prf_top_grid.rst). The drops
of the two levels add to 1.12% on VDD and 1.19% on VSS at full load,
against 2.4% (3% at 1.25 times full load).
