Release 1.5
===========

Release 1.5 is the derivative at 96 registers (release 1.4) with spare
cells in both levels and one change to the AHB-Lite slave made on metal
alone: ``STATUS[1]`` (``ERROR``) records every ERROR response until software
clears it, and ``ID`` reads 0x5052_6003. It is built in two steps, beside
releases 1.0.1 to 1.4, which stay as they were and rebuild to their
manifests:

- the spare-cell base (``prf_tile_spare``, ``prf_top_spare``): release 1.4's
  sources, constraints, flow, outlines, pins, column, grid and bumps, with
  spare groups added by the flow, signed off and fixed before the change was
  mapped;
- engineering change 2 (``prf_top_eco2``): the patched RTL synthesized with
  the base's settings and built on the base's final top from spare cells,
  with every cell, filler and base layer, and M6 to M9 with V5 to V8, as
  the base has them.

The interface of the change is in the interface's section Error status
(release 1.5), the spare plan and the mapping in Engineering change 2 on
spare cells, the testbench in Testbench for release 1.5, and the runs in
runs/spare_base.rst, runs/eco_2.rst and the own-check records beside them.

What release 1.5 changes
------------------------

- **Spare groups.** 14 cells a group (two inverters, a buffer, two NAND2,
  two NOR2, an AO21, an OA211, an XOR2, a tie-low, a tie-high, a clock gate
  and a scan flop behind it), placed after the first global placement on a
  grid that puts a group within 16.67 um of every function cell: 16 groups
  in each tile and 11 in the top's control region, three of them on
  ``fab_clk`` beside the AHB slave. Spare flops shift in scan mode at the
  tails of their chains and take no clock in functional mode.
- **Base flow.** The tile's model is written with ``scan_en`` free, and the
  top's input paths into the tiles get LVT buffers after routing where
  their setup lies below +45 ps and hold keeps its margin.
- **Hand-off models.** The change's top model is written with ``scan_en``
  free too, so it holds the arcs to the 36 scan outputs whose chains end on
  the tiles' spare flops, which take a clock in shift mode only. Both
  models are held against flat timing of the same layouts at three input
  slews and three output loads in both modes (``make r15-handoff-arcs-span``).
- **The change.** 16 spare cells of four top groups and one existing tie
  cell, 33 nets routed again on M2 to M5, no cell added, removed, moved or
  resized.
- **Bench, model and specification.** ``eco2/bench.patch`` on release
  1.4's bench, ``eco2/model.patch`` on its model, ``eco2/spec.patch`` as
  the record of the interface's change, and 17 deliberate bugs in
  ``eco2/checks``.

Results
-------

Figures from the sign-off runs with ``--record`` and the project's checks
on the fixed base (tile DEF MD5 09cba55a, top ff5a5509) and the change (DEF
1770485c), against release 1.4:

=====================================  =========================  =========================  =========================
target                                 release 1.4                base of release 1.5        change 2
=====================================  =========================  =========================  =========================
setup at SS, tile / top / flat         +34.6 / +41.1 / +41.0 ps   +36.2 / +45.1 / +31.4 ps   -- / +46.3 ps / +31.4 ps
hold at FF, tile / top / flat          +9.6 / +5.8 / +6.3 ps      +10.3 / +6.0 / +5.8 ps     -- / +5.2 ps / +5.3 ps
sign-off ``power_mw``, tile / top      3.228 / 30.087             3.221 / 30.659             -- / 30.660
half load / full load                  56.18 to 57.07%            56.44 to 57.36%            56.44 to 57.37%
idle / full load                       2.83 to 4.48%              2.89 to 4.59%              2.89 to 4.59%
spares' own power, tile / top          --                         0.82 to 0.86% / 0.92 to    --
                                                                  0.96%
full load less spares, against 1.4     --                         +0.69 to +0.98%            --
static IR drop, tile / top             0.352 / 0.775%             0.318 / 1.459%             -- / 1.459%
spare groups, tile / top               --                         16 / 11 (1.07 / 0.90% of   16 cells of 4 top groups
                                                                  function area)             used
cells added, removed, moved, resized   --                         --                         0, 0, 0, 0
nets rerouted                          --                         --                         33 (bound 36)
=====================================  =========================  =========================  =========================

Every figure meets its goal. Scan shifts through all 38 chains with the
spare flops in them, the four-state reset simulation passes on the final
netlists of the base and of the change, the spare groups keep the distance
rule, and the change's masks differ from the base's on M1 to M5 and V1 to
V4 only.

What stays open
---------------

- The base's own top model (``make views LEVEL=prf_top_spare``), which is
  not in the hand-off, is still written with ``scan_en`` held low and has
  no arc to the 36 scan outputs of the chains that end in the tiles; the
  shipped top model is the change's.
- The change's four-state reset bench never reads ``STATUS``, so the error
  bit's value after a fabric reset is judged by the testbench's runs alone.
- The sign-off's own DRC draw of the change holds 8 of its 11 changed
  windows; seeds 3 and 6 each draw all 11, and ``make r15-signoff`` draws
  seed 3.
- The base's M3 figures pass with little to spare: full load less the
  spares lies up to 0.98% above release 1.4's reference at SS, and the
  top's spares take up to 0.96% of its full load. The spares' power is an
  attribution by pin capacitance, not a measured difference.
- The base's top has about twice release 1.4's hold buffers (2,655 against
  1,355), most of them on ``res_data``, from the spare gates' load in the
  tile's clock tree; they cost 0.57 mW in the top at the sign-off's
  workload and set the +0.98% above.
- Flat timing of the base holds its floors by 0.4 ps of setup and 0.8 ps of
  hold, and the change's hold by 0.3 ps.
- The top's static IR drop rose from 0.775% to 1.459% of its 1.9% share.
  Its worst node is now on VSS (10.2 mV against 7.2 mV on VDD), at the port
  buffers of ``opd_tag[0]`` and ``opd_valid`` at the east end of the row at
  y = 380.16 um, where release 1.4's was inside tile 0 (5.3 mV). The grid
  is release 1.4's, shape for shape: the special nets of the two tops' DEFs
  are equal, all 33,448 lines. In the sign-off's instance power report the
  top's synthesized logic in the control region (y above 376 um) draws about
  what it drew in release 1.4 (0.46 against 0.51 mW), but the base's
  placement put it at the region's east end: 0.456 mW of it lies east of
  x = 60 um, against 0.004 mW in release 1.4, whose logic lay at the west
  end, where the region's worst node was 5.1 mV (x = 42 um). Why the east
  end sees twice the drop for the same load, and what moved the logic there,
  were not read.
- The top's clock tree keeps the builder's buffers below its clock gates;
  the fix at that cause was not taken (runs/spare_base.rst, section The
  top's clock tree).
- The plan ties each spare gate's enable low; the base puts it on
  ``scan_en`` instead, which keeps the gate as closed in functional mode,
  because the timer took a gate with a constant-0 enable as closed in shift
  mode too.

Sign-off
--------

The release commit is 5aa1560. Its clean-checkout run of ``make signoff``
gave SIGNOFF PASS with the release bars at release 1.5's three
configurations (29, 31 and 33 checks, the change's with its 12 committed
views rebuilt) and at the nine of the earlier releases, rebuilt every
layout to its recorded MD5, passed every own check of the base and of the
change, both comparisons of the views with flat timing and release 1.5's
power tables, and ended with exit 2 on release 1.3's power table alone.
See runs/spare_base.rst and runs/eco_2.rst for the runs on the layouts and
runs/release_1_5.rst for the runs of the release.
