Engineering change 2 on the spare-cell base
===========================================

The change was mapped by hand onto the base's spares (Engineering change 2
on spare cells, section Mapping) and applied by ``make eco2
LEVEL=prf_top_spare`` to the base's final top, fixed at DEF MD5
``ff5a5509`` (Spare-cell base of release 1.5, section Fixed layouts). The
layout script runs in four stages, each saved: the edit on the database
(``1_edit``), the routing of the touched nets in a session of their own
(``2_route``), the splice of their wiring into the edited layout
(``3_spliced``) and the flow's final report and GDS as a variant of the
base's top. A whole run takes about a minute and a half.

The change was first mapped and laid out on the first base (21 and 16
groups; groups 0, 1, 9 and 10), where it passed its sign-off, and then
mapped again, function for function, on the fixed base (groups 0, 1, 2 and
3), when the first base's power table had failed review row M3. The
record below is of both; the figures are the fixed base's.

First layout
------------

The first mapping ORed read data bit 0 in ahead of its port buffer. The
edit wired 16 spares and 33 nets as planned, and the change's sign-off
failed ``frozen`` on four layers:

.. code-block:: text

   FAIL  frozen       11 of 15 items passed, 50 s
           fail layer/V5: 1 changes: ahb_hrdata_0_port (VIA56 gone from 9.42 385.68)
           fail layer/M6: 1 changes: ahb_hrdata_0_port (VIA56 gone from 9.42 385.68)
           fail layer/V6: 1 changes: ahb_hrdata_0_port (VIA67 gone from 25.104 385.68)
           fail layer/M7: 1 changes: ahb_hrdata_0_port (VIA67 gone from 25.104 385.68)

The net from bit 0's repeater to its port buffer runs on M6 and M7 in the
base, and the change's routing, held to M2 to M5, routed it again below
them. The OR now goes in ahead of the repeater, on a net wired on M1 to M3,
and the edit stops on any touched net wired above M5. It was seen to stop
on the first mapping:

.. code-block:: text

   Error: edit.tcl, 109 net ahb_hrdata_0_port is wired on routing level 7, above M5

Final layout
------------

.. code-block:: text

   spares used: 16 (spare_g01_nand0, spare_g01_nand1, spare_g01_nor0, spare_g01_ao0,
     spare_g02_nand0, spare_g02_nor0, spare_g00_ao0, spare_g02_inv0, spare_g02_flop,
     spare_g03_buf0, spare_g03_nor0, spare_g02_nand1, spare_g02_nor1, spare_g02_xor0,
     spare_g03_ao0, spare_g02_icg)
   nets rerouted: 33

The routing session left no marker on a routed net. It reported five
markers on held nets at the edge of its region, where it cuts their wiring
(two of ``VDD`` against a signal, three minimum areas), and those wires are
not taken from it. The final DEF's MD5 is
``1770485c4683dcc3d9c26697d04e32c5``.

A first run of the change's sign-off on this layout failed LVS: its GDS had
been merged with the base tile's GDS before the tile's last build, because
the final step waited only for the edit's inputs. It now waits for the
tile's GDS too.

Masks
-----

``make eco2-masks`` compares the base's GDS with the change's, layer by
layer with an XOR, and cell by cell:

.. code-block:: text

   cells: 171 standard cells and blocks, 61305 placed in the top; 0 drawn differently, 0 placements only in the change, 0 only in the base
     mask   layer   before    after    xor  texts  result
       M1   19/0     99090    99110    170      0  differs
       M2   20/0    263440   263560    120      0  differs
       V1   21/0   1148962  1148982    170      0  differs
       V2   25/0    130136   130238    131      0  differs
       M3   30/0    210454   210797    105      0  differs
       V3   35/0     61554    61718     92      0  differs
       M4   40/0    105045   105610    103      0  differs
       V4   45/0     39164    39432    134      0  differs
       M5   50/0     56124    56464     64      0  differs
   masks that differ: M1 M2 M3 M4 M5 V1 V2 V3 V4
   PASS masks: no cell differs, and no frozen mask (M6 M7 M8 M9 V5 V6 V7 V8) differs; 9 masks differ

The change is made on nine masks, M1 to M5 and V1 to V4. M1 differs where
the routed nets reach the spares' pins; every other mask, the base layers
among them, is the base's.

Sign-off of the change
----------------------

``signoff run signoff/prf_top_eco2.toml --record`` gave SIGNOFF PASS with
30 checks on the fixed base's change (and before, on the first base's):

=======================  ======================  ==========================
figure                   goal                    change
=======================  ======================  ==========================
``cells_added``          0                       0
``cells_removed``        0                       0
``cells_moved``          0                       0
``cells_resized``        0                       0
``nets_rerouted``        at most 36              33
frozen layers            M6 to M9, V5 to V8      unchanged
setup at SS              at least +35 ps         +46.3 ps (base +45.1 ps)
hold                     at least +5 ps          +5.2 ps at FF (base +6.0 ps)
``power_mw``             below 33.048            30.660 (base 30.659)
``equiv``, ``rtl``       proved                  proved
LVS, IR                  pass                    pass (IR 1.459%)
DRC                      no marker               on the drawn windows
=======================  ======================  ==========================

.. code-block:: text

   SIGNOFF PASS prf_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst hold, +5.2 ps at FF, is on an idle-counter path of the function
(``u_idle_counters.g_counter[2].count_q[19]`` to ``count_q[25]``), 0.8 ps
below the base's; the change's own paths hold more. Flat timing of the
change with the base's tiles holds its floors (``make eco2-flat-timing``):
+31.4 ps of setup at SS and +5.3 ps of hold at FF, with the fabric's port
registers within 36.0 ps of their mean at SS (limit 125 ps), the change's
flop ``spare_g02_flop`` the farthest, since it takes the clock of the leaf
net that it was moved to. The four-state reset simulation passes on the
change's final netlists (``make eco2-reset-sim-final``).

The sign-off's mutants of the change's sources kept release 1.4's survivor
(the idle counter's carry reset term), which its own run catches
(Testbench for release 1.5).

DRC of the changed windows
--------------------------

``make eco2-drc-windows`` compares the base's DEF with the change's and
finds 11 of the 533 windows of the sign-off's DRC grid that hold a changed
wire (no cell changed). The sign-off's own draw held 8 of them, and a draw
with seed 3 (``make drc-draws DRAW_LEVEL=prf_top_eco2 DRAW_SEEDS=3``, 985 s)
held all 11. Both draws passed:

.. code-block:: text

   changed windows: 11: 495 497 507 508 509 510 511 521 522 523 524
   build/signoff/prf_top_eco2: drc pass, 8 changed windows: 495 508 510 511 521 522 523 524
   build/eco2_checks/drc_draws/prf_top_eco2_s3: drc pass, 11 changed windows: 495 497 507 508 509 510 511 521 522 523 524
   drawn 11 of 11 changed windows

Power
-----

``make eco2-power-seeds`` on the change's top with the base's tiles, with
the parasitics of the change's sign-off at SS and FF: idle 2.89 to 4.59% and
half load 56.44 to 57.37% of full load at seeds 1 to 3 and TT, SS and FF,
within 0.01 mW of the base's figures at every seed and corner:

.. code-block:: text

   seed corner  workload     half    idle  half %  idle %    tiles     top
      1     TT    35.212   19.886   1.023   56.48    2.91   29.757   5.455
      1     SS    27.529   15.766   1.264   57.27    4.59   23.172   4.357
      1     FF    44.061   24.930   1.279   56.58    2.90   37.128   6.933
   PASS release-1.5-change: 9 reports read (TT SS FF), 0 ratios above their limits
