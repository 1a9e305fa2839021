DRC of engineering change 1 by window
=====================================

Engineering change 1 edits the signed-off top of release 1.0.1 beside the
AHB-Lite slave. It adds 33 cells, removes 6 dead gates, places the fill
around them again and reroutes 103 nets on M2 to M5. The sign-off checks
DRC on 112 of the top's 559 windows, drawn by a seed, as the run record
"Further draws of the DRC sample" describes. Release 1.0.1's draws reached
every window, but on the frozen layout. For the ECO we listed the windows
that hold a changed cell or wire and made sure that each one was drawn,
and passed, on the ECO's own layout.

Changed windows
---------------

``flow/eco/changed_windows.py`` compares the frozen top's DEF with the
ECO's:

- A cell is changed if it is added, removed or moved, or if its name now
  stands for another master. The last is how a filler or decap that was
  placed again shows up. Its box comes from the master's size in the LEF.
- A net is changed if its wiring differs in any segment or via. Every
  segment and via of that net then counts, in both DEFs, each by its own
  bounding box (from the layer's width, or from the via's shapes in the LEF
  or DEF).
- A box counts in every window that it touches, on the grid and with the
  index of ``flow/picture_drc_windows.py`` (13 x 43 windows of
  9.799 x 9.877 um, ``row * 13 + column`` from the south-west corner).

The script stops with a message when a DEF lacks one of its sections, when
the two DEFs differ anywhere outside ``COMPONENTS`` and ``NETS``, or when
the die gives another grid than the one asked for. We saw both kinds of
stop once, on a copy of the ECO's DEF without its ``NETS`` section and with
``--grid 13x42`` (exit 1 each):

.. code-block:: text

   build/drc_screen_eco/bad/no_nets.def: no NETS section
   die 127.386 x 424.71 um gives 13x43 windows, not 13x42

It finds 153 changed cells (79 added, 58 removed, 16 with another master)
and 103 changed nets. Of the added cells, 33 are the change's logic and 46
are fill. Of the removed ones, 6 are the dead gates and 52 are fill. The
sign-off's ``goals`` check counts the same (``cells_added`` 33,
``cells_removed`` 6, ``nets_rerouted`` 103). They lie in 17 windows, the
seven western columns of the three northern rows, over the control region:

======  ===  ======  =====  ====
window  row  column  cells  nets
======  ===  ======  =====  ====
520     40   0       0      1
521     40   1       0      2
522     40   2       0      2
533     41   0       0      8
534     41   1       0      8
535     41   2       16     25
536     41   3       19     23
537     41   4       10     16
538     41   5       6      6
539     41   6       0      5
546     42   0       0      3
547     42   1       4      8
548     42   2       96     70
549     42   3       12     12
550     42   4       0      4
551     42   5       0      3
552     42   6       0      3
======  ===  ======  =====  ====

As a check on the list, we compared the top cells of the two GDS files in
KLayout, shape by shape on each layer and instance by instance. The shapes
differ on M2 to M5 and the instances in cells and vias, and every
difference lies in the same 17 windows.

Seeds
-----

The draw favours windows that hold more wire, so the northern rows are
drawn far more often than the rest of the die, but not in every draw. On
the frozen top, the 113 seeds screened for release 1.0.1 drew 32 to 39 of
the 39 northern windows, and window 520 was drawn by 82 of them. Only 28
of them drew all 17 windows above. We therefore screened seeds on the
ECO's layout:

.. code-block:: text

   python3 flow/drc_screen.py --config signoff/prf_top_eco.toml --out build/drc_screen_eco \
     --parallel 3 --threads 2 --seeds 7 0 9 13 15 16 19 25 27

Seed 0 is the whole sign-off run's own draw, and the others are seeds that
drew all 17 windows on the frozen top. Each screen took 4 to 4.5 minutes,
three at a time beside the whole sign-off run. All nine seeds drew all 17
changed windows on the ECO's layout, and each drew the same 112 windows as
on the frozen top. The script wrote the windows of every seed and then
ended with ``no finished draw given``, since it was given no ``--done``
folder.

The whole sign-off run alone would cover the changed windows. We ran seeds
7 and 9 through in full as well, side by side, so that the coverage does
not rest on one draw:

.. code-block:: text

   make drc-draws DRAW_LEVEL=prf_top_eco DRAW_SEEDS="7" THREADS=3
   make drc-draws DRAW_LEVEL=prf_top_eco DRAW_SEEDS="9" THREADS=3

Draws
-----

Every changed window was drawn four times, and every draw passed with no
marker outside the stock rules. The sign-off was run twice on the ECO,
once before and once after its DEF was written again (see below):

=====================  ====  =======  =======  ======  =======  ======  ========  =========
draw                   seed  windows  changed  result  markers  stock   DRC time  wall time
=====================  ====  =======  =======  ======  =======  ======  ========  =========
first whole run        0     112      17       pass    0        46,382  1,371 s   --
``prf_top_eco_s7``     7     112      17       pass    0        46,392  2,603 s   43.4 min
``prf_top_eco_s9``     9     112      17       pass    0        44,879  2,547 s   42.5 min
second whole run       0     112      17       pass    0        46,382  900 s     --
=====================  ====  =======  =======  ======  =======  ======  ========  =========

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2603 s
           note: the deck ran on 112 of the die's 559 windows; --seed draws others
           note: 46392 markers lie in 13 rules that stock blocks break too, and are not judged

In each draw the items ``gds/wires`` and ``gds/cells`` held the GDS to the
ECO's database, with no wire, via, pin or cell missing. Each full draw drew
the same 112 windows as the screen of its seed.

The stock markers are not judged. Against the frozen top's draws of the
same windows, the change adds 32 of them, all in two spacing rules of M4
and M5 that the technology LEF does not give the router:

===========  =============  ==========  =============  ==========
rule         seed 0 frozen  seed 0 ECO  seed 9 frozen  seed 9 ECO
===========  =============  ==========  =============  ==========
M4.S.5       2,454          2,484       2,268          2,298
M5.S.5       180            182         170            172
all stock    46,350         46,382      44,847         44,879
===========  =============  ==========  =============  ==========

``make eco-drc-windows`` lists the changed windows against every draw of
the ECO's layout, the whole sign-off run first. It fails when a draw read
another layout, when a draw failed, or when a changed window is undrawn.
Over the second whole run and seeds 7 and 9 it ends with exit 0:

.. code-block:: text

   changed windows: 17: 520 521 522 533 534 535 536 537 538 539 546 547 548 549 550 551 552
   build/signoff/prf_top_eco: drc pass, 17 changed windows: 520 521 522 533 534 535 536 537 538 539 546 547 548 549 550 551 552
   build/drc_draws/prf_top_eco_s7: drc pass, 17 changed windows: 520 521 522 533 534 535 536 537 538 539 546 547 548 549 550 551 552
   build/drc_draws/prf_top_eco_s9: drc pass, 17 changed windows: 520 521 522 533 534 535 536 537 538 539 546 547 548 549 550 551 552
   drawn 17 of 17 changed windows
   never drawn: none

We saw it fail on a draw of the frozen top (``the draw did not read the
current build/eco/final/prf_top.def and build/eco/final/prf_top.gds``) and
on a copy of the first whole run's draw without the file of window 548
(``never drawn: 548``, exit 2 from make).

The layout during the draws
---------------------------

The ECO's layout was written again while seeds 7 and 9 were running,
after the ECO's script began to remove a net left with one pin. The GDS
kept its MD5 (3bb3a720) from the first screen to the last draw. The DEF
went from MD5 4190e26e to 690492c0, and it lost ``net2743``, which had one
pin and no wiring in the earlier DEF, so no shape of the layout changed.
The changed windows and the counts above are the same on both DEFs.

The ``report.json`` of seeds 7 and 9 holds the new DEF's SHA-256,
although both read the earlier DEF at their start, so the sign-off hashes
its inputs as a run ends. Both drew the same windows as their screens,
which were made on the earlier DEF. The first whole run read and recorded
the earlier DEF. The second was started after the change, with
``--record``, and read the new DEF throughout.

What is unchecked
-----------------

- A marker between a changed shape and an unchanged one in the next window
  touches the changed window, whose clip keeps whole the shapes near it, so
  it is counted there.
- The other 542 windows hold no changed shape in either the DEF or the
  GDS. They were drawn on the frozen layout for release 1.0.1 and are not
  drawn again here, except where the draws above hold them.
- The screening only reads which windows a seed draws.
- Only the counts of stock markers by rule were compared. Their places were
  not read.
- Both whole runs ended with SIGNOFF FAIL on checks other than DRC
  (``levels`` in both, as no run of the tile's own has judged its GDS, and
  ``record`` in the first). This record covers only their ``drc`` check.
