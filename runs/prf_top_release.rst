prf_top with the release bars
=============================

We ran the top's sign-off with the release bars on its layout as built at
commit 29494db (DEF MD5 6bd83265), the commit that repairs the core's inputs
for hold against the block's mean clock arrival (``flat_hold.rst``). The
tiles are the layout of commit 8e0b1ee, whose own release run had passed
just before (``prf_tile_release.rst``)::

  signoff run signoff/prf_top.toml --release -j 8

It passed on the first run, in 23 minutes, with the outline goal, the
hand-off views held by ``[[rebuilt]]`` and seven planted faults, the flat
timing fault among them:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 31 s
   PASS  slack        36 of 36 items passed, 63 s
   PASS  ir           2 of 2 items passed, 328 s
   PASS  drc          3 of 3 items passed, 1326 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 55 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS prf_top: 32 passed; not applicable: frozen, antenna

========================  ==================  ==================
figure                    commit 9a5fdab      commit 29494db
========================  ==================  ==================
setup, SS                 +78.2 ps            +72.7 ps
hold, FF                  +8.6 ps             +10.6 ps
flat hold, FF             +1.9 ps             +11.0 ps
flat setup, SS            +68.9 ps            +61.8 ps
IR drop, VDD and VSS      0.787%, 0.846%      0.788%, 0.847%
die area                  54,102 um2          54,102 um2 (goal 54,650)
========================  ==================  ==================

The worst setup path at SS runs from ``res_valid[7]`` to the enable of a
row gate in the tag bank. The worst hold path at FF is now inside the top,
from one snapshot copy register to the scan input of the next, and it is
the same in the shift mode. The flat figures come from ``make flat-timing``
on the same layouts.

Notes that the run printed, and what they leave out:

- The DRC deck ran on 112 of the top's 559 windows. Further draws cover
  others (``drc_windows.rst``).
- Two mutants survive, as the test plan lists: the idle counter's carry at
  2^24 and the inverted clock of one row gate in tile 4.
- Sign-off traced the tiles' pins in LVS and did not check inside them. The
  tile's own run covers them.
- The faults ran on copies of the build that lack 285 built files of over
  1 MB. Each fault lists what its command reads under ``needs``.
