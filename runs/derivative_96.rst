Derivative at 96 registers
==========================

Release 1.4 is release 1.3's function and flow at 96 registers. Its
derivation and goals are in the note "Derivative at 96 registers", written
from the first synthesis before any layout. This record holds the runs that
decided something, at 8 threads for the layouts and 4 for the checks.

Sources and bench
-----------------

``make r96-src`` made the derivative's sources in ``build/r96/src``: the
RTL differs from release 1.3's in the four ``NUM_PREGS`` defaults only, and
the bench in one line of each file::

    prf_tb.sv: only line 6 differs, count 96
    reset_tb.sv: only line 6 differs, count 96
    PASS bench count 96 in 2 files

The rule was seen to fail twice. A copy of the made bench with a second
change (the out-of-range read of register 112 in ``prf_tb.sv`` set to 96)
fails the check, and a base with the count line twice in ``reset_tb.sv``
fails the copy::

    FAIL bench count: /tmp/benchbad/prf_tb.sv: lines [6, 865] differ from the base, only line 6 may
    FAIL bench count: reset_tb.sv: the register-count line is found 2 times, not once

``make r96-trace-check`` ran the model's 56 unit tests with
``PRF_NUM_PREGS=96`` (all passed) and replayed the traces of runs
``hazards``, ``core_reset`` and ``random`` of the derivative's bench through
the model at 96 registers: 228, 883 and 2,787 compared cycles passed, with
every compared AHB cycle as modelled (the 36 counted in the random run are
the ERROR responses that the model expects).

``make release-inputs`` now holds release 1.3's layout inputs to 52ec706 as
well. With one line added to ``flow/prf_top_lp/config.mk`` and not
committed, it failed::

    uncommitted M  flow/prf_top_lp/config.mk
    FAIL release inputs: 1 change to the 54 input paths (56 files) since 52ec706

First layouts
-------------

Both levels were synthesized (five seconds each) and laid out with release
1.3's settings, hooks and levers unchanged apart from the register count
that the hooks read: the tile's tree above its gates in eight balanced
groups, RVT row gates, the leakage stage on the routed tile, and the idle
counters' segment gates. The first tile run stopped at the tree step, since
the copied configuration still named release 1.3's hook folder for
``POST_CTS_TCL``. Fixed, the tile took about four minutes and the top about
five. A second run of the tile, after a comment in its constraints changed,
gave the same DEF, GDS and views byte for byte (DEF MD5 e9ec713e), and the
top's DEF was unchanged as well (7e0f9753).

============================================  ===========================  ===========================
figure (flow's final report, SS)              tile                         top
============================================  ===========================  ===========================
setup                                         +30.9 ps                     +40.0 ps
global-route usage                            53.3%, 3 overflows on M2     17.5% on M4, no overflow
detailed-route violations                     0                            0
tree above the tile gate                      43 buffers for 112 gates     228 buffers on ``clk``
                                              before, 8 after, 14 gates    (release 1.3: 171), 69 on
                                              a group                      ``fab_clk``
leakage stage                                 1,674 cells LVT to RVT,      no stage
                                              3.60 uW saved at SS
cells                                         16,598                       15,363 own, 148,147 in all
============================================  ===========================  ===========================

Sign-off
--------

Both levels were signed off with their figures recorded (``--record``),
the tile first:

=============================================  ===========================  ============================
run                                            verdict                      figures
=============================================  ===========================  ============================
``signoff run signoff/prf_tile_r96.toml``      SIGNOFF PASS, 29 checks,     setup +34.6 ps, hold
                                               ``goals`` 5 of 5             +9.6 ps, IR 0.346%,
                                                                            ``power_mw`` 3.228,
                                                                            4,504.9 um2
``signoff run signoff/prf_top_r96.toml``       SIGNOFF FAIL, 30 checks      setup +41.1 ps, hold
                                               passed, ``faults`` 4 of 6    +5.8 ps, IR 0.775%,
                                                                            ``power_mw`` 30.087,
                                                                            48,684 um2
=============================================  ===========================  ============================

The top's two faults on the power table failed because the command failed
without the fault: the reference table and the TT reports did not exist
yet. Every other check of the top passed, among them ``goals`` (7 of 7:
both outline goals, setup, hold, ``power_mw`` and the throughput of 8
operands and 4 writes a cycle), ``levels``, ``power``, ``ir``, ``drc`` and
``lvs``.

Own checks
----------

``make r96-own-checks`` on these layouts:

- top chains 32 to 37 of 313, 313, 313, 314, 219 and 219 flops, scan shift
  through all 38 chains (219 to 430 flops);
- SLVT 0.0% of 148,147 cells, and 99.6% of flops gated (15,385 of 15,451)
  with two gate levels above every tile flop and 113 gates in the tile;
- the four-state reset simulation on the final netlists, 6 of 6 outputs
  known and 128 register tags read;
- flat timing at SS, setup +41.0 ps with the port registers within 45.0 ps
  of their mean (limit 58.8 ps), and at FF, hold +6.3 ps, on a scan path
  inside the top (``u_write_control.g_write[3].preg_q[1]`` to the SI pin of
  ``u_bypass_select.g_port[7].select_q[4]``). The check judged slack
  against zero in this run; it now holds the floors of +31 ps setup at SS
  and +5 ps hold (commit 040e376), passes on these logs, and was seen to
  fail with floors of +45 ps and +7 ps;
- the views against flat timing at one slew and one load, and at three
  input slews and three output loads in both modes (below);
- the mutant runs (below).

Views at three slews and three loads
------------------------------------

The span of release 1.1 (5, 20 and 65 ps) does not cover the derivative.
``make r96-handoff-arcs-conditions`` measured up to 75.8 ps at the tiles'
control pins at SS (release 1.1: 63.4 ps), and 0.57 to 4.02 fF on the
tiles' outputs. The derivative's span is therefore 5, 20 and 80 ps, with
0.5, 4 and 6 fF. ``make r96-handoff-arcs-span`` passed at both levels, in
both modes, at SS and FF:

=====  =====  ======  ==============  ====================================
level  mode   corner  worst optimism  port and condition
=====  =====  ======  ==============  ====================================
tile   func   SS      +0.32 ps        ``byp_sel[36]`` setup, 20 ps, 0.5 fF
tile   func   FF      +0.33 ps        ``byp_sel[36]`` setup, 20 ps, 0.5 fF
tile   shift  SS      +0.32 ps        ``byp_sel[36]`` setup, 20 ps, 0.5 fF
tile   shift  FF      +0.33 ps        ``byp_sel[36]`` setup, 20 ps, 0.5 fF
top    func   SS      +0.75 ps        ``scan_in[4]`` setup, 20 ps, 0.5 fF
top    func   FF      +0.77 ps        ``scan_in[4]`` setup, 80 ps, 0.5 fF
top    shift  SS      +0.75 ps        ``scan_in[4]`` setup, 80 ps, 0.5 fF
top    shift  FF      +0.77 ps        ``scan_in[4]`` setup, 80 ps, 0.5 fF
=====  =====  ======  ==============  ====================================

As for release 1.1, neither view has an arc on ``scan_en``, which both
modes hold by case analysis.

Mutants
-------

The sign-off's draws on the derivative's sources left 29 of 30 mutants
caught at both levels, 19 of 20 in the top's control logic and 20 of 20 in
the tile's. The top's second survivor, idle counter 6's condition stuck at
1 in the enable of its segment 1 gate, is new to the draw. It got a run of
its own (``tests/mutants/idle_hold_tb.sv``, see the testbench notes), which
passes on the derivative's sources and fails on the mutant with 2 of 2
snapshots wrong.
