Integration notes
=================

``prf_top`` is placed once in each core, between issue on its north side
and the execution cluster on its west and east sides. Results from execute
and writeback enter on the west edge, operands leave on the east edge, and
issue, the AHB-Lite slave, the clocks, the resets and scan sit on the north
edge. The behaviour at the ports is specified in doc/interface.rst. These
notes cover what the core and the chip need to know to connect it.

Ports by edge
-------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - bits
     - clock
     - budget
   * - west
     - ``res_data``
     - 1,024
     - ``clk``
     - input 420 ps
   * - west, north end
     - ``res_valid``, ``res_tag``
     - 16
     - ``clk``
     - input 420 ps
   * - east
     - ``opd_data``
     - 1,024
     - ``clk``
     - output 530 ps
   * - east, north end
     - ``opd_valid``, ``opd_tag``
     - 16
     - ``clk``
     - output 530 ps
   * - north
     - ``clk``, ``rst_n``, ``iss_rd_valid``, ``iss_rd_preg``,
       ``iss_dst_valid``, ``iss_dst_preg``, ``iss_dst_int``
     - 138
     - ``clk``
     - input 590 ps
   * - north
     - ``fab_clk``, ``fab_rst_n``, ``ahb_*``
     - 88
     - ``fab_clk``
     - 1,250 ps each way
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 77
     - both
     - 40% of the shift period

The budgets count from the mean clock arrival at the block's registers, with
0 ps minimum delay on all inputs and outputs. They assume a
``BUFx4_ASAP7_75t_R`` driver on each input and a 4 fF load on each output.
Every port except the two clocks has a buffer of its own inside the block,
next to its pin. The clocks drive the roots of the block's trees.

The data pins follow the tiles. Tile ``t`` holds bits ``16t+15:16t`` of every
bus and port, so bit ``i`` of any result bus enters level with tile ``i/16``
(rounded down), and bit ``i`` of any operand leaves level with the same
tile. Tile 0 is at the south. Routing the execution cluster's buses in this
bit order keeps the wires across the edges straight.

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
A core that writes back later leaves a window in which reads get the old
value of the register. The block does not check this rule. The testbench
asserts it on its stimulus, and the core team must hold to it in the
core's pipeline (interface, section "Execute and writeback").

The core must also never announce one register on two buses for one cycle.
The block still gives a defined result (the lowest-numbered bus owns the
register), but the core then loses the other result.

``opd_valid``
~~~~~~~~~~~~~

``opd_valid[p]`` qualifies the operand on port ``p``. It is high three
cycles after an accepted read, and it is low in these cases:

- No read was issued on the port. The outputs hold their last values.
- The operand was selected from a cancelled result (its ``res_valid`` was
  low). ``opd_data`` carries the bus data and ``opd_tag`` is 0.
- The read, or a cycle of its pipeline, fell into a core reset.

The consumer must treat a low ``opd_valid`` as "no operand", just as a
low ``res_valid`` means "no result".

Clocks and resets
-----------------

``clk`` runs at 850 MHz and ``fab_clk`` at 400 MHz. The two are asynchronous,
and the block contains the synchronizers between them. The chip's
constraints must keep them in asynchronous groups.

Both resets must arrive already synchronized to their clock. The block
registers them on entry and contains no reset synchronizer, so an
asynchronous reset must be synchronized at chip level before it reaches
``rst_n`` or ``fab_rst_n``.

=============  ===========  ================  =====================================
reset          clock        minimum length    clears
=============  ===========  ================  =====================================
``rst_n``      ``clk``      1 cycle           tags, valid bits, selects, counters
``fab_rst_n``  ``fab_clk``  2 cycles          ``CONTROL``, the AHB slave
=============  ===========  ================  =====================================

Either reset can come alone at any time. A core reset keeps register data
but clears all tags. A fabric reset alone leaves core traffic running.

``fab_rst_n`` must be the same reset that resets the AHB master on the
fabric. The master then drives IDLE from the first reset cycle. A transfer
whose data phase falls in the reset is abandoned, an address phase in a
reset cycle is ignored, and an address phase in the first normal cycle is
accepted (interface, section "Fabric reset"). A fabric whose master keeps
running through the block's fabric reset gets no defined answer.

Clock gating
------------

Each tile has a clock gate at its clock pin, with row, address and operand
gates below it. The gates open from the issue and announcement inputs
themselves, so the core needs no warm-up cycle after idle and gating never
changes an operand. An idle read port holds its address and operand
registers, and its outputs do not toggle.

``CONTROL.GATE_FORCE`` (bit 0 at offset ``0x004``) holds all tile gates
open and changes no operand. The core sees a write of it at the second or
third ``clk`` edge after the ``fab_clk`` edge that wrote it, and the tile
gates follow one edge later. A fabric reset clears it. The latency is not
visible at the ports. A bench of its own checks it in RTL simulation over 51
clock phases (``make gate-force``).

Scan
----

The block has full scan on 38 chains, each with one ``scan_in`` and one
``scan_out`` bit. ``scan_en`` high opens all clock gates and shifts each
chain by one flop a cycle, at up to 100 MHz on both clocks.

=========  =============  =========================================  ==================
chains     clock          flops                                      length
=========  =============  =========================================  ==================
0 to 31    ``clk``        tile ``t`` on chains ``4t`` to ``4t+3``    494 each
32 to 35   ``clk``        the top's core-clock flops                 317, 317, 317, 318
36, 37     ``fab_clk``    the top's fabric-clock flops               219, 219
=========  =============  =========================================  ==================

The lengths come from the chain reports of the placed layouts, and
``make scan-shift`` shifts a pattern through all 38 chains
(doc/measurements.rst). Every flop shifts ``SI`` to ``QN``, so the data
inverts at each flop, and a chain of odd length inverts the pattern. The
order of each chain is given in ``scan_chains.txt`` in the reports folder of
each level. ``scan_en`` must be held low in functional operation.

Hand-off views
--------------

The Makefile builds the views of each level. ``make final`` writes the
routed results, and ``make views`` writes the abstract and the timing
models of a level from them. None of these files is kept in the repository.
Chip integration takes the results of ``prf_top``, whose GDS already
contains the tiles' GDS.

===========  ==============================================  ============================================
view         file                                            contents
===========  ==============================================  ============================================
layout       ``build/<level>/final/<level>.def``             routed DEF
GDS          ``build/<level>/final/<level>.gds``             merged layout
netlist      ``build/<level>/final/<level>.v``               routed Verilog netlist
SPEF         ``build/<level>/final/<level>.spef``            parasitics of the routed layout
SDC          ``build/<level>/final/<level>.sdc``             functional constraints as the flow read them
LEF          ``build/prf_tile/views/prf_tile.lef``           abstract with pins, blockages and supplies
Liberty      ``build/prf_tile/views/prf_tile_slow.lib``      timing model at SS (0.63 V, 100 C)
Liberty      ``build/prf_tile/views/prf_tile_typical.lib``   timing model at TT (0.7 V, 25 C)
Liberty      ``build/prf_tile/views/prf_tile_fast.lib``      timing model at FF (0.77 V, 0 C)
===========  ==============================================  ============================================

The constraints of the ``shift`` mode are ``constraints/<level>_shift.sdc``
in the repository. The tile's LEF has the M5 straps as its VDD and VSS pins.
Each Liberty model is written in a session of its own from the final SPEF
and the functional SDC without its driving cells. The same target with
``LEVEL=prf_top`` writes the top's abstract and models
(``build/prf_top/views/``), which take each tile's arcs from the tile's
model of the same corner. ``make handoff`` builds every view of both levels.

The block's die is 127.386 x 424.71 um. The supplies are VDD and VSS on the
M8 and M9 straps (2 um lines, VDD and VSS pairs every 12.5 um on M8 and
every 6.25 um on M9), which expect a bump array of 50 um pitch with VDD and
VSS alternating over the whole block, each bump a 24 um pad over four M9
straps of its net.

Status
------

Both levels are signed off: ``prf_tile`` at commit 8e0b1ee (SIGNOFF PASS,
26 checks passed, runs/prf_tile_signoff.rst) and ``prf_top`` on the layout
built at commit 9a5fdab (SIGNOFF PASS, 29 checks passed,
runs/prf_top_signoff.rst).

============================  ========================  ========================
figure                        ``prf_tile``              ``prf_top``
============================  ========================  ========================
setup slack, SS               +22.3 ps                  +78.2 ps
hold slack, FF                +10.3 ps                  +8.6 ps
clock latency                 264.1 ps                  500.9 ps
clock skew                    11.2 ps                   12.3 ps
port-register skew            6.4 ps                    6.9 ps
static IR drop                0.339%, limit 0.5%        0.846%, limit 1.9%
full-load power, TT           3.598 mW                  33.434 mW
============================  ========================  ========================

Flat timing of the top with every tile's routed netlist and parasitics
(``make flat-timing``, layouts of commit 9a5fdab) gives +68.9 ps of setup at
SS and +1.9 ps of hold at FF. The block's full-load standard-cell power at
TT is 38.594 mW in our own run, with 57.5% of it at half load and 3.8% when
idle (doc/power.rst).
