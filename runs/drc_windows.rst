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

Release 1.0.1: toward every window of the top
---------------------------------------------

The four draws above left 315 of the top's 559 windows never drawn. A draw
takes 45 to 60 minutes at ``-j 3`` with others beside it, and draws 112
windows. The 39 windows of the three northern rows, over the control
region, are drawn most often: each of the 113 seeds screened below draws
32 to 39 of them, and the least drawn of them (window 520) is in 82 of
those seeds. Seeds drawn at random would have needed about 60 more draws
to reach the windows that the sampler picks least often, so the seeds were
chosen by the windows they draw.

``flow/drc_screen.py`` starts the DRC check of one seed alone and stops it
once the deck starts on its first window, when every clipped window GDS has
been written (about 3.5 minutes a seed), locates the windows as
``flow/picture_drc_windows.py`` does, and removes the stopped start's
folder. It screened seeds 4 to 96 and 121 to 140, 113 seeds, three or five
at a time beside the draws. Stopped starts are not draws and are not counted
below. For the first six seeds drawn in full (17, 9, 4, 125, 128 and 33), the
full draw had the same 112 windows as the screened start.

The seeds were then run through in full, up to five side by side at
``-j 3`` each, with ``make drc-draws DRAW_LEVEL=prf_top DRAW_SEEDS=N
THREADS=3``. The first eleven were picked in turn, each for the most
windows not yet drawn among the seeds screened by then. After them, 72
windows were still undrawn, and no screened seed held more than 19 of them.
A greedy choice over all 113 screened seeds needed 16 more draws to reach
them all; a choice led by the windows that the fewest seeds hold, repeated
with random ties and pruned of redundant seeds, needed 15, which were run
in the order of what each adds. Every draw read the top's layout of
release 1.0.1, the same as release 1.0 (DEF MD5 6bd83265, GDS MD5
dc0a1e59).

====  =======  ====  ======  =======  ======  ========  =========  =======
seed  windows  new   result  markers  stock   DRC time  wall time  covered
====  =======  ====  ======  =======  ======  ========  =========  =======
17    112      39    pass    0        46,401  2,901 s   48.4 min   283
9     112      29    pass    0        44,847  2,709 s   45.2 min   312
4     112      24    pass    0        46,236  2,801 s   46.7 min   336
125   112      27    pass    0        44,755  3,547 s   59.1 min   363
128   112      24    pass    0        45,077  3,782 s   63.1 min   387
33    112      22    pass    0        45,863  3,657 s   61.0 min   409
24    112      19    pass    0        46,243  2,915 s   48.6 min   428
50    112      18    pass    0        45,066  2,860 s   47.7 min   446
70    112      16    pass    0        45,462  2,981 s   49.7 min   462
32    112      13    pass    0        45,530  2,881 s   48.0 min   475
34    112      12    pass    0        45,762  2,991 s   49.9 min   487
129   112      10    pass    0        45,297  2,532 s   42.2 min   497
36    112      9     pass    0        45,925  2,452 s   40.9 min   506
85    112      8     pass    0        44,515  2,502 s   41.7 min   514
138   112      7     pass    0        44,987  2,546 s   42.5 min   521
43    112      6     pass    0        46,060  2,648 s   44.2 min   527
131   112      6     pass    0        44,635  2,685 s   44.8 min   533
96    112      5     pass    0        44,594  2,572 s   42.9 min   538
88    112      5     pass    0        46,520  2,735 s   45.6 min   543
44    112      4     pass    0        46,224  2,578 s   43.0 min   547
42    112      4     pass    0        44,501  2,642 s   44.1 min   551
26    112      2     pass    0        45,248  2,542 s   42.4 min   553
19    112      2     pass    0        45,853  2,588 s   43.1 min   555
75    112      2     pass    0        45,132  2,500 s   41.7 min   557
29    112      1     pass    0        45,561  2,651 s   44.2 min   558
54    112      1     pass    0        46,864  2,511 s   41.9 min   559
====  =======  ====  ======  =======  ======  ========  =========  =======

Every draw passed with no marker outside the stock rules, as the draws
before them did. The stock markers differ between draws only because the
windows differ; they are not judged by the sign-off, and we did not read
them. The ``covered`` column counts the windows drawn at least once by the
whole sign-off run, the four draws above and the draws of this table up to
its row.

The windows of each draw of this table:

.. code-block:: text

   17    6 19 25 33 35 38 39 40 46 56 63 65 68 70 77 82 85 90 91 101 103 116 120 125 127 128 136 152
         155 176 183 192 193 201 202 206 211 216 223 229 233 241 245 252 255 261 264 276 279 305 314 323 338 340 350 360
         365 375 377 384 392 394 396 400 401 419 429 458 460 461 465 468 472 476 493 496 499 519 522 523 524 525 526 527
         528 529 531 533 534 535 536 537 538 539 540 541 542 543 544 545 546 548 549 550 551 552 553 554 555 556 557 558
   9     4 21 34 39 42 48 59 77 97 100 101 102 103 104 123 142 143 146 156 169 184 186 188 189 192 201 207 208
         220 234 246 251 252 267 272 273 280 290 306 309 322 327 328 329 332 333 355 359 364 367 376 377 379 381 390 394
         396 398 399 400 401 428 430 438 449 451 456 460 462 463 465 468 475 480 520 521 522 523 524 525 526 527 528 529
         530 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 548 549 550 551 552 553 554 555 556 557 558
   4     0 39 50 58 68 74 79 85 100 103 107 118 124 126 127 135 140 143 144 145 146 168 169 182 187 189 191 203
         206 221 222 224 227 230 234 237 241 250 252 253 259 262 265 270 285 311 315 320 326 328 330 335 338 373 383 394
         395 397 400 401 402 408 416 420 441 446 455 462 464 465 466 472 474 480 481 483 492 506 520 522 526 527 528 529
         530 531 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 548 549 550 551 552 553 554 555 556 557 558
   125   11 12 13 22 35 36 39 40 58 77 78 88 90 91 103 115 117 118 122 126 127 131 138 155 157 179 181 184
         195 200 201 202 208 246 251 255 258 266 270 289 296 297 307 317 325 327 330 332 337 338 342 350 354 380 382 389
         395 397 398 400 401 402 434 441 450 454 459 468 487 491 493 506 516 519 520 521 522 523 525 526 527 528 529 530
         531 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 548 549 550 551 552 553 554 555 556 557 558
   128   13 16 23 27 29 30 43 57 60 66 68 90 101 103 108 110 116 122 123 124 127 135 136 140 141 143 150 155
         156 158 168 169 179 186 187 191 199 200 227 229 231 239 243 245 248 249 250 252 270 279 286 298 311 312 317 328
         329 330 332 344 356 363 367 376 390 393 394 395 399 416 421 423 458 463 465 477 479 488 493 508 520 521 522 524
         525 526 527 528 529 531 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 548 552 553 554 555 556 558
   33    11 13 19 25 38 39 53 57 60 76 77 83 93 98 103 107 114 121 122 123 129 133 135 156 178 181 182 190
         200 204 205 208 218 220 228 229 238 256 257 260 277 278 279 286 315 324 327 329 335 358 376 389 390 391 393 394
         396 397 401 403 413 415 444 451 455 459 460 465 482 484 489 494 498 506 512 520 521 522 523 524 525 526 527 528
         529 530 531 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 549 550 551 552 553 554 555 556 557 558
   24    5 16 25 26 28 33 38 39 44 51 54 56 90 102 121 122 123 128 134 142 155 169 174 175 179 184 191 195
         198 199 226 233 249 250 251 254 260 266 282 286 293 298 299 302 328 329 330 340 369 371 380 390 395 397 398 400
         401 402 411 416 440 457 459 460 461 465 470 480 483 504 507 511 515 518 520 521 522 523 524 525 526 527 528 529
         530 531 532 533 534 536 537 538 539 540 541 542 543 544 545 546 547 548 549 550 551 552 553 554 555 556 557 558
   50    13 20 29 44 64 91 93 95 104 109 116 118 120 140 142 155 170 184 190 192 196 199 205 207 228 246 251 253
         257 266 270 285 298 299 313 329 332 333 335 338 342 350 353 372 376 380 386 389 390 394 396 398 401 402 407 414
         424 430 434 451 454 459 463 464 466 468 469 478 480 481 486 492 494 501 506 510 514 520 522 525 526 527 528 529
         530 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 548 549 550 551 552 553 554 555 556 557 558
   70    2 7 26 27 36 41 46 57 60 61 101 104 105 114 119 121 122 125 127 141 142 178 185 201 218 221 234 243
         246 258 259 266 270 272 276 279 280 285 299 301 305 311 313 320 321 330 332 333 334 339 343 346 349 350 351 352
         361 368 376 377 389 392 395 396 401 405 409 416 427 429 442 459 461 465 467 505 516 520 521 523 524 527 528 529
         530 531 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 549 550 551 552 553 554 555 556 557 558
   32    8 13 39 40 49 56 62 74 84 88 93 104 118 122 125 127 128 137 142 143 153 155 156 173 184 188 191 200
         205 217 219 249 254 257 261 264 266 267 269 270 271 273 283 285 291 295 299 304 305 306 308 325 330 331 333 336
         363 367 376 378 389 392 399 400 401 406 407 415 447 460 462 465 466 467 477 480 494 506 520 523 525 526 527 528
         529 531 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 549 550 551 552 553 554 555 556 557 558
   34    1 12 13 14 16 18 42 68 70 77 91 116 126 130 142 151 163 164 168 178 181 182 183 185 186 188 199 205
         219 220 232 245 251 253 256 258 262 263 264 276 303 329 330 332 336 338 344 349 351 357 360 364 370 371 394 398
         411 416 422 426 428 432 436 438 441 455 459 461 462 465 484 499 501 502 504 521 522 523 524 526 527 528 529 530
         531 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 548 549 550 551 552 553 554 555 556 557 558
   129   11 30 38 48 51 54 82 90 93 101 104 106 112 118 122 124 129 135 140 156 165 168 171 181 186 192 195 200
         208 209 212 213 216 220 221 224 233 255 256 258 266 273 291 296 298 300 305 310 311 320 325 327 336 338 363 386
         394 395 396 398 399 407 416 430 441 442 457 460 461 465 466 467 474 480 481 485 486 503 521 522 525 526 527 529
         530 531 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 548 549 550 551 552 553 554 555 556 557
   36    12 15 32 38 67 69 72 90 96 103 107 116 117 123 125 139 153 155 159 166 169 182 185 187 190 194 205 207
         208 213 216 242 246 249 250 252 265 266 272 273 276 299 316 318 323 326 329 331 332 334 336 337 341 350 363 366
         390 392 393 394 396 420 428 457 460 464 467 468 476 483 488 506 507 513 520 521 522 523 524 525 526 527 528 529
         530 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 548 549 550 551 552 553 554 555 556 557 558
   85    0 5 10 12 13 22 35 39 57 59 102 103 107 112 115 122 124 126 134 138 142 152 169 175 181 191 201 202
         205 225 239 247 248 251 254 264 268 270 271 273 285 298 299 304 311 322 330 335 350 351 355 362 364 373 386 392
         395 396 397 410 428 437 438 442 457 461 462 464 465 467 473 474 480 494 497 507 518 520 521 522 523 524 525 526
         527 528 529 530 533 534 535 536 537 539 540 541 542 543 544 545 546 548 549 550 551 552 553 554 555 556 557 558
   138   0 12 18 25 26 38 43 46 47 48 58 70 73 90 92 103 113 114 116 117 126 129 134 136 139 143 146 147
         154 156 157 161 168 181 189 200 208 216 230 251 270 272 281 313 314 324 326 328 329 330 333 339 353 376 392 395
         398 401 404 413 417 424 429 448 454 459 461 462 463 465 481 488 490 494 506 520 521 522 523 524 525 526 527 528
         529 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 548 549 550 551 552 553 554 555 556 557 558
   43    12 14 17 22 27 29 37 43 46 50 51 52 76 83 91 103 111 116 119 121 125 128 131 140 142 154 168 186
         190 207 211 221 234 248 249 258 259 265 271 276 286 292 297 299 300 313 314 316 317 322 325 330 331 333 338 347
         352 379 388 391 396 397 398 400 401 402 425 445 456 460 472 480 482 510 520 521 523 524 525 526 527 528 529 530
         531 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 548 549 550 551 552 553 554 555 556 557 558
   131   12 49 55 75 76 78 88 103 112 115 116 117 127 135 156 168 171 186 190 193 196 197 202 208 212 220 221 224
         226 234 235 251 252 258 264 267 268 274 283 286 289 298 305 311 317 319 326 327 330 331 332 333 336 341 346 350
         353 376 385 386 392 395 396 397 420 429 439 452 455 456 459 462 463 482 496 516 520 521 522 523 525 526 528 529
         530 531 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 548 549 551 552 553 554 555 556 557 558
   96    8 25 51 65 86 90 99 100 106 112 122 127 128 133 135 136 162 166 177 183 186 189 192 195 198 199 208 220
         221 240 241 246 250 258 260 264 270 272 299 302 305 320 326 329 330 335 336 341 350 369 382 384 390 394 395 398
         400 401 403 415 416 422 441 442 456 460 464 465 466 468 481 487 489 493 494 506 521 523 524 525 526 527 528 529
         530 531 532 533 534 535 537 538 539 540 541 542 543 544 545 546 547 548 549 550 551 552 553 554 555 556 557 558
   88    3 29 31 57 63 72 78 87 91 92 113 114 120 126 132 135 137 141 143 148 152 155 156 181 184 185 191 192
         201 210 216 233 246 249 252 255 256 266 270 289 302 309 313 321 330 334 338 339 345 361 365 366 379 383 393 394
         396 397 398 400 401 408 415 433 434 439 441 446 454 457 459 465 475 480 499 509 510 512 519 520 521 522 523 524
         525 526 527 531 532 534 535 536 537 538 539 540 541 543 544 545 546 547 548 550 551 552 553 554 555 556 557 558
   44    11 12 38 39 44 78 81 86 89 90 116 117 118 119 120 126 129 130 140 141 143 169 184 185 186 187 189 190
         193 199 200 202 208 216 228 229 248 250 251 252 256 262 264 265 268 279 280 283 287 311 324 326 327 338 347 350
         353 384 387 389 393 394 396 397 415 433 446 458 460 461 465 466 491 493 495 506 516 517 520 521 523 524 526 527
         528 529 530 531 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 549 550 551 552 554 555 556 557 558
   42    9 14 16 18 21 25 34 39 40 48 51 55 76 80 83 89 103 110 112 116 123 124 125 126 128 130 135 137
         139 140 141 142 152 155 181 185 199 229 233 234 239 242 249 250 257 258 272 280 295 319 327 329 331 332 354 359
         374 385 392 396 412 414 415 418 429 457 461 465 467 476 481 484 489 494 500 506 520 522 523 524 525 526 528 529
         530 531 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 548 549 550 551 553 554 555 556 557 558
   26    12 26 27 29 71 74 91 114 117 118 121 125 126 127 128 130 156 171 173 175 179 185 186 189 216 220 237 249
         255 266 270 275 279 283 286 287 299 312 325 327 333 336 346 349 350 351 361 364 376 394 397 399 403 416 422 428
         433 435 441 443 455 456 460 462 463 464 468 470 480 481 487 493 506 510 520 521 522 523 524 525 526 527 528 529
         530 531 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 548 549 550 551 552 553 554 555 556 557 558
   19    6 7 8 15 38 44 48 52 65 84 85 90 94 95 103 109 113 122 124 125 127 128 148 164 167 168 171 181
         187 191 201 221 246 248 249 250 255 262 264 274 286 288 312 330 331 337 350 361 363 364 368 376 382 389 390 392
         393 396 402 422 438 459 460 465 477 482 484 491 493 494 506 507 513 520 521 522 523 524 525 526 527 528 529 530
         531 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 548 549 550 551 552 553 554 555 556 557 558
   75    0 3 12 17 26 35 44 45 51 53 57 64 90 104 107 119 124 127 130 132 135 141 155 156 181 184 187 192
         195 200 221 230 246 255 264 265 270 271 283 284 303 325 328 329 330 332 335 343 351 358 364 367 377 391 392 394
         395 399 411 416 428 435 442 457 458 460 461 462 464 468 480 489 493 498 511 518 521 522 523 524 525 526 527 529
         530 531 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 548 549 550 551 552 553 554 555 556 557 558
   29    23 24 34 38 55 56 58 63 65 78 100 103 104 114 116 126 153 155 166 168 170 171 173 178 180 185 193 203
         218 229 233 246 264 268 269 270 271 279 285 288 298 300 308 327 330 333 335 336 341 350 357 358 364 371 373 376
         380 391 393 399 405 410 418 428 447 453 454 458 461 465 466 480 502 506 510 519 521 522 523 524 525 526 527 528
         529 530 531 532 533 534 535 536 538 539 540 541 542 543 544 545 546 547 548 549 550 551 552 553 554 555 556 557
   54    7 13 26 41 58 62 76 77 80 83 102 118 120 123 131 160 169 170 183 184 188 189 190 192 206 208 210 212
         219 221 223 254 256 266 273 285 286 308 311 318 321 325 328 329 330 331 336 376 386 387 392 393 394 395 398 399
         400 401 403 408 413 415 416 427 443 449 460 461 463 465 474 483 497 505 506 517 520 522 523 524 525 526 527 528
         529 530 531 532 533 534 535 536 537 538 539 540 541 542 543 544 545 546 547 550 551 552 553 554 555 556 557 558

After them, no window of the top is left undrawn.

``make drc-windows DRAW_LEVEL=prf_top`` over the whole sign-off run of
the working tree (commit 29494db's layout, as release 1.0.1's) and all 29 seeded draws (exit 0):

.. code-block:: text

   die 127.386 x 424.710 um, 13 x 43 windows of 9.799 x 9.877 um, index = row * 13 + column from the south-west corner
   covered 559 of 559 windows
   never drawn: none
   control region: 39 of 39 windows drawn (per draw: 38 34 38 32 34 36 37 34 39 35 38 38 36 37 34 37 37 38 34 36 38 34 35 36 35 36 35 33 38 36)
   channel: 156 of 156 windows drawn (per draw: 35 41 32 36 30 36 31 32 28 36 34 31 26 38 39 35 31 39 39 32 36 40 32 38 32 37 33 34 33 37)
   bump pad: 240 of 240 windows drawn (per draw: 39 46 38 49 37 44 36 36 38 37 46 36 43 40 40 43 40 35 40 39 33 44 41 39 37 44 45 49 46 41)

   draws per window, north at the top ('.' never drawn)
    42 + + + + + + + + + + + + +
    41 + + + + + + + + + + + + +
    40 + + + + + + + + + + + + +
    39 4 1 1 5 2 2 2 1 1 4 2 4 5
    38 + 1 2 2 2 3 1 2 3 1 2 2 +
    37 9 4 4 4 1 2 3 3 4 1 3 3 9
    36 + 1 2 1 3 1 4 2 3 3 1 1 +
    35 5 6 9 6 + + + 9 8 8 + 9 6
    34 5 2 1 1 3 2 2 2 1 4 1 2 5
    33 5 3 1 1 4 3 4 2 1 5 2 1 +
    32 + 1 4 1 4 1 4 1 2 2 1 2 9
    31 7 2 2 1 3 3 2 2 3 1 3 2 9
    30 8 5 + 9 + + + + + + + + 7
    29 6 3 3 4 2 5 2 4 3 5 3 1 9
    28 9 3 3 4 3 2 1 3 1 4 1 3 +
    27 6 2 4 2 2 1 2 3 2 2 4 1 5
    26 9 4 2 4 2 2 2 1 3 3 2 3 +
    25 8 7 + 8 + + 8 + + 3 7 + 4
    24 3 7 4 2 3 4 2 2 4 3 3 2 5
    23 + 3 1 3 3 2 6 2 1 3 2 1 +
    22 + 2 3 3 1 3 1 1 1 2 2 2 9
    21 7 3 1 5 1 1 7 4 1 2 5 1 9
    20 5 3 4 1 + 8 + 5 5 3 + 6 6
    19 1 6 + + + 9 5 6 9 7 6 8 4
    18 7 1 1 2 1 3 1 3 3 2 1 3 +
    17 + 2 2 3 1 2 2 3 6 3 1 1 7
    16 + 1 2 2 3 2 1 1 7 1 3 4 9
    15 5 2 2 2 7 9 7 5 2 1 8 3 5
    14 4 5 9 + + 7 5 + 7 9 8 5 3
    13 + 3 6 1 3 1 3 2 1 4 4 1 +
    12 + 2 1 1 1 1 1 2 2 1 3 1 9
    11 7 1 2 3 1 2 1 2 1 4 3 3 +
    10 7 4 4 2 4 + 4 4 2 3 7 8 9
     9 6 9 4 8 7 + 7 + 9 + + + 6
     8 + 1 2 5 1 2 2 1 5 5 6 3 +
     7 7 2 4 1 2 1 1 1 1 5 5 4 +
     6 6 2 3 1 2 4 2 3 2 3 3 3 +
     5 6 1 1 4 2 3 2 3 2 3 1 5 6
     4 2 3 2 3 4 6 5 3 4 1 2 4 2
     3 + 4 3 2 3 5 1 4 1 5 2 2 7
     2 7 4 1 6 2 1 1 2 3 5 2 2 +
     1 8 3 3 4 2 3 2 1 2 3 2 2 8
     0 6 1 2 4 1 2 2 4 3 1 1 4 +

What is unchecked
-----------------

- Every window of both dies has been drawn at least once, each in a draw
  that passed. A window is judged as the sign-off clips it: the vias of
  M7 and above, and the pads' straps against the vias below them, are
  checked only inside drawn windows, and every window now is one.
- The window of a GDS file is inferred from its vias. A window holding no
  V1 to V4 via would stop the listing, which has not happened.
- The listing was seen to fail on a draw folder with a ``report.json`` and
  an empty ``drc/`` (``no window GDS in drc/``, exit 1).
- The screening stops a start and reads its windows; it judges nothing. A
  seed's windows in a full draw equalled its screened windows for the six
  seeds compared.
- The stock markers are not judged by the sign-off and were not read here.
