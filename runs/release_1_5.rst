Release 1.5 runs
================

The release commit is ``5aa1560``. This record holds the runs of release
1.5 with the release bars in development, the comparison of its views with
flat timing, and the clean-checkout run of the release commit.

Release bars in development
---------------------------

On commit ``401d0fa`` (layouts of ``663fc86``: tile DEF 09cba55a, top DEF
ff5a5509, change DEF 1770485c), after the hand-off views were gathered and
copied (``make r15-handoff-copy``) and the change's DRC draw with seed 3 was
made, the three configurations of release 1.5 were signed off one after the
other with ``--release``:

.. code-block:: text

   SIGNOFF PASS prf_tile_spare: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS prf_top_spare: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS prf_top_eco2: 33 passed; not applicable: antenna

The change's run held the 12 committed text views and lists of
``handoff/release-1.5/`` equal to the gathered ones and caught its planted
faults with the release bars. Every own check of the base
(``make spare-own-checks``, ``make spare-power-seeds``) and of the change
(``make eco2-own-checks``, ``make eco2-power-seeds``) passed on the same
layouts (Spare-cell base of release 1.5; Engineering change 2 on the
spare-cell base).

CI
--

``.ci/run`` from a clean clone with an empty ``HOME`` passed on ``bd15fb6``
in 661 s, on ``6130aec`` in 713 s and on ``dae3bd5`` in 605 s, with the lock, design and bench checks
of the three configurations, the change's patches, specification patch and
deliberate bugs, and the synthesis of both base levels and of the patched
top.

Clean-checkout run of make r15-signoff
--------------------------------------

As a rehearsal of the release run, ``make r15-signoff THREADS=8`` ran from a
clean clone of ``6130aec`` beside the project, with an empty build folder
and an empty ``HOME``. It rebuilt every layout of release 1.5 to the same
file, MD5 for MD5 (tile DEF 09cba55a, base top ff5a5509, change 1770485c),
passed the change's bench, deliberate bugs and trace check, every own check
of the base and the base's power table at TT, and signed off both base
levels with the release bars:

.. code-block:: text

   SIGNOFF PASS prf_tile_spare: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS prf_top_spare: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL prf_top_eco2 (not signed off): 29 passed; failed: gatesim, size, equiv, record; not applicable: antenna
   exit 2 after 2829 s

The change's sign-off failed because ``make r15-signoff`` never synthesized
the patched top, which its ``size``, ``equiv`` and ``gatesim`` checks read
(``files.synth: there is no file build/eco2/synth/prf_top.v``); in
development it had been made by hand. The target now synthesizes it
(``f2af488``). In the same clone, updated to ``f2af488``, the synthesis and
the change's sign-off were then run again and passed (720 s):

.. code-block:: text

   SIGNOFF PASS prf_top_eco2: 33 passed; not applicable: antenna

The rest of the target, the DRC draw with seed 3 and the check of the
changed windows, was not run again in that clone; it had passed in
development on the same layout.

Hand-off views against flat timing
----------------------------------

The views of release 1.5 were first compared with flat timing of the same
layouts on the dev build of ``63f0848``'s parent, whose layouts and views
are those of ``9b1623d`` (tile DEF 09cba55a, change 1770485c, all 12 text
views equal to ``handoff/release-1.5``). ``make r15-handoff-arcs-conditions``
read up to 66.2 ps at the tiles' scan inputs at SS and up to 4.35 fF on
their outputs, inside the span of 5, 20 and 80 ps and 0.5, 4 and 6 fF.

The first comparison failed:

.. code-block:: text

   prf_tile views against flat timing, limit 1.0 ps optimistic: 40 faults: FAIL
   prf_top views against flat timing, limit 1.0 ps optimistic: 0 faults: PASS
   prf_tile func views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 288 faults: FAIL
   prf_tile shift views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 0 faults: PASS
   prf_top func views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 0 faults: PASS
   prf_top shift views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 2592 faults: FAIL

- The tile's faults were all on ``scan_en`` and ``scan_out[0:3]``: arcs in
  the view, no path flat. The tile's model is written with ``scan_en``
  free, and the flat run held it low, so the spare flops that end the
  tile's chains took no clock. The comparison now times a level whose
  model is written so with ``scan_en`` free in the functional mode on both
  sides (``ARCS_FREE_LEVELS``), and the tile passes.
- The top's faults were a fault in the hand-off: the change's top model,
  written with ``scan_en`` held low, had no arc to the 36 scan outputs
  whose chains end on the tiles' spare flops. In shift mode flat timing has
  these paths (setup slack 8,955 to 9,324 ps and hold slack 585 to 915 ps
  at SS over the span), and a chip's shift timing with the model would
  leave them untimed. The top's model is now written with ``scan_en`` free, as
  the tile's is (``63f0848``).

With the models written again and nothing else changed, the three
Liberty files of the top changed MD5 in the manifest, and every other file
of it stayed as it was (the change's DEF 1770485c among them). Both
comparisons then passed:

.. code-block:: text

   prf_tile views against flat timing, limit 1.0 ps optimistic: 0 faults: PASS
   prf_top views against flat timing, limit 1.0 ps optimistic: 0 faults: PASS
   WORST SS func +0.93 ps scan_in[32] setup rise at 80 ps 0.5 fF
   WORST FF func +0.95 ps scan_in[32] setup rise at 80 ps 0.5 fF
   prf_tile func views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 0 faults: PASS
   prf_tile shift views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 0 faults: PASS
   prf_top func views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 0 faults: PASS
   prf_top shift views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 0 faults: PASS

The tile's worst is +0.27 ps (``tile_en`` hold at FF), the top's +0.95 ps
(``scan_in[32]`` setup at 80 ps), and the top's scan outputs lie within
+0.18 ps. In the functional mode with ``scan_en`` free, ``scan_en`` of the
top has a hold slack of -359 ps at SS in both the model and flat timing;
``scan_en`` is held by case analysis in both modes of the sign-off and is
not timed there. ``make r15-signoff`` now runs both comparisons after
gathering the views.

Clean-checkout run of the release commit
----------------------------------------

The release commit is ``5aa1560``: the layout inputs of ``9b1623d`` with the
top's models written with ``scan_en`` free (``63f0848``), the manifest
gathered again, and the comparison above. A run on ``9b1623d`` had been
started and was stopped once the comparison had failed, before it reached
release 1.5.

``5aa1560`` was cloned into a new folder with an empty ``build/`` and the
locked files beside it, and ``make signoff THREADS=8`` ran with an empty
``HOME``. It rebuilt releases 1.0.1 to 1.2 in one make and releases 1.3, 1.4
and 1.5 one after the other in a second, then ran the five power tables
side by side. It ended after 160 minutes 37 seconds (9,637 s) with exit 2,
because release 1.3's table fails that release's own goal at SS for seed 3,
as in release 1.4's run::

    FAIL release-1.3 goal SS seed 3 half / workload = 57.08% (goal 57%)
    lp-power-seeds failed
    make: *** [Makefile:476: signoff] Error 1

Every other step passed.

All twelve configurations ran with the release bars:

==================================  ===============================================  ===========
configuration                       verdict                                          release
==================================  ===============================================  ===========
``signoff/prf_tile.toml``           SIGNOFF PASS, 30 checks                          1.0.1
``signoff/prf_top.toml``            SIGNOFF PASS, 32 checks                          1.0.1
``signoff/prf_top_eco.toml``        SIGNOFF PASS, 33 checks                          1.1
``signoff/prf_tile_950.toml``       SIGNOFF PASS, 30 checks                          1.2
``signoff/prf_top_950.toml``        SIGNOFF PASS, 32 checks                          1.2
``signoff/prf_tile_lp.toml``        SIGNOFF PASS, 30 checks                          1.3
``signoff/prf_top_lp.toml``         SIGNOFF PASS, 32 checks                          1.3
``signoff/prf_tile_r96.toml``       SIGNOFF PASS, 30 checks                          1.4
``signoff/prf_top_r96.toml``        SIGNOFF PASS, 32 checks                          1.4
``signoff/prf_tile_spare.toml``     SIGNOFF PASS, 29 checks, ``goals`` 5 of 5,       1.5
                                    ``faults`` 5 of 5, ``record`` 19 of 19
``signoff/prf_top_spare.toml``      SIGNOFF PASS, 31 checks, ``goals`` 7 of 7,       1.5
                                    ``faults`` 11 of 11, ``record`` 20 of 20
``signoff/prf_top_eco2.toml``       SIGNOFF PASS, 33 checks, ``goals`` 11 of 11,     1.5
                                    ``faults`` 6 of 6, ``record`` 20 of 20,
                                    ``rebuilt`` 12 of 12
==================================  ===============================================  ===========

Every layout came out as in development: release 1.5's tile DEF 09cba55a,
base top ff5a5509 and change 1770485c; release 1.4's e9ec713e and
7e0f9753; release 1.3's 1623951c and 02e22fa1. ``build/handoff_r15`` equals
``handoff/release-1.5`` file for file, the manifest among them (12 of 12).

Release 1.5's figures in that run are those of development: tile setup
+36.2 ps and hold +10.3 ps, base top +45.1 ps and +6.0 ps, change +46.3 ps
and +5.2 ps; ``power_mw`` 3.221 (tile), 30.659 (base top) and 30.660
(change); static IR drop 0.318% (tile) and 1.459% (both tops). Its steps in
``build/r15-signoff.log`` also passed: the bench, specification, deliberate
bugs and trace checks of the change, the base's power table at TT and every
own check of the base, the change's flat timing, reset simulation and masks,
both comparisons of the views with flat timing (0 faults at either level),
the DRC draw with seed 3 and the check of the changed windows.

The power tables of releases 1.1, 1.4 and 1.5 passed at all three seeds
and corners. Release 1.5's base and change both kept review row M3, figure
for figure as in development: the spares take 0.82 to 0.86% of the tiles'
full load and 0.92 to 0.96% of the top's, and full load less the spares
lies +0.69 to +0.98% above release 1.4's reference (limit 1%), the +0.98%
at SS for seeds 1 and 2.

The CI run of ``568654e`` (runs/ci_release_1_5.rst) ran beside this run at
the lowest priority.
