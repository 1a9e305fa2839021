Timing constraints
==================

The block has two clocks. ``clk`` runs the datapath, the tiles and the top's
control logic, and ``fab_clk`` runs the AHB-Lite slave. They are asynchronous,
and only the synchronizers and the held snapshot cross between them. Each
level has one SDC file for each mode, in ``constraints/``, in ps and fF.

Modes
-----

=========  ===========  ===========  =========  ====================================
mode       ``clk``      ``fab_clk``  scan_en    purpose
=========  ===========  ===========  =========  ====================================
``func``   1176 ps      2500 ps      held at 0  functional timing at 850 MHz
``shift``  10000 ps     10000 ps     held at 1  scan shift at 100 MHz on both clocks
=========  ===========  ===========  =========  ====================================

Both modes use 35 ps of setup and 8 ps of hold uncertainty, and 5% early and
late derates on cells and nets. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output carries 4 fF. Port delays count from
the mean clock arrival at the registers, so the files take their reference
from the sign-off helper's ``at_mean_arrival``. Before the clock tree this
gives the bare clock, and once ``::clock_tree_built`` is set it adds the
register nearest the mean as the reference pin.

In ``shift`` every port has 40% of the 10 ns period (4000 ps) each way, on the
clock of the flops behind it. Chains 36 and 37 and the AHB ports belong to
``fab_clk``, and everything else to ``clk``.

Top ports in func
-----------------

===================================  ===========  =========  ==========
ports                                clock        input max  output max
===================================  ===========  =========  ==========
``iss_*``, ``rst_n``                 ``clk``      590 ps
``res_*``                            ``clk``      420 ps
``opd_*``                            ``clk``                 530 ps
``scan_in``, ``scan_out`` 0 to 35    ``clk``      470 ps     470 ps
``scan_in``, ``scan_out`` 36 and 37  ``fab_clk``  1000 ps    1000 ps
``ahb_*``, ``fab_rst_n``             ``fab_clk``  1250 ps    1250 ps
===================================  ===========  =========  ==========

Every minimum delay is 0, as the specification's limits allow. ``scan_en``
also has a delay on both clocks (40% of each period) for the flow, where it
is left free.

Tile budgets
------------

The tile is timed alone against budgets that leave the top its share of each
path. The top's own registers are clocked as late as the tiles' flops, so a
tile budget is the top's figure plus the time that the top spends between its
port or flop and the tile pin. Tile 0 is the farthest, about 400 um from the
control region, and sets every north share.

=====================  =================================  ================================================  ==============
tile port group        top budget                         top-level share                                   tile budget
=====================  =================================  ================================================  ==============
``res_data``           input 420 ps (``res_data``)        60 ps for the west port buffer and wire           input 480 ps
``opd_data``           output 530 ps (``opd_data``)       60 ps for the wire and the east port buffer       output 590 ps
north controls         none, launched by top flops        450 ps for clock to output and the column trunk   input 450 ps
``wr_valid``           input 420 ps (``res_valid``)       360 ps for the port buffer, reset gate and trunk  input 780 ps
``scan_*`` in func     40% of 1176 ps                     none                                              40% of 1176 ps
every port in shift    40% of 10 ns                       none                                              40% of 10 ns
=====================  =================================  ================================================  ==============

The north controls are ``tile_en``, ``meta``, ``rd_en``, ``rd_preg``,
``byp_sel``, ``opd_en``, ``res_int``, ``wr_en`` and ``wr_preg``. Their share
is the first estimate of 350 ps for the select trunk to tile 0 with 100 ps of
margin.

The tile keeps the rest of the cycle:

- ``res_data`` to an operand flop: 1176 - 480 - 35 = 661 ps for the bypass.
- operand flop to ``opd_data``: 1176 - 590 - 35 = 551 ps.
- a north control to its flop: 1176 - 450 - 35 = 691 ps. For ``tile_en`` the
  tile gate's clock leads the flops by about 200 ps, which leaves about 490 ps
  less the gate's setup.
- ``wr_valid`` to a row-gate enable: 1176 - 780 - 35 = 361 ps, of which the
  gate's setup (about 70 ps) and its early clock (about 66 ps) take 136 ps.
  About 225 ps then remain for the predecode merge, against an estimate of
  135 ps in LVT.

We keep the tile's minimum delays at 0, so tile hold is closed against any
top. In shift the scan paths run from flop to flop on a 10 ns clock, and the
wire between levels is negligible, so the tile takes the top's 40% unchanged.

Exceptions
----------

Every exception carries its reason in the file. There is no false path
between whole clocks.

- ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. Each mode then
  times only its own paths, and neither value is left untimed.
- Each crossing gets ``set_max_delay -ignore_clock_latency`` of 1176 ps with
  ``set_false_path -hold``. The bound keeps the arrival at the first
  synchronizer stage within one core cycle, which keeps the override latency
  to the second or third ``clk`` edge. Hold is cut because the synchronizer
  resolves the arrival, not the timer.

====================================================  ===============  =====================================
crossing                                              direction        ends on
====================================================  ===============  =====================================
``CONTROL.GATE_FORCE``                                fabric to core   ``u_gate_control.u_force_sync``
snapshot request toggle                               fabric to core   ``u_snapshot_core.u_request_sync``
registered fabric reset                               fabric to core   ``u_snapshot_core.u_reset_sync``
snapshot acknowledge toggle                           core to fabric   ``u_ahb_slave.u_ack_sync``
registered core reset (``STATUS.CORE_RESET``)         core to fabric   ``u_ahb_slave.u_status_sync``
counter copy and its core-in-reset bit                core to fabric   the count registers and the snapshot
                                                                       state, enabled by the synchronized
                                                                       acknowledge
====================================================  ===============  =====================================

The counter copy is loaded before the acknowledge toggles and is taken by the
fabric side two fabric edges later at the earliest, so a bound of one core
period leaves it settled. The shift files keep the same bounds, because the
two shift clocks are still asynchronous.

Use in the flow
---------------

The flow reads the ``func`` file of its level as its only SDC. With
``SCAN_EN_FREE`` set in the environment the file leaves ``scan_en`` free, so
that repair after the clock tree also fixes hold on the shift paths. At the
top this branch adds three exceptions, and sign-off never reads them:

- ``scan_en`` has a delay on both clocks, so a ``fab_clk`` launch through it
  into a ``clk`` flop, and the reverse, would be timed at an edge pair far
  into the common period. Both pairings are cut, because neither exists in
  any mode.
- Setup from ``scan_en`` is cut, because both modes hold the port constant
  by case analysis (0 in ``func``, 1 in ``shift``), so no mode times its
  setup, and repair would otherwise build its tree to the ``clk`` period.
  Its hold stays timed.

The flow reads the file again after the clock tree with
``::clock_tree_built`` set to 1, which propagates the clocks and moves the
port delays onto the mean arrival. Synthesis needs ``/opt/signoff`` among its SDC folders to find the
helper.

Status
------

The early sign-off run passed lock, sdc, constrained and exceptions in both
modes on the tile's first synthesized netlist, and on a netlist of the top
synthesized with the tile as a black box. The tile had no Liberty view yet, so
paths into and out of the tiles at the top were not judged. Slack, the
reference pins and the crossings' structure are judged only on a routed
layout, and none exists yet.
