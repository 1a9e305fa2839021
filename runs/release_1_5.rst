Release 1.5 runs
================

Release 1.5 has no release commit yet. This record holds its runs with the
release bars in development, and what remains before the release commit.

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

Still to do
-----------

- The clean-checkout run of ``make signoff`` on a release commit, which
  rebuilds and signs off every release, release 1.5 after release 1.4, and
  its record here.
- The release commit itself, named in the README and the release notes once
  that run has passed.
