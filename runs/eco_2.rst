Engineering change 2 on the spare-cell base
===========================================

The change was mapped by hand onto the base's spares (Engineering change 2
on spare cells, section Mapping) and applied by ``make eco2
LEVEL=prf_top_spare`` to the base's final top, fixed at DEF MD5
``05407d29`` (Spare-cell base of release 1.5, section Fixed layouts). The
layout script runs in four stages, each saved: the edit on the database
(``1_edit``), the routing of the touched nets in a session of their own
(``2_route``), the splice of their wiring into the edited layout
(``3_spliced``) and the flow's final report and GDS as a variant of the
base's top. A whole run takes about a minute and a half.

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
     spare_g09_nand0, spare_g09_nor0, spare_g00_ao0, spare_g09_inv0, spare_g09_flop,
     spare_g10_buf0, spare_g10_nor0, spare_g09_nand1, spare_g09_nor1, spare_g09_xor0,
     spare_g10_ao0, spare_g09_icg)
   nets rerouted: 33

The routing session left no marker on a routed net. It reported two
minimum-area markers on held nets at the edge of its region, where it cuts
their wiring, and those wires are not taken from it. The final DEF's MD5 is
``8ff0ff0acb45748f0fbfc0c39c325137``.

Sign-off of the change
----------------------

``signoff run signoff/prf_top_eco2.toml --record`` gave SIGNOFF PASS with
30 checks:

=======================  ======================  ==========================
figure                   goal                    change
=======================  ======================  ==========================
``cells_added``          0                       0
``cells_removed``        0                       0
``cells_moved``          0                       0
``cells_resized``        0                       0
``nets_rerouted``        at most 36              33
frozen layers            M6 to M9, V5 to V8      unchanged
setup at SS              at least +35 ps         +39.7 ps (base +38.9 ps)
hold                     at least +5 ps          +8.1 ps (base +7.2 ps)
``power_mw``             below 33.048            29.987 (base 29.987)
``equiv``, ``rtl``       proved                  proved
LVS, IR                  pass                    pass
DRC                      no marker               107 of 533 windows drawn
=======================  ======================  ==========================

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  drc          3 of 3 items passed, 491 s
           note: the deck ran on 107 of the die's 533 windows; --seed draws others
   SIGNOFF PASS prf_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The sign-off's mutants of the change's sources kept release 1.4's survivor
(the idle counter's carry reset term), which its own run catches
(Testbench for release 1.5). The DRC of every window that holds a
changed wire, the per-layer comparison of the two GDS files, flat timing,
the reset simulation and the power table of the change are recorded in the
change's own-check records.
