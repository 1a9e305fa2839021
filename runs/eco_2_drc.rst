DRC of engineering change 2 by window
=====================================

Engineering change 2 wires 16 spare cells of the fixed base's top and
reroutes 33 nets on M1 to M5. It adds, removes, moves and resizes no cell.
The figures below are those of the final layout (DEF MD5 ``1770485c``, GDS
MD5 ``d718fe6d``) on the base's top (DEF MD5 ``ff5a5509``). The sign-off
checks DRC on 107 of the top's 533 windows, 13 x 41 windows of 9.271 x
9.852 um, drawn by a seed. As for engineering change 1 (run record "DRC of
engineering change 1 by window"), we listed the windows that hold a changed
cell or wire and made sure that each one was drawn, and passed, on the
change's own layout.

Changed windows
---------------

``make eco2-drc-windows`` runs the script of engineering change 1 (same
record, section Changed windows) on the base's and the change's DEF, with
this die's grid given as ``--grid 13x41``. It finds no changed cell and 33
changed nets, as many as the sign-off's ``nets_rerouted``. They lie in 11
windows in the three northern rows and the five western columns, where
spare groups 0 to 3, the AHB slave's decodes and the read data port buffers
stand:

======  ===  ======  =====  ====
window  row  column  cells  nets
======  ===  ======  =====  ====
495     38   1       0      2
497     38   3       0      1
507     39   0       0      5
508     39   1       0      15
509     39   2       0      18
510     39   3       0      17
511     39   4       0      8
521     40   1       0      2
522     40   2       0      12
523     40   3       0      3
524     40   4       0      1
======  ===  ======  =====  ====

The script stops when the die gives another grid than the one asked for:

.. code-block:: text

   die 120.528 x 403.92 um gives 13x41 windows, not 13x42

Seeds
-----

The sign-off's own draw held 8 of the 11 windows and left out 497, 507 and
509. We screened seeds 0 to 9 on the fixed base's top, each start alone
with two threads and stopped once its windows were clipped
(``flow/drc_screen.py`` with the base's configuration). The screen of seed
0 gave the same 107 windows as the draw of the change's sign-off, window for
window, so the base's screens stand for the change's draws. Four seeds drew
all 11 changed windows:

====  ==========================
seed  changed windows not drawn
====  ==========================
0     497, 507, 509
1     495
2     497
3     none
4     497, 511, 521, 524
5     523, 524
6     none
7     508
8     none
9     none
====  ==========================

Draws
-----

Seeds 3 and 6 were drawn in full on the change's layout, one after the
other, with ``make drc-draws DRAW_LEVEL=prf_top_eco2 DRAW_SEEDS=3
DRAWS=build/eco2_checks/drc_draws THREADS=4`` and the same for seed 6:

================  ====  =======  =======  ======  =======  ======  ========
draw              seed  windows  changed  result  markers  stock   DRC time
================  ====  =======  =======  ======  =======  ======  ========
sign-off run      0     107      8        pass    0        37,655  526 s
``prf_top_eco2``  3     107      11       pass    0        37,426  984 s
``prf_top_eco2``  6     107      11       pass    0        39,042  1,012 s
================  ====  =======  =======  ======  =======  ======  ========

In each draw the items ``gds/wires`` and ``gds/cells`` held the GDS to the
change's database, with nothing missing. With the sign-off run and both
draws, ``make eco2-drc-windows`` ends with exit 0:

.. code-block:: text

   changed windows: 11: 495 497 507 508 509 510 511 521 522 523 524
   build/signoff/prf_top_eco2: drc pass, 8 changed windows: 495 508 510 511 521 522 523 524
   build/eco2_checks/drc_draws/prf_top_eco2_s3: drc pass, 11 changed windows: 495 497 507 508 509 510 511 521 522 523 524
   build/eco2_checks/drc_draws/prf_top_eco2_s6: drc pass, 11 changed windows: 495 497 507 508 509 510 511 521 522 523 524
   drawn 11 of 11 changed windows
   never drawn: none

The stock markers are not judged. In the sign-off's draw the change adds 6
of them against the base's draw of the same windows (37,649), all in two
changed windows and in M4 spacing rules that the technology LEF does not
give the router:

=======  ====  ======  ======
rule     base  change  window
=======  ====  ======  ======
M4.S.3   15    16      510
M4.S.4   5     6       510
M4.S.5   2022  2026    508, 510
=======  ====  ======  ======

The check fails
---------------

We saw ``make eco2-drc-windows`` fail (exit 2 from make) on:

- the sign-off run alone (``never drawn: 497 507 509``), before the draws
  were made;
- the base's sign-off run given as a draw of the change (``the draw did
  not read the current build/eco2/final/prf_top.def and
  build/eco2/final/prf_top.gds``);
- a copy of the seed 3 draw from which ``tests/faults/drop_drc_window.py``
  removed the window that holds 495 (``never drawn: 495``);
- the base's DEF given as the change's (``FAIL DRC windows: no window holds
  a change``).

Earlier layouts
---------------

Two layouts of the change were made on the first base, with spare groups
0, 1, 9 and 10, before the base was laid out again with fewer groups. On
the second of them (DEF MD5 ``8ff0ff0a``) the script found 33 nets in 9
windows, and the sign-off's draw left out 507 and 509. Seeds 2, 3, 6, 8 and
9 drew all 9 on that base. Those layouts and their draws are superseded.

What is unchecked
-----------------

- The 522 windows that hold no changed shape were drawn on the base's
  layout by the base's sign-off, and are drawn on the change's only where
  the three draws above hold them.
- The screens of seeds 1 to 9 were made on the base's layout. Seeds 3 and
  6 were then drawn on the change's, and drew what their screens gave.
- The check has no planted fault in the change's sign-off configuration. A
  fault runs in a copy of the project, and the copy of a sign-off run's
  folder holds its report alone, without the window files that the check
  reads.
- Only the counts of stock markers by rule, and the places of the new ones,
  were compared.
