Integration notes
=================

``prf_top`` is placed once in each core, between issue on its north side
and the execution cluster on its west and east sides. Results from execute
and writeback enter on the west edge, operands leave on the east edge, and
issue, the AHB-Lite slave, the clocks, the resets and scan sit on the north
edge. The die is 127.386 x 424.71 um, with the eight tiles in one column
(tile 0 at the south) and the control region north of tile 7. The behaviour
at the ports is specified in the Interface of the capability register file.
These notes give what the core and the chip must provide to connect the
block.

The measured figures below come from the final layouts of ``prf_tile``
(commit ffd787a, DEF MD5 413b73c4..., signed off at commit 8e0b1ee) and
``prf_top`` (commit 29494db, DEF MD5 6bd83265...), the layouts that the
hand-off views were gathered from, unless a figure names another.

Pins
----

Every signal pin sits on the die edge, on the routing track grid of its
layer (pitch 0.048 um, offset 0.012 um on both M4 and M5). The pins on the
west and east edges are on M4 and measure 0.192 um into the die by 0.024 um.
The pins on the north edge are on M5 and measure 0.024 um by 0.192 um into
the die. The positions below are pin centres read from the top's LEF in the
hand-off views.

============================================  =====  =====  =====  =================================================
ports                                         bits   edge   layer  position along the edge (um)
============================================  =====  =====  =====  =================================================
``res_data``                                  1,024  west   M4     level with its tile, y = 2.316 to 390.876
``res_valid``, ``res_tag``                    16     west   M4     beside the control region, y = 402.684 to 422.940
``opd_data``                                  1,024  east   M4     level with its tile, y = 2.316 to 390.876
``opd_valid``, ``opd_tag``                    16     east   M4     beside the control region, y = 402.684 to 422.940
``fab_clk``, ``fab_rst_n``, ``ahb_*``         88     north  M5     x = 3.996 to 35.484
``iss_dst_int``, ``_preg``, ``_valid``        72     north  M5     x = 38.412 to 63.036
``clk``                                       1      north  M5     x = 63.708, the middle of the edge
``iss_rd_preg``, ``iss_rd_valid``, ``rst_n``  65     north  M5     x = 64.380 to 88.956
``scan_en``, ``scan_in``, ``scan_out``        77     north  M5     x = 91.932 to 123.372
============================================  =====  =====  =====  =================================================

The data pins follow the tiles. Tile ``t`` holds bits ``16t+15:16t`` of
every bus and port, and its south edge lies at y = 1.104 + 50.112t um. Its
128 result pins lie from 1.212 to 38.988 um above that edge (tile 0 from
2.316 to 40.092 um, tile 7 from 353.100 to 390.876 um), and its operand pins
at the same heights on the east edge. Within a tile the pins run from south
to north by bit, and within a bit by bus: bit ``16t`` of buses 0 to 7, then
bit ``16t+1`` of buses 0 to 7, and so on. Adjacent data pins are 0.288 or
0.336 um apart (six or seven tracks). Routing the execution cluster's buses
in this order keeps the wires across the edges straight.

``res_valid[b]`` and ``res_tag[b]`` alternate, bus 0 at the south, spread
evenly over the 21.63 um of the control region (about 1.35 um apart),
and ``opd_valid`` and ``opd_tag`` mirror them on the east edge. On the north
edge each group is spread evenly over its span, in the order of the table
and by bit within a port. The ports reach the block's own buffers first:
every data bit has one in the strip beside the column, level with its pin,
and every other port has one placed near its pin. The two clocks drive the
roots of the block's trees, and the 37 AHB input bits that no cell reads
(listed under `AHB-Lite registers`_) have no buffer.

Port budgets
------------

The budgets hold at SS (0.63 V, 100 C) and count from the block's mean clock
arrival, which is the mean arrival of the port's clock at the block's
registers. They are the specification's port budgets, set in the functional
constraints of the top and held by sign-off. The block is timed with 35 ps
of setup uncertainty, a ``BUFx4_ASAP7_75t_R`` driving every input and 4 fF
on every output. The core's drivers must be at least that strong, and its
loads no heavier.

.. list-table::
   :header-rows: 1

   * - ports
     - from or to
     - clock
     - the core must
     - the block keeps
   * - ``res_valid``, ``res_tag``, ``res_data``
     - execute
     - ``clk``
     - deliver by 420 ps
     - 1176 - 420 - 35 = 721 ps
   * - ``iss_*``, ``rst_n``
     - issue
     - ``clk``
     - deliver by 590 ps
     - 1176 - 590 - 35 = 551 ps
   * - ``opd_valid``, ``opd_tag``, ``opd_data``
     - execute
     - ``clk``
     - capture within 530 ps
     - delivers by 1176 - 530 - 35 = 611 ps
   * - ``ahb_*`` inputs, ``fab_rst_n``
     - fabric
     - ``fab_clk``
     - deliver by 1,250 ps
     - 2500 - 1250 - 35 = 1,215 ps
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - fabric
     - ``fab_clk``
     - capture within 1,250 ps
     - delivers by 2500 - 1250 - 35 = 1,215 ps

An input budget is the time from the mean clock arrival until the core's
value is stable at the pin, after the core's own clock-to-output and wire.
An output budget is what the core may spend from the pin to its capturing
register, setup included. The block presents every operand by 611 ps, so
the consumer has the rest of the 1,176 ps period less the 35 ps of
uncertainty, which is 530 ps. The AHB-Lite ports split the 2,500 ps
fabric period (400 MHz) the same way, 1,250 ps each way.

Every minimum delay is 0 ps, which sets two rules for the core:

- No input may change before the block's mean clock arrival of the edge
  that samples it. Hold inside the block is closed against a new value that
  arrives at that instant at the earliest.
- An output does not change until 8 ps (the hold uncertainty) after that
  arrival. A register that captures an output must be clocked early enough
  for its hold time to fit in that, or its wire must cover the rest.

The scan ports are timed at 40% of the period each way: 470.4 ps on ``clk``
and 1,000 ps on ``fab_clk`` in the functional mode, and 4,000 ps of the
10 ns shift clock in the shift mode.

The block's trees take each clock from its pin to the registers. In flat
timing of both layouts (``make flat-timing``), the 15,686 port registers on
``clk`` are clocked at a mean of 537.8 ps after the pin's edge at SS and
296.9 ps at FF, all within 9.9 ps of that mean. The 435 on ``fab_clk`` are
at 199.1 ps (SS) and 101.8 ps (FF), within 4.6 ps. The budgets assume that
the core's registers on these ports are clocked at the block's mean
arrival, so the chip's clock tree must balance them against these figures.
Chip timing should use the top's Liberty views, whose arcs count from the
clock pins and so include the insertion.

Results and operands
--------------------

A result is announced on ``iss_dst_*`` one cycle before its data, and an
operand leaves three cycles after its read is issued. The core must use
register numbers 0 to 111 (``NUM_PREGS`` is 112). A larger number names no
register.

Execute results must be written back in the next cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The file is written only from buses 4 to 7. A valid result on an execute bus
(0 to 3) in data cycle ``N`` must appear on a writeback bus in data cycle
``N+1``, valid, with the same register number, data, tag and integer flag.
A core that writes back later gets the old value of the register for a read
issued in cycle ``N-1`` or ``N``. The block does not check this rule. The
testbench asserts it on its own stimulus, and the core's pipeline must hold
to it (Interface of the capability register file, section "Execute and
writeback").

The core must also never announce one register on two buses for one cycle.
The block still gives a defined result (the lowest-numbered bus owns the
register), but the core then loses the other result.

``opd_valid``
~~~~~~~~~~~~~

``opd_valid[p]`` qualifies the operand on port ``p``. It is high three
cycles after an accepted read, and low in these cases:

- No read was issued on the port. ``opd_data`` and ``opd_tag`` hold their
  last values.
- The operand was selected from a cancelled result (its ``res_valid`` was
  low). ``opd_data`` carries the bus data and ``opd_tag`` is 0.
- The read fell into a core reset. A read issued in a reset cycle is
  ignored, and ``opd_data`` holds. A read issued in cycle ``A`` is
  delivered only when cycles ``A`` to ``A+2`` are all normal. ``opd_tag`` is
  0, and where an accepted read was not delivered, ``opd_data`` is undefined
  until the port's next delivered operand.

The consumer must treat a low ``opd_valid`` as "no operand", just as a
low ``res_valid`` means "no result".

Clocks and crossings
--------------------

``clk`` runs at 850 MHz (1,176 ps) and ``fab_clk`` at 400 MHz (2,500 ps).
The two are asynchronous, and every crossing between them lies inside the
block. Each port group belongs to one clock, so the chip must drive and
capture the core's ports from ``clk`` and the AHB-Lite ports and
``fab_rst_n`` from ``fab_clk``.

===================================  ===============  =============  ==========================================
crossing                             direction        scheme         receiving flops
===================================  ===============  =============  ==========================================
``CONTROL.GATE_FORCE``               fabric to core   two flops      ``u_gate_control.u_force_sync``
snapshot request toggle              fabric to core   two flops      ``u_snapshot_core.u_request_sync``
registered fabric reset              fabric to core   reset, two     ``u_snapshot_core.u_reset_sync``
                                                      flops
snapshot acknowledge toggle          core to fabric   two flops      ``u_ahb_slave.u_ack_sync``
registered core reset                core to fabric   reset, two     ``u_ahb_slave.u_status_sync``
                                                      flops
counter copy, core-in-reset bit      core to fabric   qualified      count registers, enabled once the
                                                                     synchronized acknowledge matches
===================================  ===============  =============  ==========================================

Each crossing is bounded to one ``clk`` period (``set_max_delay 1176
-ignore_clock_latency``) with its hold cut, which keeps the override within
its stated latency. The chip must keep these bounds. A flat chip timing run
should read the block's exceptions, not declare the two clocks as
asynchronous clock groups, which would drop the bounds.

Resets
------

Both resets must arrive synchronized to their own clock, active low, and
each clock must run while its reset is asserted. The block registers them on
entry and contains no reset synchronizer, so an asynchronous chip reset must
be synchronized before it reaches ``rst_n`` or ``fab_rst_n``.

=============  ===========  ============================================  ==============================================
reset          clock        minimum length                                resets
=============  ===========  ============================================  ==============================================
``rst_n``      ``clk``      1 ``clk`` cycle                               tags, operand valid and tag, reads in flight,
                                                                          idle counters
``fab_rst_n``  ``fab_clk``  2 ``fab_clk`` cycles and 4 ``clk`` cycles     ``CONTROL``, the AHB-Lite slave, the core side
                                                                          of the snapshot handshake
=============  ===========  ============================================  ==============================================

The fabric reset must also last four core cycles because the core side of
the snapshot handshake takes up to three ``clk`` edges to see it. Either
reset can come alone at any time, and the resets need no order between
them:

- At power-up both clocks are started and both resets asserted. Every tag
  reads 0 after the first core reset cycle, and a register's data is
  undefined until it is written.
- A core reset keeps register data but clears every tag. A read or an
  announcement is accepted from the first normal cycle on. The fabric side
  keeps running, and ``STATUS.CORE_RESET`` shows the core reset two or three
  fabric edges late. A core reset shorter than one fabric cycle (fewer than
  three core cycles at the rated clocks) may not show.
- A fabric reset alone leaves core traffic running and releases the
  override. ``fab_rst_n`` must be the reset of the AHB master too, which
  then drives IDLE from the first reset cycle. A transfer whose data phase
  falls in the reset is abandoned, an address phase in a reset cycle is
  ignored, and one in the first normal cycle is accepted.

A fabric whose master keeps running through the block's fabric reset gets
no defined answer (Interface of the capability register file, section
"Fabric reset").

Clock gating
------------

Each tile has a clock gate at its clock pin, with row, address and operand
gates below it. The gates open from the issue and announcement inputs
themselves, so the core needs no warm-up cycle after idle and gating never
changes an operand. An idle read port holds its address and operand
registers, and its outputs do not toggle.

``CONTROL.GATE_FORCE`` holds all tile gates open and changes no operand. The
core sees a write of it at the second or third ``clk`` edge after the
``fab_clk`` edge that wrote it, and the tile gates follow one edge later. A
fabric reset clears it. The latency is not visible at the ports. A bench of
its own checks it in zero-delay RTL simulation over 51 clock phases
(``make gate-force``).

AHB-Lite registers
------------------

The slave answers with zero wait states except on a read of ``SNAPSHOT``,
which waits for the core domain, with a data phase of at most 12 fabric
cycles. Every access is a word access, so ``ahb_haddr[1:0]`` and
``ahb_hsize`` are not decoded, ``ahb_htrans[0]`` is not read, and only
``ahb_hwdata[0]`` is written. From release 1.1, a transfer to an offset
that holds no register answers ERROR with the two-cycle response of
AHB-Lite, reads zero and changes nothing (release 1.0.1 answered it OKAY).

==========  ============  ======  ======  =========================================================
offset      name          access  reset   fields
==========  ============  ======  ======  =========================================================
``0x000``   ``ID``        RO      const   [31:16] ``0x5052``, [15:8] ``NUM_PREGS`` (112), [7:0] version 2 (1 before release 1.1)
``0x004``   ``CONTROL``   RW      0       [0] ``GATE_FORCE``, hold every tile clock gate open
``0x008``   ``STATUS``    RO      none    [0] ``CORE_RESET``, the core domain is in reset
``0x010``   ``SNAPSHOT``  RO      none    a read copies the thirteen idle counters, ERROR in reset
``0x100``   ``COUNT0``    RO      0       copy of the block idle counter
``0x104``   ``COUNT1``    RO      0       to ``0x120`` (``COUNT8``), copies of read ports 0 to 7
``0x124``   ``COUNT9``    RO      0       to ``0x130`` (``COUNT12``), copies of write ports 0 to 3
==========  ============  ======  ======  =========================================================

The reset column gives the value after a fabric reset. A core reset alone
changes no register of the slave. The counters, their snapshot and its
ERROR response are specified in the Interface of the capability register
file, section "AHB-Lite slave".

Scan
----

The block has full scan on 38 chains, each with one ``scan_in`` and one
``scan_out`` bit. ``scan_en`` high opens every clock gate and shifts each
chain by one flop a cycle from ``scan_in[c]`` to ``scan_out[c]``, at up to
100 MHz on both clocks. ``scan_en`` must be held low in functional
operation. After shift mode both resets are applied, each for at least its
minimum length, and the block then behaves as after power-up: register data
is undefined until written.

=========  =============  =========================================  ==================
chains     shift clock    flops                                      length
=========  =============  =========================================  ==================
0 to 31    ``clk``        tile ``t`` on chains ``4t`` to ``4t+3``    494 each
32 to 35   ``clk``        the top's core-clock flops                 317, 317, 317, 318
36, 37     ``fab_clk``    the top's fabric-clock flops               219, 219
=========  =============  =========================================  ==================

The lengths come from the chain reports of the placed layouts. The top's
placement is that of commit 9a5fdab, which the rebuild at commit 29494db
kept, and ``make scan-shift SCAN_LEVEL=prf_top`` shifted a pattern through
all 38 chains of those placed netlists (Measurements, section "Scan
shift"). Every flop shifts ``SI`` to
``QN``, so the data inverts at each flop, and a chain of odd length inverts
the pattern. The order of each chain, by chain and position from scan input
to scan output, is among the hand-off views
(``handoff/<level>_scan_chains.txt``). The top's chains 0 to 31 run through
the tiles, each in the order of the tile's own file.

Bumps and power grid
--------------------

The block's supplies are VDD and VSS on its own grid up to M9, and the chip
provides the bumps above it. M8 and M9 carry only the block's grid, so the
chip routes no signal over the block below its bumps.

=====  ============  ==================  ================================================
layer  width         pitch               use
=====  ============  ==================  ================================================
M9     2 um          a pair every 6.25   20 VDD and 20 VSS straps over the whole height,
                     um                  the block's supply pins
M8     2 um          a pair every 12.5   links M9 down to the M7 straps
                     um
=====  ============  ==================  ================================================

The M9 straps run over the whole height of the core (422.568 um, centred at
y = 212.355 um). VDD straps are centred at x = 2.755 + 6.25k um and VSS straps
at x = 5.880 + 6.25k um, for k = 0 to 19. They are the VDD and VSS pins of
the top's LEF.

The chip must place a bump array of 50 um pitch over the block, VDD and VSS
alternating, with a pad of 24 um on each bump. The array is two columns by
eight rows, centred on the die:

===========  ========================  ========================
y (um)       column at x = 38.693 um   column at x = 88.693 um
===========  ========================  ========================
37.355       VDD                       VSS
87.355       VSS                       VDD
137.355      VDD                       VSS
187.355      VSS                       VDD
237.355      VDD                       VSS
287.355      VSS                       VDD
337.355      VDD                       VSS
387.355      VSS                       VDD
===========  ========================  ========================

Each pad lies over eight M9 straps and must connect to the four of its own
net only. The same 16 bumps and the 40 straps are listed with their sizes in
``handoff/prf_top_bumps.txt``, which ``make handoff-views`` writes from the
final DEF and checks against the sign-off configuration. ``flow/bumps.py``
derives the sites, the pad coverage and the strap pitch from the die and the
bump pitch, and the top's grid script draws the straps from the same
numbers.

Sign-off judges the static drop with the supplies held ideal at seven points
along each covered strap under every pad, 224 points a net. The drop of the
package, the bumps and the chip's own grid is therefore outside the block's
figures, and the chip must hold the pads at the nominal supply. The drop
budget of 3% at 1.25 times full load is shared between the levels of the
block: 0.5% for each tile and 1.9% for the top, at full load. Why the pads
and the dense straps are needed is recorded in the run record "Top grid and
bump pads for static IR drop".

Power
-----

Power is the block's standard-cell power in the testbench's three runs
(``+test=workload``, ``half`` and ``idle``, each with ``+seed=1``), over the
same window of 1,001 clock periods, on the final netlists of both levels.
The activity comes from zero-delay simulation, and TT reads the router's
parasitics while SS and FF read sign-off's extraction of the same layouts
(Power, section "Power ratios"). The figures are from the tile's layout and
the top's layout of commit 29494db. Every run had ``THREADS=4``, and SS and
FF read the extraction of ``signoff run --only parasitics`` on each level
(``POWER_SIGNOFF_TILE`` and ``POWER_SIGNOFF_TOP``).

======  ================  ==============  ================  ================  ====================================
corner  supply            full load (mW)  half load (mW)    idle (mW)         run
======  ================  ==============  ================  ================  ====================================
SS      0.63 V, 100 C     30.348          17.711 (58.4%)    1.707 (5.6%)      ``make power-ratio POWER_CORNER=SS``
TT      0.70 V, 25 C      38.693          22.232 (57.5%)    1.456 (3.8%)      ``make power-ratio``
FF      0.77 V, 0 C       48.535          27.971 (57.6%)    1.828 (3.8%)      ``make power-ratio POWER_CORNER=FF``
======  ================  ==============  ================  ================  ====================================

The specification's limits are 60% of full load at half load and 15% when
idle, and every corner meets them. SS has the least margin at half load
(1.6 points), because leakage at 100 C (about 0.55 to 0.62 mW at every load)
does not fall with the traffic. Runs with the delays of cells and wires on
the data paths (``POWER_DELAYED=yes``), which count glitches, give about 3%
more at full load (31.236, 39.770 and 49.945 mW at SS, TT and FF) and
slightly lower ratios. At full load the block draws about 55 mA from each
rail at TT and 63 mA at FF.

IR drop
-------

The maps show the worst node in each 1 um square as a drop in percent of the
typical supply (0.7 V), at full load. For VSS the drop is the rise above
0 V. ``make ir-maps`` draws them from the node voltages of a sign-off ``ir``
run.

The tile maps come from ``signoff run signoff/prf_tile.toml --only power,ir
-j 4`` on the tile's layout, with 3.598 mW of tile power in its workload run:

====  ===========  =======  ==================  ==========
net   worst drop   mV       at (um)             tile limit
====  ===========  =======  ==================  ==========
VDD   0.331%       2.32     (52.0, 42.4)        0.5%
VSS   0.339%       2.37     (52.8, 42.1)        0.5%
====  ===========  =======  ==================  ==========

.. image:: images/ir_prf_tile_VDD.png
   :width: 45%

.. image:: images/ir_prf_tile_VSS.png
   :width: 45%

The top maps come from the whole sign-off of the top's layout built at
commit 9a5fdab, with 33.434 mW and every tile at its own run's power. The
rebuild at commit 29494db redid the top from its clock tree on, with the
same placement and grid, and its release run (``signoff run
signoff/prf_top.toml --release -j 8``, run record "prf_top with the release
bars") gave the same drops within 0.001 points, so the maps stand for it:

====  ===================  ======================  ==============  ==========
net   maps, 9a5fdab        release run, 29494db    at              top limit
====  ===================  ======================  ==============  ==========
VDD   0.787% (5.51 mV)     0.788%                  tile 0, centre  1.9%
VSS   0.846% (5.92 mV)     0.847%                  tile 0, centre  1.9%
====  ===================  ======================  ==============  ==========

.. image:: images/ir_prf_top_VDD.png
   :width: 45%

.. image:: images/ir_prf_top_VSS.png
   :width: 45%

Sign-off puts each tile's whole current on the tile's M5 pin nearest its
centre, so the worst node of the top sits there. The drops of the two
levels add to 1.12% on VDD and 1.19% on VSS at full load, against 2.4%.

Hand-off views
--------------

``make handoff`` builds the layouts of both levels where they are not
current and gathers all their views into ``build/handoff/`` with a
manifest. ``make handoff-copy`` copies the LEF, SDC, scan chain and bump
files and the manifest into ``handoff/``, where they are committed, and
sign-off holds the committed copies equal to the gathered ones. The
netlists, Liberty, GDS, DEF and SPEF files are not committed: ``make
handoff`` builds them, and the committed manifest gives the size, MD5,
layout commit and producing run of every file, so a rebuild can be held to
the released files. Chip integration takes the views of ``prf_top``, whose
GDS already contains the tiles' GDS.

The views of release 1.1 are gathered the same way by ``make handoff-eco``
into ``build/handoff_eco/``, with the changed top of engineering change 1
and the tile of release 1.0.1, and their text views and manifest are
committed in ``handoff/release-1.1/``. The top's pins, pin order and
outline are those of release 1.0.1. Its LEF holds the same lines as that of
release 1.0.1 in another order, because the ECO's database was read from a
DEF.

===========  ==========================================  ===================================================
view         file                                        contents
===========  ==========================================  ===================================================
LEF          ``handoff/<level>.lef``                     abstract with pins, blockages and the M9 (top) or
                                                         M5 (tile) supply pins
Liberty      ``build/handoff/<level>_slow.lib``          timing model at SS (0.63 V, 100 C)
Liberty      ``build/handoff/<level>_typical.lib``       timing model at TT (0.7 V, 25 C)
Liberty      ``build/handoff/<level>_fast.lib``          timing model at FF (0.77 V, 0 C)
netlist      ``build/handoff/<level>.v``                 routed gate-level netlist
SDC          ``handoff/<level>_func.sdc``                functional constraints as read on the final layout
SDC          ``handoff/<level>_shift.sdc``               scan shift constraints as read on the final layout
scan chains  ``handoff/<level>_scan_chains.txt``         flops of every chain by position
bumps        ``handoff/prf_top_bumps.txt``               bumps and M9 supply pins of the top
manifest     ``handoff/manifest.txt``                    every gathered file with size, MD5, commit and run
GDS          ``build/handoff/<level>.gds``               merged layout
DEF          ``build/handoff/<level>.def``               routed layout
SPEF         ``build/handoff/<level>_<corner>.spef``     parasitics for ``slow``, ``typical`` and ``fast``
===========  ==========================================  ===================================================

The SDC files write every port delay against the register clock pin that
stands for the mean clock arrival, so they need no helper, but they carry
no comments. The reasons for the exceptions are in ``constraints/`` and in
Timing constraints, section "Exceptions". The platform's extraction rules hold a single model, so
the three SPEF files of a level are equal, and the corners differ only by
their Liberty.

The top's timing model is written flat, from the routed netlists and
parasitics of the top and all eight tiles, one corner a session. Every
signal port of both levels' views was held against flat timing at SS and FF,
with the view instanced in a harness as a chip's timer reads it (``make
handoff-arcs``, run record "Hand-off views", section "Liberty views against
flat timing"). No arc is more than 0.79 ps optimistic at the top or 0.47 ps
at the tile. Release 1.1's views were also held at input slews of 5 to 65 ps
and output loads of 0.5 to 6 fF, in both modes, within 0.79 ps (``make
handoff-eco-arcs-span``). Neither view has an arc on ``scan_en``, because
both modes hold it constant, so a chip that times ``scan_en`` between shift
and capture must do so from the netlists and parasitics. The timer must add
an output pin's capacitance to the load at which it looks up the pin's arcs,
as OpenSTA does: each output pin of the views carries the block's own wire
to the pin as its capacitance, and the arcs' tables count that wire into
their load. Looked up at the external load alone, the arcs of the AHB
outputs read up to 8.5 ps early.

Derivative at 96 registers (release 1.4)
----------------------------------------

Release 1.4 holds 96 physical registers instead of 112, for a core that
needs no more. Its ports, their widths, pin sides, pin order, clocks, modes,
port budgets, latencies and registers are those above, with these
differences:

- Register numbers 96 to 127 name no register, and behave as the interface
  specifies for numbers of ``NUM_PREGS`` or more: a read gives data 0 and
  tag 0 unless a bus announced that number, and a write is dropped but
  still forwarded to reads of that number.
- The ``ID`` register reads 0x5052_6002.
- The top's die is 120.528 x 403.92 um and the tile's 106.272 x 42.39 um.
  Tile ``t`` has its south edge at y = 1.104 + 47.424t um, and its data pins
  keep their order by bit and bus. Adjacent data pins on the west and east
  edges are 0.240 um apart or more.
- The bump array is two columns, at x = 35.264 and 85.264 um, by eight
  rows, at y = 26.96 + 50k um for k = 0 to 7, with VDD at the south-west
  bump and the nets alternating as above. The M9 straps run over 401.778 um
  centred at y = 201.96 um: 19 VDD straps at x = 5.576 + 6.25k um and 18
  VSS straps at x = 8.701 + 6.25k um.
- The views are in ``handoff/release-1.4/`` (text views and manifest) and
  ``build/handoff_r96/`` (``make r96-handoff``).

The modules keep the names ``prf_tile`` and ``prf_top`` in both sizes, and
the views are told apart only by their folder and manifest. The two sizes
must therefore never be loaded into one library, netlist or timing session:
a chip that holds both must rename one of them first.

Spare cells and engineering change 2 (release 1.5)
--------------------------------------------------

Release 1.5 is release 1.4 with spare cells in both levels and one change
to the AHB-Lite slave made on metal alone. Its ports, pins, outlines,
clocks, budgets and bumps are release 1.4's, with these differences:

- ``STATUS[1]`` (``ERROR``) is set by every ERROR response of the slave and
  cleared by a write to ``STATUS`` with ``ahb_hwdata[1]`` high; a fabric
  reset clears it and a core reset keeps it. Reads have no side effect.
  Software must clear it with a word write of 0x0000_0002. The interface
  gives the cycle in which it is set and what a ``STATUS`` access in either
  ERROR cycle sees.
- ``ahb_hwdata[1]`` is read, so it is no longer among the unread AHB inputs,
  and it has a buffer at its pin like every other used port.
- The ``ID`` register reads 0x5052_6003.
- Each tile holds 16 spare groups and the top 11, each of two inverters, a
  buffer, two NAND2, two NOR2, an AO21, an OA211, an XOR2, a tie-low, a
  tie-high, a clock gate and a scan flop. The change uses 16 cells of four
  of the top's groups; the tiles' spares are all free. The spare-cell lists
  (instance, cell, place, clock domain, chain) of both levels are in the
  hand-off, and a later metal fix should start from them.
- Every spare flop is the last flop or among the last flops of its scan
  chain (its chain report gives its place), and takes a clock in shift mode
  only, since its gate's enable and test enable are both on ``scan_en``.
  The models of both levels are written with ``scan_en`` free, so they hold
  the arcs of both modes, the top's to the scan outputs of the chains that
  end in the tiles among them.
- The views are in ``handoff/release-1.5/`` (text views, spare lists and
  manifest) and ``build/handoff_r15/`` (``make r15-handoff``): the base's
  tile and the changed top.

Release 1.5 and release 1.4 keep the module names and sizes of each other,
so the rule above holds for them too: never load both into one library,
netlist or timing session.

Status
------

The sign-off state of both levels and the measured figures against every
target are kept in the status table of the README, with the run behind each
figure. They are not repeated here.
