Release 1.2
===========

Release 1.2 holds the block in two speed grades with one function, that of
release 1.1 (doc/interface.rst, ``ID`` version 2):

- **850 MHz** (``clk`` 1.176 ns at SS) is release 1.1 as signed off: the
  frozen tile and top of release 1.0.1 with engineering change 1 made as an
  ECO on the top. ``make`` rebuilds it to the MD5s of
  ``handoff/manifest.txt`` and ``handoff/release-1.1/manifest.txt``, and
  none of its inputs has changed since release 1.1's commit 90ac97a
  (``make release-inputs``, run in CI).
- **950 MHz** (``clk`` 1.052 ns at SS) is a new synthesis and layout of both
  levels from the same sources, built beside it in ``build/prf_tile_950``
  and ``build/prf_top_950``. Its views are pinned by
  ``handoff/release-1.2/manifest.txt``.

The two grades have the same ports, pin sides, modes, scan chains and
levels. The 950 MHz grade's tile is 113.238 x 45.36 um against 113.13 x
45.09 um, because its synthesized cell area is 0.80% larger, and its top is
127.494 x 427.14 um against 127.386 x 424.71 um. Both stay within the locked
outline goals.

What the grade changes
----------------------

The budgets and the levers are derived in doc/grade-950.rst and the runs
that decided them are in runs/grade_950_closure.rst. In short:

- **Constraints** (``constraints/prf_*_950_*.sdc``). ``clk`` at 1052 ps and
  the six crossing bounds at 1052 ps in both modes. The tile takes 80 ps more
  of the ``wr_valid`` path (700 ps outside it instead of 780) and holds its
  share of the scan outputs' path to 30% of the period.
- **Clock tree of the tile.** Each of the 112 row gates is an ``ICGx3`` in
  SLVT and drives its 16 flops without a tree buffer, so it leads them by
  one gate delay. Every flop is still behind exactly two gates.
- **SLVT by query.** SLVT is barred from the flow's own repair, and scripted
  stages after the tree and on the routed layout swap the cells of failing
  paths, listing each. The block has 2,419 SLVT cells (1.4%) and 0.373 mW of
  added leakage at SS.
- **Top.** The tiles' scan outputs take the trunks' layers, M6 and M7.
- **Sign-off** (``signoff/prf_tile_950.toml``, ``signoff/prf_top_950.toml``).
  The locked limits of each level unchanged, the goal ``period_ns`` at most
  1.052, the grade's own planted faults and the text views of release 1.2.

No RTL change was needed, and the bench is equal to its locked copy.

Sign-off
--------

The release commit is c17a7c4. Its run of ``make signoff`` from a clean
checkout ended with exit 0 in 98 minutes and gave SIGNOFF PASS with the
release bars at all five configurations: the tile (30 checks), the frozen
top (32) and the ECO's top (33) of release 1.1, and the grade's tile (30)
and top (32). The three manifests matched MD5 for MD5, and the own checks of
both grades passed. It is recorded in runs/release_1_2.rst.

What stays open
---------------

- Flat hold at FF has 3.1 ps of margin at the 950 MHz grade, and its port
  registers lie within 49.1 ps of their mean at SS against a limit of
  52.6 ps. Both come from the tile's flops behind the row gates being
  clocked earlier than its operand and address flops.
- The top of the 950 MHz grade takes SLVT on every routed path within 45 ps
  of a miss, as a margin for flat timing, not from a flat analysis.
- The open items of release 1.1 stand (README, section "Status").
