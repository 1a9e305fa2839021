Planted faults in the own checks
================================

Every check of our own now stands as a ``[[fault]]`` in the sign-off
configuration of the level that it judges (the ``# FAULTS`` blocks of
``signoff/prf_tile.toml`` and ``signoff/prf_top.toml``), so that the
``faults`` check of sign-off fails it again on a damaged copy in every run.
The faults and what they plant are listed in the measurements document,
section "Planted faults". This record gives the runs that showed them
caught, the two checks that were not, and what stays open.

The runs read the tile's layout that the release record judged (final DEF
MD5 413b73c4...) and two versions of the top: the layout built at commit
9a5fdab (DEF MD5 78f1371f...) for the first two runs, and the layout rebuilt
at commit 29494db (DEF MD5 6bd83265..., SPEF MD5 8de336e1...) for the
others. The placed netlists of both levels were the same in every run. No
stage of the flow ran for this record.

Runs
----

=====  ==========================================================  ==============  ========  =====================
run    command (``-j 4``)                                          top layout      time      result
=====  ==========================================================  ==============  ========  =====================
1      ``signoff run signoff/prf_top.toml --only faults``          9a5fdab         23 s      4 of 6, chains missed
       ``--out build/faults_before/prf_top``, checks at 8fb9b07
2      the same after the fixes, ``flat_late_path`` not yet         9a5fdab         163 s     6 of 7
       release-only, ``--out build/faults_check/prf_top_all``
3      ``signoff run signoff/prf_tile.toml --only faults``          29494db         15 s      3 of 3
       ``--out build/faults_check/prf_tile``
4      run 2 again on the rebuilt top                              29494db         65 s      6 of 7
5      ``signoff run signoff/prf_top.toml --only faults``          29494db         24 s      5 of 6, flat left out
       ``--out build/faults_check/prf_top``, as committed
=====  ==========================================================  ==============  ========  =====================

In every run the one fault short of a full count at the top is
``power_reports_swapped``, which sign-off reports as an error because the
power check fails on the clean copy (see "Open" below). The tile's faults
were also run between runs 2 and 4, on the top of 9a5fdab, with the same
result as run 3 (SLVT 30.1% of 162,591 cells).

We first asked for ``--only faults --release``. The sign-off command
refuses it (``SIGNOFF ERROR: a release runs every check: drop --only``),
and ``--only faults`` plants only the faults without ``release = true``
(``note: 1 faults are planted only at a release``). The release fault
``flat_late_path`` was therefore verified in runs 2 and 4 with its release
flag taken off, and the flag was put back for run 5.

How the copy is built
---------------------

Sign-off copies the working tree and the build folder with their file
times, so a checked-out source can look newer than the build products made
from it. The build is 9 GB, so the copy leaves out 266 built
files of over 1 MB that no fault lists under ``needs``. Every command marks
the layout files that it reads as old (``make -o``). We checked what each
command can start with a dry run in the working tree, in which every one of
170 tracked files and every stage stamp of both levels was taken as just
changed (``make -n -W FILE ...``, logs in ``build/faults_dryrun``). No
command reaches synthesis, placement or routing. Flat timing runs its two
timing sessions, the netlist simulations write the cell models again, and
the other targets run only their script::

   $ make -n -W <170 files> flat-timing THREADS=4 -o build/prf_tile/final/prf_tile.v -o build/prf_top/final/prf_top.v
   mkdir -p build/flat
   FLAT_LEF=... <the router> .../scripts/flat_timing.tcl > build/flat/SS.log.new 2>&1
   mv build/flat/SS.log.new build/flat/SS.log
   ... the same for FF ...
   python3 scripts/flat_timing.py --slow build/flat/SS.log --fast build/flat/FF.log

The logs of the sign-off runs show the same steps in the copies.

What was caught
---------------

Lines from the reports (``report.json``) and the command logs of runs 3, 4
and 5:

.. code-block:: text

   flat_late_path                the command exited with 2 and printed 'flat SS: setup -'
     clean:   flat SS: setup +61.8 ps, hold +33.4 ps: PASS
     damaged: flat SS: setup -162.1 ps, hold +33.4 ps: FAIL
   top_chain_inputs_swapped      the command exited with 2 and printed 'chain 32 breaks at position 100'
     chain check: chain 32 breaks at position 100: u_idle_counters.g_counter[8].count_q[16]$_SDFF_PP0_
       shifts in from u_idle_counters.g_counter[8].count_q[16]$_SDFF_PP0_/QN, not u_snapshot_core.g_hold[8].hold_q[1]$_DFF_P_/QN
   top_scan_inputs_swapped       FAIL chain 32 has 15 wrong bits
   reset_tags_not_cleared        FAIL register_tag unknown or wrong in 112 of 128 samples
   placed_reset_output_unknown   FAIL opd_valid unknown or wrong in 33 of 33 samples
   force_sync_third_stage        GATE_FORCE latency: 204 writes, sync at edge 2: 0, edge 3: 192, tile_en one edge later:
                                 204 of 204: FAIL (write 0, phase 0 ps, value 1: sync at edge 4)
   tile_flop_one_gate            FAIL prf_tile: flops with other than 2 gate levels: 1
   tile_third_slvt               SLVT 30.0% of 163,035 cells in prf_top with every instance of its levels, limit 28% at every level: FAIL
   tile_scan_inputs_swapped      FAIL chain 0 has 15 wrong bits

Each clean copy passed with the figures of the measurements document. The
SLVT and gating figures of run 3 already count the rebuilt top (163,035
cells).

Checks that missed a fault
--------------------------

``check-top-chains`` passed the top netlist with two scan inputs swapped in
run 1 (``chains {32: 317, ...}: PASS``). It read only the chain report and
the names of the scan flops in the netlist, so the stitching itself was
never checked. It now traces the ``SI`` pin of every flop back through
buffers to the ``QN`` of the flop before it, and ``scan_in`` and
``scan_out`` to the ends of the chain (commit bccb0dd). It passes on the
placed and the final top netlists and fails on the damaged one.

The flat timing sessions depended on the two netlists, the script and the
SDC, but not on the SPEF files. In the sign-off copy the fault was caught
anyway, because the checked-out script is newer than the logs there, but in
a build whose logs are newer than a new extraction the old logs would have
been judged. The SPEF files are now prerequisites (commit a9e4a2d).

==========================  ===================  ===================
fault                       before the fixes     after
==========================  ===================  ===================
top_chain_inputs_swapped    passed, not caught   caught
flat_late_path              caught in the copy   caught
every other fault           caught               caught
==========================  ===================  ===================

Time
----

The faults add about 40 s to a release run of both levels without the
release fault (15 s at the tile and 24 s at the top, at ``-j 4``). The
release fault adds the two flat timing sessions on a clean and on a damaged
copy side by side, 65 s in run 4 on a quiet machine and 163 s in run 2
while the top was being rebuilt beside it, so a release run takes one to
three minutes more.

The view check
--------------

``make handoff-arcs`` holds both levels' Liberty views against flat timing
on every port (run record "Hand-off views"). Its fault,
``view_pin_capacitance_lost``, sets the capacitance of the output pin
``ahb_hreadyout`` to zero in the copy's SS view of the top, so that the
timer reads that pin's arcs at the external load alone. It is a release
fault, since the copy times both levels flat again. We ran it with the
release flag taken off, from a scratch configuration that held only this
fault (``signoff run signoff/scratch_fault.toml --only faults --out
build/fault_try -j 4``, at commit 188c206, the file then removed):

.. code-block:: text

   PASS  faults       1 of 1 items passed, 32 s
           note: the project is over 3 GB, so its copies lack 307 built files of over 1 MB; a fault's needs = [paths] adds some

By hand on copies of the views, the damaged view failed with
``FAULT SS ahb_hreadyout setup rise: view 2017.13 against flat 2008.59,
+8.54 ps optimistic``. The top now has eight faults, two of them for
release runs only.

Open
----

- ``power_reports_swapped`` errors at the clean copy. The power reports of
  ``build/power/TT-flow``, written by the new power target, fail on their
  own: ``FAIL half: 80 drivers that a cell reads have no parasitics, such as
  hold10705/Y``. By hand on a copy of the same three reports
  (``build/faults_power``) the swap was caught (``FAIL TT idle / workload =
  2653.2% (limit 15%)``), but sign-off has not seen the fault pass until the
  half-load report is made again on the rebuilt top.
- The power check finds the swap only through the ratios. It does not check
  that the first report is the full-load run.
- ``flat_late_path`` runs only in a whole release run, which this record
  did not run.
- Scan shift, the placed reset run and the top chain check read the placed
  netlists, as ``make signoff`` runs them. On the final netlists, by hand,
  the tile's scan shift (4 of 4 chains) and the reset run (6 of 6 outputs)
  passed (``build/faults_final``). The top's scan shift on the final
  netlists was not run, because the target takes the tile's chain report
  from the placed folder.
