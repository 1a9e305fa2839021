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

Still to do
-----------

- The clean-checkout run of ``make signoff`` on a release commit, which
  rebuilds and signs off every release, release 1.5 after release 1.4, and
  its record here.
- The release commit itself, named in the README and the release notes once
  that run has passed.
