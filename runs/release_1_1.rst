Release 1.1 from a clean checkout
=================================

We cloned the repository into an empty folder beside the folder that holds
the specification's locked limits, checked out the release commit, and ran
with an empty ``build`` folder and an empty ``HOME``::

  make signoff THREADS=8

The target rebuilds both levels of release 1.0.1 from the RTL and gathers
their views, holds the views against flat timing, runs the project's own
checks, signs off the tile and then the frozen top with the release bars and
measures the power ratios at SS and FF. It then makes engineering change 1
on the frozen top (``make eco``), runs the testbench of release 1.1 with its
deliberate bugs and model cross-check, gathers and checks the views of
release 1.1, runs the own checks on the changed top, signs it off with the
release bars and measures its power ratios at SS (``eco-signoff``).

Release run, commit 90ac97a
---------------------------

The run of the release commit took 3,844 s (64 minutes) and ended with exit
status 0. A CI run beside it took part of the machine for its first ten
minutes.

.. code-block:: text

   SIGNOFF PASS prf_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS prf_top: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS prf_top_eco: 33 passed; not applicable: antenna

- ``lock`` passed at all three, with the locked limits beside the checkout.
- Release 1.0.1 was rebuilt to its manifest: 27 of 27 MD5s of
  ``handoff/manifest.txt`` equal, and ``rebuilt`` passed at the tile (4
  items) and the frozen top (6). Its 11 planted faults were caught.
- The ECO gave the DEF of MD5 690492c0 and the GDS of MD5 3bb3a720, the
  same as in both attempts. All 27 MD5s of ``handoff/release-1.1/manifest.txt``
  were equal, and ``rebuilt`` passed with its 6 committed text views.
- The ECO's sign-off passed ``frozen`` (15 of 15 items), ``goals`` (7 of 7:
  33 cells added, 6 removed, 0 moved, 103 nets rerouted), ``levels``,
  ``record`` (20 of 20), ``equiv``, ``rtl``, ``drc`` and ``faults`` (4 of 4,
  the two of the release included).
- Own checks: both levels' views within 1 ps of flat timing, before and
  after the change; the testbench of release 1.1 with 20 of 20 outcomes of
  its deliberate bugs as expected and the model's replay of five runs; the
  ECO's chains, scan shift, reset simulations, flat timing, SLVT and gating
  checks; power ratios of the frozen top at SS and FF and of the changed top
  at SS:

  .. code-block:: text

     PASS SS idle / workload = 5.6% (limit 15%)
     PASS SS half / workload = 58.4% (limit 60%)
     PASS FF idle / workload = 3.8% (limit 15%)
     PASS FF half / workload = 57.6% (limit 60%)
     PASS SS idle / workload = 5.6% (limit 15%)
     PASS SS half / workload = 58.4% (limit 60%)

The two attempts before it are recorded below.

Second attempt, commit 3889d4e
------------------------------

The second attempt ran for 3,650 s and ended with exit status 2, again on
the ECO's sign-off, now on one item of ``rebuilt``:

.. code-block:: text

   SIGNOFF PASS prf_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS prf_top: 32 passed; not applicable: frozen, antenna
   SIGNOFF FAIL prf_top_eco (not signed off): 32 passed; failed: rebuilt; not applicable: antenna
           handoff/release-1.1/manifest.txt differs from build/handoff_eco/manifest.txt

``record`` passed with the power recorded again. The gathered manifest of
release 1.1 named commit 44458a9 as the last to touch the ECO's scripts,
where the committed one named ff2003b: commit 44458a9 had added the target
of the layout picture to ``scripts/eco.mk`` after the manifest was written.
All 27 MD5s were equal. The manifest was written again and committed
(90ac97a), and no later commit touches a file that a layout or view is
built from.

First attempt, commit 92093e0
-----------------------------

The first attempt ran for 4,119 s and ended with exit status 2, on the
ECO's sign-off:

.. code-block:: text

   SIGNOFF PASS prf_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS prf_top: 32 passed; not applicable: frozen, antenna
   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 33.524, recorded as 4.744 (within 0.0949)
   SIGNOFF FAIL prf_top_eco (not signed off): 32 passed; failed: record; not applicable: antenna

Everything before it passed. Both manifests matched the rebuilt views, 27
of 27 MD5s each, and the committed text views of ``handoff/`` and
``handoff/release-1.1/`` equalled the gathered ones. The ECO's ``frozen``,
``goals``, ``levels``, ``rebuilt``, ``equiv``, ``rtl`` and ``drc`` checks
passed, and all four of its planted faults were caught.

The recorded power was wrong. The ECO's figures had been recorded by a run
that started while the tile's own sign-off run was still going, so it found
no tile run to take each tile's 3.598 mW from and counted the top's own
4.744 mW alone. The figure was recorded again with ``signoff run
signoff/prf_top_eco.toml --only power --record`` once the tile's run had
ended (33.524 mW), and nothing else changed (commit 3889d4e). The static IR
drop of that early run was low for the same reason; the figures in the
README come from the release run.
