Sign-off of the tile
====================

We ran the whole sign-off of ``prf_tile`` on the layout built at commit
ffd787a (routed tile and views) with the configuration of commit 2da7a08,
whose power workload names the bench's run as the bench prints it::

  signoff run signoff/prf_tile.toml --record

A first whole run on the same layout failed only ``power`` and ``ir``, with
a configuration error: the workload was given as ``test=workload``, and the
bench's run is named ``test=workload,seed=1``. With that corrected the run
passed every check:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 147 s
   PASS  drc          3 of 3 items passed, 326 s
           note: the deck ran on 36 of the die's 60 windows; --seed draws others
           note: 6610 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 335 s
           note: survivor 2 (all): rtl/prf_clock_gate.sv:9: g_group[0].u_group.g_row[0].u_row_gate.test_enable stuck at 1 at pin SE of u_tile_gate.u_icg
   PASS  gatesim      24 of 24 items passed, 544 s
   PASS  power        3 of 3 items passed, 829 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 851 s
   SIGNOFF PASS prf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

===========================  ==========================
figure                       value
===========================  ==========================
setup slack                  +22.3 ps (func, SS)
hold slack                   +10.3 ps (func, FF)
clock latency, skew, slew    264.1 ps, 11.2 ps, 37.7 ps
port-register skew           6.4 ps
utilization                  57.2%
full-load power              3.598 mW (TT)
static IR drop               0.339% (2.37 mV), limit 0.5%
synthesized cells            16,048
===========================  ==========================

The tile is tested where it stands, by the top's testbench through each of
the eight instances. The DRC deck of the flow ran on 36 of the die's 60
windows, as the sign-off draws them. The mutant that survives leaves the
tile gate open in shift and function alike, which only power can show (see
the test plan in ``tb/README.rst``).
