Further draws of the DRC sample
===============================

On ASAP7 the sign-off runs the flow's KLayout deck on a sample of windows of
about 10 um, 36 of them or a fifth of the die, whichever is more. A whole
sign-off run checks 36 of the tile's 60 windows and 112 of the top's 559.
We ran the DRC check alone with other seeds, one draw at a time, to check
the rest of the tile and more of the top:

.. code-block:: text

   make drc-draws DRAW_LEVEL=prf_tile DRAW_SEEDS="6 12" THREADS=4
   make drc-draws DRAW_LEVEL=prf_top DRAW_SEEDS="1" THREADS=4
   make drc-draws DRAW_LEVEL=prf_top DRAW_SEEDS="2" THREADS=6
   make drc-draws DRAW_LEVEL=prf_top DRAW_SEEDS="3" THREADS=6
   make drc-windows DRAW_LEVEL=prf_tile
   make drc-windows DRAW_LEVEL=prf_top

The targets are in ``flow/pictures.mk``. ``drc-draws`` runs
``signoff run signoff/LEVEL.toml --only drc --seed N -j 4`` for each seed
into ``build/drc_draws/LEVEL_sN``, and ``drc-windows`` lists the windows of
every draw so far, the whole sign-off run's own draw first. The tile's seed
1 was run by hand with the same command before the target existed.

Layouts
-------

The tile's draws read its layout built at commit 8e0b1ee from inputs last
changed at ffd787a (DEF MD5 413b73c4). The top's whole sign-off run of
commit 9a5fdab drew its windows on that commit's layout. Every top draw with
a seed read the layout of commit 29494db (DEF MD5 6bd83265), whose release
run drew the same 112 windows as the run of 9a5fdab. We checked the layout
that each draw read against the hashes of its inputs in the draw's own
``report.json``. The GDS of both levels was later written again with zero
dates (commit fa889a1), which changes no shape.

Windows
-------

The die is cut into ceil(width / 10 um) by ceil(height / 10 um) equal
windows, which gives 12 x 5 windows of 9.428 x 9.018 um on the tile and
13 x 43 windows of 9.799 x 9.877 um on the top. A window is numbered
``row * columns + column`` from the south-west corner. The sign-off writes
each window it draws as a clipped GDS (``drc/windowK.gds``), which keeps
whole every shape that touches the window. ``flow/picture_drc_windows.py``
places each file by the box of its V1 to V4 vias, which overhang the window
by less than 1 um, and stops if a file fits no window or if two files of a
draw fall in the same one.

The seeds of the tile were chosen by the windows they draw. Seeds 2 to 14
were started and stopped once the clipped windows were written, before the
deck ran. Seeds 6 and 12 were then run through, because together they hold
the 11 windows that the sign-off run and seed 1 had left. A draw is fixed by
its seed: both drew the same windows in the full run as in their first
start. The stopped starts are not draws and are not counted below. The top's
seed 1 was run without such a start.

Tile
----

=======================  =====  =====================  ========  ========  =======  =========
draw                     seed   windows (new)          result    markers   stock    DRC time
=======================  =====  =====================  ========  ========  =======  =========
whole sign-off run       none   36 (36)                pass      0         6,610    942 s
``prf_tile_s1``          1      36 (13)                pass      0         6,615    453 s
``prf_tile_s6``          6      36 (3)                 pass      0         6,788    478 s
``prf_tile_s12``         12     36 (8)                 pass      0         7,201    473 s
=======================  =====  =====================  ========  ========  =======  =========

The whole run is the tile's release run on the same layout, whose draw has
the same 6,610 stock markers as the passing run of commit 8e0b1ee. Its
windows were read from ``build/signoff/prf_tile``. The draws took 7.6, 8.0
and 7.9 minutes of wall time at ``-j 4`` on a shared machine, and the DRC
time above is the check's own figure from ``report.json``. The windows of
each draw:

.. code-block:: text

   none  3 4 5 6 9 12 13 14 15 16 17 20 22 24 25 26 28 29 30 31 33 35 36 37 38 40 42 43 44 45 46 47 50 54 55 59
   1     0 1 2 3 4 5 13 16 17 18 20 21 23 24 25 26 27 29 30 31 32 33 34 36 38 40 42 43 44 47 49 50 51 52 55 56
   6     1 4 5 7 8 9 10 11 12 16 17 18 19 20 21 22 23 24 25 26 30 31 33 34 35 36 38 39 40 41 42 44 50 51 56 58
   12    0 1 2 3 5 6 7 9 10 11 12 13 16 17 18 19 20 21 22 28 30 31 33 35 36 37 40 45 47 48 49 50 53 54 57 58

Together they cover all 60 windows of the tile, each one to four times:

.. code-block:: text

   covered 60 of 60 windows
   never drawn: none

   draws per window, north at the top
     4 1 2 4 2 1 1 2 2 2 1 2 1
     3 4 2 3 1 4 1 3 2 3 2 1 3
     2 3 3 3 1 2 2 4 4 1 4 2 3
     1 3 3 1 1 4 4 3 2 4 3 3 2
     0 2 3 2 3 3 4 2 2 1 3 2 2

Every draw of the tile passed with no marker outside the stock rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 478 s
           note: the deck ran on 36 of the die's 60 windows; --seed draws others
           note: 6788 markers lie in 9 rules that stock blocks break too, and are not judged

The stock markers differ between draws only because the windows differ.
They are not judged by the sign-off, and we did not read them.

Top
---

The whole sign-off run drew 112 windows, and we added three draws with
seeds 1, 2 and 3, all on the layout of commit 29494db. Seed 1 ran at
``-j 4`` alone, and seeds 2 and 3 side by side at ``-j 6`` each.

==================  ====  =============  ======  =======  ======  ========  =========
draw                seed  windows (new)  result  markers  stock   DRC time  wall time
==================  ====  =============  ======  =======  ======  ========  =========
whole sign-off run  none  112 (112)      pass    0        46,350  1,326 s   --
``prf_top_s1``      1     112 (60)       pass    0        46,772  1,828 s   30.5 min
``prf_top_s2``      2     112 (46)       pass    0        47,052  1,376 s   23.0 min
``prf_top_s3``      3     112 (26)       pass    0        46,077  1,310 s   21.9 min
==================  ====  =============  ======  =======  ======  ========  =========

Every draw passed with no marker outside the stock rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1376 s
           note: the deck ran on 112 of the die's 559 windows; --seed draws others
           note: 47052 markers lie in 13 rules that stock blocks break too, and are not judged

The four draws cover 244 of the 559 windows. We counted them by part of the
floorplan, from the top's floorplan file and the tile's LEF view. A bump
pad is 24 um square, on a 50 um pitch.

================================  =======  ====================  ========
part of the die                   windows  per draw              together
================================  =======  ====================  ========
control region (north of tile 7)  39       38, 34, 35, 37        39
channels between the tiles        156      35, 41, 36, 38        94
under a bump pad                  240      39, 46, 37, 40        97
================================  =======  ====================  ========

The control region is drawn far more often than its share of the die. The
rest of the die, the tiles, channels and strips under the bump pads, is
drawn at about one window in seven per draw, and each new draw adds fewer
new windows (60, 46, then 26).

A clipped window keeps whole the shapes that touch it: in every window file
the M8 and M9 straps run the full width or height of the die, while the V7
and V8 vias stop at the window's edge. The straps that cross a drawn window
are therefore checked along their full length against each other, but
their vias, and the pads' straps against the vias below them, only inside
drawn windows.

The windows of each draw:

.. code-block:: text

   none  0 3 7 12 15 25 39 53 65 69 80 87 104 113 116 120 121 126 129 132 134 135 141 145 149 150 156 169
         176 181 183 185 189 194 208 233 236 242 259 264 265 267 269 274 294 313 324 327 329 330 332 337
         348 365 375 382 384 394 399 403 418 431 435 448 456 459 460 463 464 465 468 481 494 506 520 521
         522 523 525 526 527 528 529 530 531 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546
         547 548 549 550 551 552 553 554 555 556 557 558
   1     12 29 35 37 38 39 59 60 63 65 72 79 87 103 104 116 118 120 121 124 127 130 131 154 169 172 181
         186 189 193 200 207 215 248 251 252 254 255 256 257 260 264 265 285 298 311 314 326 330 333 347
         351 364 366 368 373 381 382 385 394 395 396 397 400 415 436 441 451 453 457 459 460 465 466 480
         493 502 519 520 521 522 524 527 528 529 530 531 532 534 535 536 537 538 539 540 541 542 543 544
         545 546 547 548 549 550 551 552 553 554 555 556 558
   2     0 24 26 38 51 73 89 100 122 124 125 128 129 137 163 171 185 188 189 191 205 214 219 220 221 234 246
         249 250 253 255 264 267 268 282 285 286 299 311 313 316 325 329 330 333 339 348 350 375 377 378 387
         389 391 393 395 396 399 401 403 404 409 415 425 428 435 441 458 459 460 461 465 480 481 492 494 506
         520 521 522 524 525 526 527 528 529 530 531 533 534 535 537 538 539 540 541 542 543 544 545 546 547
         549 550 551 552 553 554 555 556 557 558
   3     2 3 12 25 41 71 78 90 104 113 120 122 124 128 130 132 135 141 155 156 187 191 194 197 205 220 222
         244 250 253 254 257 260 261 264 265 270 271 273 286 288 291 298 303 324 327 328 329 331 336 350 364
         377 378 389 397 402 403 418 420 428 433 438 441 457 459 460 461 465 466 468 471 480 494 518 520 521
         522 523 524 526 527 528 529 530 531 532 533 535 536 537 538 539 540 541 542 543 544 545 546 547 548
         549 550 551 552 553 554 555 556 557 558

What is unchecked
-----------------

- 315 of the top's 559 windows have not been drawn, most of them in the
  tiles and under the bump pads. A further draw is one command,
  ``make drc-draws DRAW_LEVEL=prf_top DRAW_SEEDS="4"``.
- The window of a GDS file is inferred from its vias. A window holding no
  V1 to V4 via would stop the listing, which has not happened.
- The listing was seen to fail on a draw folder with a ``report.json`` and
  an empty ``drc/`` (``no window GDS in drc/``, exit 1).
- The stock markers are not judged by the sign-off and were not read here.
