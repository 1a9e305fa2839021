Sign-off of the top
===================

We ran the whole sign-off of ``prf_top`` on the layout built at commit
9a5fdab, with the tile's passing run (commit 8e0b1ee's layout) under
``build/signoff/prf_tile``::

  signoff run signoff/prf_top.toml --record

The first whole run, on the layout of commit 2da7a08, failed three checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 22 s
           fail unread_input: 37 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_hsize[0], ahb_hsize[1], ahb_hsize[2] and 32 more
   FAIL  crossings    8 of 9 items passed, 44 s
           fail other/core_reset: core_reset, fab_reset: matches no crossing that an earlier entry has not taken
   FAIL  ir           0 of 2 items passed, 300 s
           fail drop/VDD: 7.5051 % (at most 1.9), 52.5 mV at u_tile_0 (65.076, 23.656)
           fail drop/VSS: 5.9594 % (at most 1.9), 41.7 mV at u_tile_0 (64.884, 23.642)

- The 37 inputs are the AHB bits that the register map doesn't decode. They
  are listed with their reason in the configuration, and the flow no longer
  puts a port buffer on an input that nothing reads.
- The crossing entry for shift mode matched nothing, because the check never
  searches shift. It was dropped.
- The grid was redone (runs/prf_top_grid.rst).

The second whole run passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 112 of the die's 559 windows; --seed draws others
           note: 46361 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS prf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===========================  ============================  ============================
figure                       first run (2da7a08)           passing run (9a5fdab)
===========================  ============================  ============================
setup slack, SS              +79.3 ps                      +78.2 ps
hold slack, FF               +7.1 ps                       +8.6 ps
static drop VDD / VSS        7.51% / 5.96%                 0.787% / 0.846%
power at TT                  33.584 mW                     33.434 mW
clock latency, skew          470.8 ps, 13.9 ps             500.9 ps, 12.3 ps
placed cells                 16,125                        15,895
===========================  ============================  ============================

The DRC deck of the flow ran on a fifth of the die's windows, as the
sign-off draws them, so most of the new M8 and M9 straps were not checked
by it. The mutant survivors are listed in the test plan (``tb/README.rst``).
