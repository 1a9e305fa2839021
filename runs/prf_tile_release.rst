prf_tile with the release bars
==============================

We ran the tile's sign-off with the release bars on its layout as built at
commit 8e0b1ee (DEF MD5 413b73c4), after the limits had been copied again
with the die-area goal of 5,150 um2 (commit 06aeab9)::

  signoff run signoff/prf_tile.toml --release -j 8

It passed on the first run, with the goal judged and the recorded figures
compared, in 22 minutes:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=5101 core_area_um2=4763.9 cell_area_um2=2705.7 ...
            setup_slack_ns=0.022286 hold_slack_ns=0.010342 timed_endpoints=8426
   SIGNOFF PASS prf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The die is 113.13 x 45.09 um (5,101.0 um2), inside the goal. Nothing of the
tile was open, and no pending list exists.

This run read the configuration before the hand-off views (``[[rebuilt]]``)
and the planted faults (``[[fault]]``) were added to it, so both checks were
not applicable here. The release run of ``make signoff`` from a clean
checkout judges them (``release_1_0.rst``).

Notes that the run printed, and what they leave out:

- The DRC deck ran on 36 of the tile's 60 windows. Further draws with other
  seeds cover the rest (``drc_windows.rst``).
- The mutant that holds the test enable of a tile clock gate at 1 survives,
  as the test plan lists: it changes power only.
- Power comes from a run without cell delays, so glitch power is left out
  (doc/power.rst).
- ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
