Sign-off from a clean checkout
==============================

We cloned commit 7f1c73a into an empty folder beside the working one, with
an empty build folder, and ran::

  make signoff THREADS=8

It rebuilt both levels from the RTL and wrote DEFs byte-identical to those
that the separate sign-off runs had judged (MD5 413b73c4... for the tile and
78f1371f... for the top). The sign-off command then passed both levels, this
time with the recorded figures compared:

.. code-block:: text

   SIGNOFF PASS prf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS prf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and every check of the project's own passed on the final layouts:

.. code-block:: text

   flat SS: setup +68.9 ps, hold +28.9 ps: PASS
   flat FF: setup +294.3 ps, hold +1.9 ps: PASS
   flat SS: 15686 port registers on clk within 9.7 ps of their mean 534.8 ps (...), limit 58.8 ps: PASS
   PASS idle / workload = 3.8% (limit 15%)
   PASS half / workload = 57.5% (limit 60%)
   chains {32: 317, 33: 317, 34: 317, 35: 318, 36: 219, 37: 219}: PASS
   scan shift: 38 of 38 chains (219 to 494 flops) shift with the expected length and polarity: PASS
   reset placed prf_top: 6 of 6 outputs known after reset, 128 register tags read: PASS
   SLVT 0.0% of 162,591 cells in prf_top with every instance of its levels, limit 28% at every level: PASS
   gated flops 99.6% (17,449 of 17,515: 8 x prf_tile and prf_top), limit 95%, ...: PASS

The whole target took 39 minutes on 8 threads, most of it in the two
sign-off runs. CI (``.ci/run``) passed on the same commit's parent from a
clean clone with an empty ``HOME``, in about 14 minutes.
