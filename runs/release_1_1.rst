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

Third run, commit 90ac97a
-------------------------

This run was started after the two attempts below and had not ended when
this record was written.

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
