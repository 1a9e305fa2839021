Release 1.0
===========

Release 1.0 of ``prf_top`` is commit ccfcfd3, the commit that carries this
note; it was also tagged ``release-1.0``, but a tag need not travel with a
copy of the repository, so the commit names the release. It holds the capability register file and operand bypass of
one core: 112 physical registers of 128 bits and a tag, eight read ports,
four write ports and eight forwarded result buses, built in ASAP7 for
850 MHz at SS as eight 16-bit tiles under a top. ``make signoff`` from a
clean checkout of this commit rebuilds both levels and their hand-off views,
passes every check of the project's own and gives SIGNOFF PASS at both
levels with the release bars. The record of that run, with the MD5 of every
view against the manifest, is ``runs/release_1_0.rst``.

The RTL has been frozen since commit 29494db, and ``rtl/`` is as commit
0788acd left it.

Closed
------

Every target of the specification is met, by sign-off or by the project's
own checks, each of which sign-off sees fail on a planted fault:

- Timing at 850 MHz at SS and hold at every corner, in each level's
  sign-off and flat across both levels (``make flat-timing``).
- Port budgets against the block's mean clock arrival, and port registers
  within 5% of the period of their mean.
- Throughput of 8 operands and 4 writes a cycle.
- The outline goals: the tile within 5,150 um2 and the top within
  54,650 um2.
- Static IR drop within each level's share.
- Idle and half-load power against full load at TT, SS and FF, with and
  without glitch power.
- SLVT share, gated flops, scan shift through all 38 chains, four-state
  reset and the ``GATE_FORCE`` latency.

The README's status table gives the figures and the runs behind them.

Since the previous sign-off (commit 7f1c73a):

- Flat hold at FF rose from +1.9 ps to +11.0 ps. The top's flow now
  repairs the core's inputs against the block's mean clock arrival, which
  the tiles' registers bring 5.8 ps earlier than the top's own
  (``runs/flat_hold.rst``).
- The hand-off views of both levels are committed in ``handoff/`` and held
  equal to the built ones by sign-off (``runs/handoff_views.rst``).
- The project's own checks run on the final netlists and are planted as
  sign-off faults (``runs/planted_faults.rst``).
- The DRC deck was drawn on further windows of both levels
  (``runs/drc_windows.rst``).
- The GDS of both levels is written with zero dates, so that a rebuild
  repeats its MD5 and the manifest holds.
- The scan chain order of both levels is among the hand-off views.

Size
----

The plan estimated 26,000 cells a tile and 9,000 in the top, 217,000 in
all. The built block has 18,337 cells a tile and 16,339 in the top, 163,035
in all, at the largest accepted register count of 112. The planned size was
corrected to the measured count. No logic was added to reach the estimate,
and none was cut.

Open
----

- Three mutants survive that no short run of the testbench can show: the
  carry of an idle counter at 2^24 idle cycles, a row gate of tile 4
  clocked on the inverted clock, which the bypass hides at every port, and
  the tile gate's test enable stuck at 1, which changes power only
  (tb/README.rst).
- The DRC deck judges a sample of each die's windows. All 60 of the tile's
  windows have been drawn over four draws, and 244 of the top's 559 over
  four, every draw clean (``runs/drc_windows.rst``).
- Glitch power is measured with ideal clocks and without the conditional
  arcs of the cells (doc/power.rst).
- The top's Liberty view is up to 8.5 ps optimistic on the clock-to-output
  of the AHB outputs at SS, because it takes the block's own port wire as
  load (doc/integration.rst).
- The tile's row groups are spread over the tile rather than laid in the
  plan's columns, which overflowed global routing in every form tried.
- The ``GATE_FORCE`` latency is checked in zero-delay RTL simulation only.
- ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
