Release 1.1
===========

Release 1.1 of ``prf_top`` is release 1.0.1 with engineering change 1: the
AHB-Lite slave answers ERROR to every transfer to an offset that holds no
register, and ``ID`` reads version 2. The change is an ECO on the signed-off
top (doc/eco-1.rst), so the tiles, their GDS and views, the clock tree, the
scan chains, the ports and every wire and via on M6 to M9 are those of
release 1.0.1. The interface of release 1.1 is doc/interface.rst.

The frozen design keeps its RTL and scripts, and ``make`` still rebuilds
release 1.0.1 to the MD5s of ``handoff/manifest.txt``. The changed top is
built from it by ``make eco``, and its views by ``make handoff-eco``, with
the MD5s pinned in ``handoff/release-1.1/manifest.txt``.

What changed
------------

- **RTL** (``eco/rtl.patch``). An unmapped offset enters the first of the
  two ERROR states of the ``SNAPSHOT`` answer, qualified by the same
  address-phase accept. ``ID_VALUE`` ends in 2. No register is added.
- **Testbench and model** (``eco/bench.patch``, ``eco/model.patch``). A
  second slave on the bus with 0 to 3 wait states, IDLE cancels in the
  second ERROR cycle, a fabric reset in each ERROR cycle, back-to-back and
  mixed transfers, and the boundary offsets ``0x00C``, ``0x014``,
  ``0x0FC``, ``0x134`` and ``0xFFC``. Each new check fails on a deliberate
  bug of ``eco/checks`` (``make eco-bench-checks``, 20 outcomes as
  expected), and the model replays the AHB trace of five runs
  (``make eco-trace-check``).
- **Layout** (``flow/eco``). 33 cells added, 6 removed, none moved, 96 nets
  routed on M2 to M5 in a session of their own and spliced into the frozen
  layout (runs/eco_1.rst).
- **Sign-off** (``signoff/prf_top_eco.toml``). The locked limits of the top
  unchanged, a ``[frozen]`` table against the frozen top's final layout,
  the ECO's own goals, four planted faults of its own checks, and the text
  views of release 1.1.

Sign-off
--------

The release commit is 90ac97a. Its run of ``make signoff`` from a clean
checkout ended with exit 0 and gave SIGNOFF PASS with the release bars at
the tile (30 checks), the frozen top (32) and the changed top (33), with
both manifests matched MD5 for MD5. It is recorded in runs/release_1_1.rst,
with the two attempts before it, which failed the ECO's ``record`` and then its ``rebuilt`` check on
bookkeeping alone (a power figure recorded without the tiles, and a
manifest that named an older commit of the ECO's scripts). In both, the
tile and the frozen top gave SIGNOFF PASS with the release bars, both
manifests matched every MD5, and the ECO's sign-off passed every other
check, ``frozen``, ``goals``, ``equiv``, ``rtl``, ``drc`` and its four
planted faults among them.

What stays open
---------------

- One dead gate of the old read logic stays in the ECO, with its output
  unconnected, because one of its inputs is wired on M6.
- Power at TT and FF was not measured again on the changed top.
- The other open items of release 1.0.1 stand (README, section "Status").
