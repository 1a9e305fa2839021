Own checks of engineering change 2
==================================

Engineering change 2 is made on the fixed base's top by wiring 16 of its
spare cells, so its own checks compare the change's top with the base's and
time and simulate it with the base's tiles. We ran them with
``scripts/eco2_checks.mk`` on the change's final layout (DEF MD5
``1770485c``, GDS MD5 ``d718fe6d``), the base's top (DEF ``ff5a5509``, GDS
``f2f3f9e5``) and the base's tile (DEF ``09cba55a``), at 4 threads, two jobs
at a time. The DRC of the changed windows has a record of its own (DRC of
engineering change 2 by window).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - check
     - target
     - change
     - base
   * - ``eco2-flat-timing``
     - setup +31 ps at SS, hold +5 ps, port registers within 5% of the
       period
     - +31.4 ps, +5.3 ps at FF, 42.5 ps of 58.8 ps (``clk``), 36.0 ps of
       125 ps (``fab_clk``): PASS
     - +31.4 ps, +5.8 ps, 42.5 ps, 15.8 ps
   * - ``eco2-reset-sim-final``
     - no control output unknown after reset, with the change's bench
     - 6 of 6 outputs, 128 tags, ``ID`` 0x5052_6003: PASS
     - fails, as it must (``ID`` reads 0x5052_6002)
   * - ``eco2-drc-windows``
     - every changed window drawn and clean
     - 11 of 11 (sign-off 8, seeds 3 and 6 all): PASS
     - no changed window: FAIL, as it must
   * - ``eco2-masks``
     - no cell differs, no mask of M6 to M9 and V5 to V8 differs
     - M1 to M5 and V1 to V4 differ, no cell: PASS
     - no mask differs: FAIL, as it must
   * - ``eco2-power-seeds``, table
     - idle at most 15%, half load at most 58% of full load
     - 2.89 to 4.59%, 56.44 to 57.37%: PASS
     - 2.89 to 4.59%, 56.44 to 57.36%
   * - ``eco2-power-seeds``, spares
     - spares at most 1% of each level's full load, full load less spares
       within 1% of release 1.4's reference
     - tile 0.82 to 0.86%, top 0.93 to 0.96%, +0.69 to +0.98%: PASS
     - tile 0.82 to 0.86%, top 0.92 to 0.96%, +0.69 to +0.98%
   * - ``eco2-ir-maps``
     - maps at full load from the change's sign-off
     - VDD 1.029%, VSS 1.459% of the supply
     - 1.459% on the worse rail (the base's sign-off)
   * - ``r15-handoff``
     - both levels gathered, with spare lists and manifest
     - 27 files, 2 lists, 12 text files committed
     -

``make eco2-own-checks`` runs the first four and names the failed ones.
The change's own sign-off (SIGNOFF PASS, 30 checks) is recorded with its
layout (Engineering change 2 on the spare-cell base).

Flat timing and reset
---------------------

The change adds one register on ``fab_clk`` to the ports, the error flop
``spare_g02_flop``, whose ``QN`` reaches ``ahb_hrdata[1]`` through an AO21.
It is now the fabric's port register farthest from the mean (36.0 ps at
SS), because its gate takes the clock of the leaf net that the base moved
it to. The worst hold at FF loses 0.5 ps on the base's:

.. code-block:: text

   flat SS: setup +31.4 ps, hold +18.1 ps (floors +31.0 ps setup at SS, +5.0 ps hold): PASS
   flat SS: 13622 port registers on clk within 42.5 ps of their mean 513.9 ps (worst u_tile_0/g_group[3].u_group.g_row[0].row_q[6]$_DFF_P_/CLK), limit 58.8 ps: PASS
   flat SS: 436 port registers on fab_clk within 36.0 ps of their mean 237.8 ps (worst spare_g02_flop/CLK), limit 125.0 ps: PASS
   flat FF: setup +280.0 ps, hold +5.3 ps (floors +31.0 ps setup at SS, +5.0 ps hold): PASS

The four-state reset runs the change's reset bench, which expects ``ID``
version 3, on the final netlists of the base's tile and the change's top.
On the base's top it fails as it should:

.. code-block:: text

   ID read 50526002, expected 50526003
   reset final prf_top of engineering change 2: 5 of 6 outputs known after reset, 128 register tags read: FAIL

Masks
-----

``scripts/gds_layers.py`` reads both GDS files in KLayout. It first holds
every standard cell and block (every cell with a shape beyond the metals
and cuts) to the base: the same drawing and the same placements in the top.
It then compares each layer of the top flat, with its vias and without
those cells, by an XOR of the shapes and a comparison of the texts:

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

The first layout of the change, on the first base (DEF MD5 ``3132913c``),
failed this check. Two shapes each of V5 and V6, six of M6 and three of M7
were gone, at x = 25.1 um between y = 385.7 and 387.9 um, on the read data
net ahead of bit 0's port buffer:

.. code-block:: text

   FAIL masks: V6 (65/0) differs: 2 shapes of the XOR, 0 texts, within (25.088,385.664;25.12,387.872) um
   FAIL masks: M7 (70/0) differs: 1 shapes of the XOR, 0 texts, within (25.088,385.653;25.12,387.883) um

The mapping was moved ahead of that net's repeater, as the change's run
record says, and every later layout passed.

Power
-----

The table is the base's, run on the change's top with its own bench and the
parasitics of the change's sign-off at SS and FF, the flow's at TT. Full
load is 0.001 mW above the base's at every seed and corner:

====  ======  ======  =======  ======  ======  =======  =====
seed  corner  full    half %   idle %  spares  less     ref
====  ======  ======  =======  ======  ======  =======  =====
1     TT      35.212  56.48    2.91    0.299   34.913   +0.72%
2     TT      35.326  56.44    2.90    0.299   35.027   +0.71%
3     TT      35.261  56.58    2.90    0.299   34.962   +0.69%
1     SS      27.529  57.27    4.59    0.234   27.294   +0.98%
2     SS      27.618  57.23    4.58    0.234   27.384   +0.98%
3     SS      27.569  57.37    4.58    0.234   27.335   +0.96%
1     FF      44.061  56.58    2.90    0.387   43.674   +0.93%
2     FF      44.204  56.55    2.89    0.387   43.817   +0.92%
3     FF      44.129  56.67    2.90    0.387   43.742   +0.91%
====  ======  ======  =======  ======  ======  =======  =====

Power is in mW. ``spares`` is the spares' own power of both levels (their
cells and their gates' share of the clock above them), ``less`` is full
load less the spares, and ``ref`` is its difference from release 1.4's
reference at the same seed and corner. The 16 spares that the change wires
are still counted as spares, as the base's rule counts them. At SS the difference stands 0.02% inside its limit of 1%, as it
does for the base.

The first run of the table read a dump of seed 1 that another run was
writing at the same time (``id 'Cy#1293012' has no $var``) and failed on
its TT reports. The second run remade those reports from the finished dump
and passed.

IR and pictures
---------------

``make eco2-ir-maps`` draws both rails from the change's sign-off run:

.. code-block:: text

   VDD: worst drop 1.029% (7.20 mV) of 61305 nodes, doc/images/ir_prf_top_eco2_VDD.png
   VSS: worst drop 1.459% (10.21 mV) of 61305 nodes, doc/images/ir_prf_top_eco2_VSS.png

``make eco2-pictures`` draws the routed tops of the base and of the change
and the west end of the control region before and after the change, with
the 16 spares named in the mapping highlighted (``highlighted 16 cells`` in
both logs, which the target requires).

Hand-off
--------

``make r15-handoff`` gathers the base's tile as a level of its own and the
change's top from the change's files, with a check of the change's
currency in place of the flow's stamps. That check hashes the change's edit
and routing steps as its rules do, holds each step's product newer than the
step before, and holds the base's top current with its own inputs. It
stopped with ``ECO2: the edit step is older than its inputs`` once while
the base was being built again, and once on a start folder of another
release given on purpose. The gathering then adds both levels' spare lists
(``make spare-lists``, 224 cells in the tile and 154 in the top) and the
manifest, which lists the spares that the change wires:

.. code-block:: text

   prf_tile: layout of commit 663fc86 with its inputs as committed, DEF MD5 09cba55afe8f238336698a97ec7345f3
   prf_top: layout of commit 434f220 with its inputs as committed, DEF MD5 1770485c4683dcc3d9c26697d04e32c5

``make r15-handoff-copy`` copies the ten text views, the two spare lists and
the manifest to ``handoff/release-1.5``, and the change's sign-off holds
each equal to the gathered file (``[[rebuilt]]``).

Faults
------

Each check was seen to fail on a planted fault, run by hand on a copy of
the change's final files:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - fault
     - planted
     - caught
   * - ``eco2_flat_late_path``
     - ``iss_dst_preg[5]`` with 30 times its ground capacitance
     - ``flat SS: setup -199.3 ps``
   * - ``eco2_id_version_tie_low``
     - ``spare_g01_ao0/A2`` moved from the group's tie-high to its tie-low
     - ``ID read 50526002, expected 50526003``
   * - ``eco2_masks_frozen_layer``
     - a box of 2 x 0.032 um on M7 in the change's GDS
     - ``FAIL masks: M7 (70/0) differs``
   * - ``eco2_masks_cell_moved``
     - one tap cell moved by 0.054 um
     - ``FAIL masks: instance added or moved to TAPCELL_ASAP7_75t_R``
   * - ``eco2_power_ratio_above_goal``
     - seed 2's half-load report at TT scaled by 1.06
     - ``goal TT seed 2 half / workload = 59.83% (goal 58%)``
   * - ``eco2_power_above_reference``
     - seed 3's reports at TT scaled by 1.08
     - ``full load less spares = 37.759 mW, +8.74%``

All six stand as ``[[fault]]`` entries of the change's sign-off
configuration, the flat timing and masks faults at a release only. The
sign-off's ``faults`` check, run alone on the final layout, caught the
other three in its copies of the project, each of which passes without its
fault:

.. code-block:: text

   PASS  faults       3 of 3 items passed, 37 s
           note: 3 faults are planted only at a release

What failed or went unchecked
-----------------------------

- The change's reset bench reads ``ID`` after the resets but never
  ``STATUS``, so the reset check does not judge the error bit. With
  ``spare_g02_flop`` made to load its own ``QN`` it still passed (6 of 6
  outputs). The error bit after a fabric reset is judged by the change's
  testbench runs only.
- Flat timing holds its floors by 0.4 ps of setup at SS, as the base does,
  and by 0.3 ps of hold at FF, 0.5 ps less than the base.
- Full load less the spares stands 0.02% inside its limit at SS, as the
  base's does.
- The spare lists in the hand-off are the base's. The 16 spares that the
  change wires stay in the top's list, and the manifest names them.
- ``eco2-drc-windows`` has no planted fault in the configuration (DRC of
  engineering change 2 by window, section What is unchecked).
