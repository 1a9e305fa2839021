Engineering change 1
====================

Engineering change 1 makes the AHB-Lite slave answer ERROR to every transfer
to an offset that holds no register, and raises the version field of ``ID``
from 1 to 2. A mistyped address is then reported to the master instead of
reading as zero. The change is made as an ECO on the signed-off top of
release 1.0.1, and its result is release 1.1. The tiles, the core domain,
the ports, the budgets and the snapshot handshake do not change. The rule
is given in the interface (doc/interface.rst, section "AHB-Lite slave"),
and the review of the change is rows E1 to E4 of doc/design_review.rst.

The frozen design keeps its RTL and scripts, so ``make`` still rebuilds
release 1.0.1 to the MD5s of its manifest. Everything that the change adds
lives beside it:

==============================  =============================================
file                            contents
==============================  =============================================
``eco/rtl.patch``               the slave's RTL change
``eco/bench.patch``             the testbench of release 1.1
``eco/model.patch``             the reference model of release 1.1
``eco/checks/*.patch``          deliberate bugs, one for each new bench check
``scripts/eco.mk``              ``make eco``: the copy, synthesis, the ECO
                                and the views
``flow/eco/``                   the ECO script, in stages
``designs/prf_top_eco.json``    the patched design, as sign-off reads it
``signoff/prf_top_eco.toml``    the ECO's sign-off, with ``[frozen]`` and
                                its goals
==============================  =============================================

The RTL change
--------------

The decode of an unmapped offset uses the address-phase accept of the
``SNAPSHOT`` read (``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``), so
an address that is held while another slave inserts wait states is taken
once, when ``ahb_hready`` is high. It enters the first of the two ERROR
states that the snapshot already has, so no register is added and the clock
tree and scan chains stay those of release 1.0.1. The unmapped index stays
in the data-phase address register through both ERROR cycles, so the read
data is zero without further logic. ``ID_VALUE`` ends in 2.

The ECO
-------

``make eco`` applies the patches to a copy of ``rtl/``, ``tb/`` and
``model/`` under ``build/eco/src`` and synthesizes the copy with the frozen
top's synthesis settings (its constraints, libraries, dont-use list and the
tile as a black box). That netlist is the ECO's ``files.synth``. The ECO then
runs on the frozen top's final database in these stages, each of which
writes a database or DEF under ``build/eco``:

1. **Logic change** (``flow/eco/logic_change.py``). Both netlists are
   simulated from the same register, port and tile-output values, and every
   register input, clock-gate enable, tile input and output port is
   compared. For each endpoint that differs, the cheaper of two plans is
   taken: rebuild its cone from the new netlist, reusing every routed net
   that carries the same function, or correct its old value with one gate
   and one signal. A net counts as the same function only once the truth
   tables over the joint support agree (up to 22 inputs), or, for a wider
   support, on three further random sets; the equivalence checks of the
   sign-off decide in every case. A net that is wired on M6 or above is
   never reused, and a dead gate with such an input is kept, so that no
   wire on those layers moves. Gates left without a load are swept.
2. **Edit** (``flow/eco/edit.tcl``). New cells are created and connected,
   endpoints reconnected and dead cells removed. Every start cell is locked,
   fillers give way within 2 um of each new cell, the new cells join the
   control region and the detailed placer puts them on free sites. Touched
   nets lose their wiring.
3. **Routing** (``flow/eco/route.tcl``). A session of its own reads the
   edited DEF and makes every other signal net special, with its wiring as
   special boxes, so the router can neither use nor move it. The new and
   touched nets are routed on M2 to M5 only.
4. **Splice** (``flow/eco/splice_def.py``). The routed nets' wiring replaces
   their unrouted entries in the edited DEF.
5. **Fill and final layout** (``flow/eco/finish.tcl``). Fillers fill the
   gaps again, and the result is the ``6_1_fill`` database of a flow variant
   of its own, from which the flow's final stage writes the DEF, netlist,
   SPEF and GDS, with the frozen top's final settings.
6. **Views.** The top's Liberty at SS, TT and FF is written flat from the
   ECO's and the tiles' netlists and parasitics, one corner a session, and
   the abstract from the ECO's database, as for the frozen top.

Targets
-------

The ECO's own targets are ``[[goal]]`` entries of
``signoff/prf_top_eco.toml``, set from the synthesized netlist before the
layout was edited. The logic-change stage reports the fan-in of the four
changed endpoints (``ahb_hrdata[0]``, ``ahb_hrdata[1]`` and the next state
of ``snap_state_q[0]`` and ``snap_state_q[1]``) up to registers and ports:

===========================================  =======  =====
cone of the changed endpoints                cells    nets
===========================================  =======  =====
in the patch's synthesized netlist           97       158
in the frozen top's routed netlist           155      216
===========================================  =======  =====

- ``cells_added`` is at most 97, the whole synthesized cone, which is what
  a rebuild without any reuse would add.
- ``cells_removed`` is at most 155, the whole old cone, which is the most
  that the change can leave dead.
- ``nets_rerouted`` is at most 374, every net of both cones.
- ``cells_moved`` is 0.

The ``[frozen]`` table holds ports, pins, pin order, outline, clock tree and
placement, and layers M6 to M9 with the vias V5 to V8. Each removed cell is
listed by name under ``except``.

Results
-------

=====================================  ============  ==========================
figure                                 bound         ECO
=====================================  ============  ==========================
``cells_moved``                        at most 0     0
``cells_added``                        at most 97    33
``cells_removed``                      at most 155   6
``nets_rerouted``                      at most 374   103
``frozen`` items                       no change     15 of 15 pass, 6 removals
                                                     listed
top setup at SS (sign-off)             at least 0    +71.3 ps (+72.7 before)
top hold (sign-off)                    at least 0    +10.8 ps (+10.6 before)
flat setup at SS, flat hold at FF      at least 0    +61.9 ps, +11.1 ps
worst AHB output setup at SS           at least 0    +444.4 ps (+506.8 before)
=====================================  ============  ==========================

Four endpoints changed: ``ahb_hrdata[0]`` was corrected by one gate,
``ahb_hrdata[1]`` and the next state of ``snap_state_q[1:0]`` were rebuilt
from their cones. One dead gate stays, because removing it would take a pin
from a net wired on M6, and its output is left unconnected. The 17 DRC
windows that hold a changed cell or wire were drawn on the ECO's layout,
each four times, and every draw was clean. The run is recorded in
runs/eco_1.rst and its DRC in runs/eco_1_drc.rst, and the clean-checkout
release run in runs/release_1_1.rst.

The testbench and model of release 1.1, their new checks and the bug that
each check was seen to catch are in doc/eco-1-testbench.rst.
