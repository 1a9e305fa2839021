Top grid and bump pads for static IR drop
=========================================

The top's full sign-off (``build/signoff/prf_top``) passed timing and power
but failed ``ir``. The limit is the top's share of the drop, 1.9% at the
full-load workload::

    fail drop/VDD: 7.5051 % (at most 1.9), 52.5 mV at u_tile_0 (65.076, 23.656)
    fail drop/VSS: 5.9594 % (at most 1.9), 41.7 mV at u_tile_0 (64.884, 23.642)
    note: static, with ideal supplies: VDD at the 8 points of power.sources; VSS at the 8 points of power.sources

Cause
-----

The drop was spread over the whole die. The solver's log gave an average
drop of 38.2 mV on VDD against a worst of 52.5 mV, and the map showed about
5% already in the control region, far from tile 0. So the resistance sat in
the mesh above the tiles and in the feed, not near the loads.

We read the segment currents of that run (``ir/VDD.current.csv``) with the
sheet and cut resistances that sign-off uses (0.401 ohm/sq on M7 to M9, 0.38
on M6, 0.463 on M5, 11.8 ohm a V5 cut, 8.2 a V6 cut). The figures below are
the largest in one segment, so they bound each layer's share rather than add
up to the worst drop.

======  =========================  ==================  ===========  ==========
layer   straps                     largest current     its drop     after
======  =========================  ==================  ===========  ==========
M9      1.6 um, pair every 25 um   6.89 mA             9.9 mV       1.2 mV
M8      1.6 um, pair every 25 um   2.17 mA             4.1 mV       0.6 mV
M7      0.288 um, every 10.8 um    1.19 mA             3.1 mV       1.0 mV
M6      0.288 um, every 5.568 um   0.39 mA             2.3 mV       1.0 mV
V5      2 cuts a crossing          0.36 mA             2.1 mV       1.8 mV
M5      tile pins, 0.12 um         0.35 mA             3.9 mV       3.4 mV
======  =========================  ==================  ===========  ==========

Each bump fed about 6 mA (33.4 mW at 0.7 V over eight bumps a rail) into one
1.6 um square on a 1.6 um M9 strap of 0.25 ohm/um. Half of it ran 25 um
along that strap to the first M8 crossing, which alone costs up to 19 mV. M9
and M8 together held most of the drop.

Fix
---

- Each bump is a 24 um pad, and sign-off feeds it along every strap of its
  own net under it. ``flow/bumps.py`` holds the pad size, the M9 strap width
  and the strap pitch. ``flow/prf_top/floorplan.py`` writes the strap pitch
  and the first VDD strap into ``floorplan.mk`` for ``flow/prf_top/pdn.tcl``,
  and the same functions give the source points. ``python3 flow/bumps.py
  --width 127.386 --height 424.710`` wrote the 224 points a net in the
  ``[power]`` table of ``signoff/prf_top.toml``.
- M9 is made of 2 um straps with VDD and VSS alternating at 3.125 um, so a
  pair repeats every 6.25 um and eight pairs fit in one bump pitch. Every pad
  covers four straps of each net, whichever column and row it is in. The
  deck's maximum width of M8 and M9 (2 um) is why the wider metal is made of
  separate straps.
- M8 has 2 um straps, a pair every 12.5 um. Its vias to M9 take
  ``-cut_pitch {0.114 0.114}``.
- M7, M6 and the vias to the tiles' M5 pins are unchanged, so the trunks keep
  their tracks on M6 and M7.

The same rebuild leaves the 37 AHB inputs that no cell reads without a port
buffer. ``flow/prf_top/control_ports.tcl`` skips an input whose net has no
input pin on it, and the placement log reads
``placed 296 buffers at control ports, none at 37 unread inputs``.

Results
-------

``make final LEVEL=prf_top THREADS=8`` rebuilt the top from synthesis, and
``signoff run signoff/prf_top.toml --only power,ir`` judged it
(``build/top_grid/signoff-ir-1``). Power was 33.434 mW, with each tile at the
3.598 mW of its own run.

=====================  ===========================  =============================
figure                 full sign-off, before        ``signoff-ir-1``
=====================  ===========================  =============================
worst drop VDD         7.5051% (52.5 mV)            0.78686% (5.51 mV)
worst drop VSS         5.9594% (41.7 mV)            0.84586% (5.92 mV)
average drop VDD       38.2 mV                      1.56 mV
average drop VSS       31.1 mV                      1.58 mV
source points a net    8                            224
M9 straps              1.6 um, pair every 25 um     2 um, pair every 6.25 um
M8 straps              1.6 um, pair every 25 um     2 um, pair every 12.5 um
=====================  ===========================  =============================

.. figure:: ../doc/images/ir_prf_top_VDD.png
   :width: 30%

   VDD drop of the final layout (``build/top_grid/signoff-final``).

.. figure:: ../doc/images/ir_prf_top_VSS.png
   :width: 30%

   VSS drop of the final layout (``build/top_grid/signoff-final``).

The worst node is now the point where the solver puts each tile's whole
current, on the M5 pin nearest the tile's centre. One 0.12 um pin segment
carries 0.34 mA into it and drops 3.4 mV. The tile's own run covers the
current inside the tile (0.339% of its own 0.5%). The control region reads
up to 0.61% on VDD and 0.82% on VSS, and the strip east of tile 0 up to 0.53%.

``signoff run signoff/prf_top.toml --only
slack,electrical,clocks,routing,drc,lvs,power,ir`` on the same layout
(``build/top_grid/signoff-final``) passed every group but ``ir``, whose drops
pass and whose only failing item is the pending row for ``prf_top:ir``,
which nothing fails any more. Setup slack was 78.2 ps and hold slack 8.6 ps
(79.3 ps and 7.1 ps in the full sign-off before), with no router or deck
violation.

Open
----

- The deck ran on 112 of the die's 559 windows, so the rest of the new M8 and
  M9 straps and their via arrays were not checked by it.
- Current density is not judged, because the kit gives no limits.
- The drop at 1.25 times full load was not run. The limit of 1.9% at full
  load already holds that factor.
