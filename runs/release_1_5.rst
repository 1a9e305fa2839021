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
in 661 s and on ``6130aec`` in 713 s, with the lock, design and bench checks
of the three configurations, the change's patches, specification patch and
deliberate bugs, and the synthesis of both base levels and of the patched
top.

Still to do
-----------

- The clean-checkout run of ``make signoff`` on a release commit, which
  rebuilds and signs off every release, release 1.5 after release 1.4, and
  its record here.
- The release commit itself, named in the README and the release notes once
  that run has passed.
