Release 1.0.1
=============

Release 1.0.1 of ``prf_top`` is commit 188c206. It changes no RTL and no
layout script: the layouts of both levels are those of release 1.0 (commit
ccfcfd3), and their DEF and GDS keep their MD5. ``make signoff`` from a
clean checkout of commit 188c206, with an empty build folder and the
specification's locked limits beside the checkout, rebuilds both levels and
their hand-off views, passes every check of the project's own and gives
SIGNOFF PASS at both levels with the release bars. The record of that run,
with the MD5 of every view against the manifest, is
``runs/release_1_0_1.rst``.

The RTL has been frozen since commit 29494db, and ``rtl/`` is as commit
0788acd left it.

Changes since release 1.0
-------------------------

- **The top's timing model is written flat** (``flow/prf_top/write_views.tcl``),
  from the routed netlists and parasitics of the top and all eight tiles,
  one corner a session. Written over the tiles' own models, as in 1.0, the
  early clock-to-output arcs of the operand outputs were up to 2.15 ps
  optimistic at SS, and the setup arcs of the scan inputs into the tiles
  1.15 ps: the tile's lumped pin capacitance loses the resistive shielding
  of the nets across its edge. The LEF, DEF and GDS did not change.
- **Every port of both views is held against flat timing.** ``make
  handoff-arcs`` times all 2,381 signal ports of the top and 455 of the
  tile flat and through the level's Liberty view in a harness, as a chip's
  timer reads it, at SS and FF, and fails on any arc more than 1 ps
  optimistic. The largest optimism is now 0.79 ps at the top and 0.47 ps at
  the tile (``runs/handoff_views.rst``). It runs at ``make signoff`` and is a
  planted fault of the top's sign-off.
- **The AHB outputs were never optimistic.** The 8.5 ps reported in 1.0
  came from the old sample comparison, which looked the arcs up at the
  external load without the output pin's own capacitance, which the timer
  adds. Read by the timer, the 1.0 view was within 0.35 ps of flat timing on
  all 34 AHB outputs.
- **Netlists and Liberty left the repository.** ``handoff/`` now holds the
  LEF, SDC, scan chain and bump files and the manifest. ``make handoff``
  builds the routed netlists and Liberty views with the GDS, DEF and SPEF,
  and the committed manifest, held by sign-off, gives their MD5.
- **The testbench drives late inputs** in four of its twelve runs: every
  input but the clocks, resets and scan inputs holds its complement until
  60% of the cycle. A storage row clocked on the inverted clock now stores
  the decoy, and the sign-off's mutant draw at the top catches it (29 of 30
  mutants, 20 of 20 in control logic).
- **Own runs for the two other survivors** (``make mutant-runs``): a bench
  that deposits the idle counters just below the carry into bits 31:24 and
  reads ``SNAPSHOT`` on both sides of it, and one that counts every tile's
  gated clock over idle cycles. Each passes on the RTL and fails on its
  mutant, as does the late-input bench on the row-clock mutant
  (tb/README.rst).
- **The top's DRC draws** now reach all 559 of its windows, all clean: 26
  further draws with seeds chosen from 113 screened ones
  (``runs/drc_windows.rst``).
- ``tb/runs.txt``, a list of the bench's runs that nothing read, is gone;
  the runs are the plusargs in ``designs/*.json``.
- Releases are named by their commit. Release 1.0 is commit ccfcfd3.

Closed
------

Every target of the specification is met, by sign-off or by the project's
own checks, each of which sign-off sees fail on a planted fault. The
README's status table gives the figures and the runs behind them.

Of what release 1.0 left open, these are closed:

- No arc of either level's Liberty view is more than 1 ps optimistic
  against flat timing, on any port at SS or FF.
- The row gate on the inverted clock is caught by the sign-off's own
  mutant draw, and the other two survivors by runs of their own.
- The netlists and Liberty files are out of the repository and pinned by
  the manifest.

Open
----

- One mutant of each level's sign-off draw survives: the idle counter's
  carry into bits 31:24 at the top and the tile gate's test enable stuck at
  1 at the tile. The sign-off's bench may not reach inside the design and
  has twelve runs at most, all in use, so neither can be shown there; each
  fails its own run (``make mutant-runs``), which is an RTL run at zero
  delay (tb/README.rst).
- The DRC deck judges each window as the sign-off clips it, so the vias
  of M7 and above are checked window by window. Every window of both dies
  has been drawn and passed, but the sign-off's own run at a release draws
  a sample (``runs/drc_windows.rst``).
- The views were held against flat timing at one slew and one load, at SS
  and FF, in the functional mode; the TT views and the shift mode were not
  compared (``runs/handoff_views.rst``).
- Glitch power is measured with ideal clocks and without the conditional
  arcs of the cells (doc/power.rst).
- The tile's row groups are spread over the tile rather than laid in the
  plan's columns, which overflowed global routing in every form tried.
- The ``GATE_FORCE`` latency is checked in zero-delay RTL simulation only.
- ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
- No locked limit was found to misstate the requirements.
