Hand-off views
==============

The block goes to chip integration as the views of both levels, gathered
from the final layouts. The figures below are from the layouts of
``prf_tile`` at commit ffd787a (DEF MD5 413b73c4...) and ``prf_top`` at
commit 29494db (DEF MD5 6bd83265...). The views were first gathered from the
top of commit 9a5fdab (DEF MD5 78f1371f...), and gathered again once the top
had been rebuilt. The top's Liberty views were written again at commit
95f1fae, flat (see "Liberty views against flat timing"), from the same
layout. The layouts were only read, and no other stage of the flow ran for
this record.

What make builds
----------------

==================================  ==========================================================
target                              what it does
==================================  ==========================================================
``make handoff-views``              gathers GDS, DEF, LEF, Liberty (SS, TT, FF), the routed
                                    netlist, SPEF (SS, TT, FF), SDC (func, shift) and the top's
                                    bump map into ``build/handoff/``, and writes the manifest
``make handoff-copy``               the same, then copies the text views and the manifest into
                                    ``handoff/``
``make handoff-arcs``               times every signal port of both levels flat and through the
                                    level's Liberty view in a harness, at SS and FF, and holds
                                    the two against each other
``make handoff-arcs-span``          the same at three input slews and three output loads, in
                                    both modes
``make handoff-arcs-conditions``    measures the slews and loads at the tile's pins and the
                                    top's ports in the routed top
==================================  ==========================================================

Before it copies anything, ``handoff-views`` checks for each level that the
layout is current, as make would find it. Every stage stamp is hashed again
from the same inputs, each product must be newer than its stamp, and the
views' SDC must equal the functional SDC without its driving cells. A level
that fails stops the target with "run make handoff", so the target never
starts the flow itself.

The first gathering stopped at once:

.. code-block:: text

   prf_tile: build/prf_tile/views/prf_tile.sdc is older than constraints/prf_tile_func.sdc, run make handoff

The constraints had been checked out after the views were written, so their
date said nothing about their content. The SDC is now compared by content,
and only build products are compared by date. A run with a changed copy of
the tile's configuration (``CONFIG=`` on the command line, clock tree skew
20 changed to 25) still stops, at the first stage:

.. code-block:: text

   prf_tile: the synth stage is older than its inputs, run make handoff

The SPEF files are extracted by the router from each level's
``6_final.odb`` with the platform's rules, in one session for each corner
with that corner's cells loaded. The platform's rules hold a single model,
so the three files of a level are equal, and they are equal byte for byte to
the flow's own ``build/<level>/final/<level>.spef`` (for both tops as well). Without the cells'
Liberty in the session, the same extraction cut the tile's wires into
505,216 pieces instead of 382,782, for the same total capacitance
(39.183 pF), so the script reads the corner's Liberty first.

The SDC of each mode is the constraints file read on the final layout at SS
with the built tree and written out again, so every port delay names the
register clock pin that stands for the mean arrival, and the file needs
neither ``/opt/signoff/sdc.tcl`` nor the flow. The written files carry no
comments, so the reasons for the exceptions stay in ``constraints/``.

The first line of the netlists, LEF, Liberty and SDC files names the program
that wrote them. It is dropped in the gathered copies, which are otherwise
as written.

The top's rebuild at commit 29494db found two faults in the target:

- The same commit made the stamps of the clock tree and final stages hash
  the top's own hook scripts. The current-layout check still hashed the old
  inputs, so it stopped the gathering of the new top with "the cts stage is
  older than its inputs". It now takes the same input lists as the stage
  rules (``cts_inputs_<level>``, ``final_inputs_<level>``).
- The rebuilt layout arrived with dates older than the flat timing logs
  made a few minutes before from the old one, so make kept those logs. The
  comparison below then held the new Liberty against the old flat figures,
  and showed differences of up to 40 ps on the issue inputs and
  ``res_valid``, whose paths had gained hold buffers. Every file that the
  targets make from a layout (SPEF, SDC, bump map, flat logs) now follows a
  stamp of the content it reads, as the flow's own stages do, and is remade
  when that content changes whatever its date.

=================================  ==============  ==============  ==============
``iss_rd_preg[55]`` setup at SS    Liberty         flat            difference
=================================  ==============  ==============  ==============
Liberty and flat of 9a5fdab        -254.3 ps       -254.0 ps       -0.3 ps
Liberty of 29494db, stale flat     -223.5 ps       -254.0 ps       +30.5 ps
Liberty and flat of 29494db        -223.5 ps       -223.0 ps       -0.5 ps
=================================  ==============  ==============  ==============

Manifest
--------

The manifest lists every gathered file with its size, MD5, level, view,
corner or mode, the commit of its layout and the run that made it. It names
a layout's commit as the last commit that changed the files it is built
from, and marks it ``+changes`` where those files differ from the commit.
After the top's rebuild, ``make handoff-copy`` refreshed the manifest with
the new DEF and commit, and the top's netlist, Liberty and SDC copies (its
LEF and the bump map were unchanged). An excerpt:

.. code-block:: text

   prf_tile: layout of commit ffd787a with its inputs as committed, DEF MD5 413b73c4762d6da558c6ec0216ad26a9
   prf_top: layout of commit 29494db with its inputs as committed, DEF MD5 6bd83265f756c4d07e4df048f6289679
   ...
   prf_top.gds            60111552  e9943bc94c02bc9dfb9f50f5b86c2b56  prf_top   GDS                   29494db  make final views LEVEL=prf_top
   prf_top_func.sdc       1120342   6d0cd28f963415c834f715513da696fc  prf_top   SDC      func         29494db  make handoff-views
   prf_top_slow.spef      15924617  8de336e1acc728c98c759c7abd2953cb  prf_top   SPEF     SS           29494db  make handoff-views

The first gathering named the top's layout as commit 9a5fdab with DEF MD5
78f1371f727248673b3a608cf71b2609.

Of the 25 files, the GDS, DEF and SPEF (six SPEF, two GDS and two DEF,
about 320 MB) stay in ``build/handoff/``. The other 15 are committed with the
manifest in ``handoff/`` (28 MB, most of it the top's three Liberty files).

Bumps and supply pins
---------------------

``handoff/prf_top_bumps.txt`` lists the 16 bumps of the top (24 um pads at a
50 um pitch, VDD and VSS alternating) and its 40 supply pins (the M9 straps
of the DEF), each with net, layer, centre and size. The script that writes it
checks that every pad covers four M9 pins of its own net, and that each of
the 448 sign-off sources lies under a pad and on a pin of its net:

.. code-block:: text

   bump map: bumps 8 VDD and 8 VSS, pin straps 20 VDD and 20 VSS, sources 448: PASS

With one VDD source moved onto a VSS strap in a copy of the configuration,
the same script failed:

.. code-block:: text

   source VDD at (30.88, 26.355) lies on no VDD pin on M9
   bump map: bumps 8 VDD and 8 VSS, pin straps 20 VDD and 20 VSS, sources 448, 1 faults: FAIL

Committed views under sign-off
------------------------------

The netlists and the Liberty files were committed under ``[[rebuilt]]``
until commit 95f1fae, which took them out of ``handoff/``, since the
requirements keep netlists out of the repository and the top's three Liberty
files (17 MB) came back with every rebuild of the layout. ``make handoff``
builds them in ``build/handoff/``, and the committed manifest, still under
``[[rebuilt]]``, gives their MD5, so a rebuild is held to the released files
through it. The tile now has four ``[[rebuilt]]`` entries and the top six.
The text below is the record of the first views, with seven and nine.

Each committed file is named under ``[[rebuilt]]`` in the configuration of
its level, the tile's seven views in ``signoff/prf_tile.toml`` and the top's
seven with the bump map and the manifest in ``signoff/prf_top.toml``. Both
checks pass, on the first views and again on those of the rebuilt top:

.. code-block:: text

   $ signoff run signoff/prf_tile.toml --only rebuilt --out build/handoff_check/prf_tile -j 4
   PASS  rebuilt      7 of 7 items passed, 2 s
   $ signoff run signoff/prf_top.toml --only rebuilt --out build/handoff_check/prf_top -j 4
   PASS  rebuilt      9 of 9 items passed, 9 s

With one setup value of ``iss_dst_int[7]`` changed in the committed SS
Liberty of the first views (-253.4 to -203.4 ps) and the module renamed in
the committed netlist, the top's check failed, and the files were then
restored:

.. code-block:: text

   $ signoff run signoff/prf_top.toml --only rebuilt --out build/handoff_check/prf_top_altered -j 4
   FAIL  rebuilt      7 of 9 items passed, 7 s
           fail handoff/prf_top.v: differs from build/handoff/prf_top.v
           fail handoff/prf_top_slow.lib: 1 entries differ from build/handoff/prf_top_slow.lib: prf_top/bus/iss_dst_int[7]/timing/rise_constraint/values (-203.4 against -253.4)
   SIGNOFF FAIL prf_top (not signed off): 0 passed; failed: rebuilt; ...

Liberty views against flat timing
---------------------------------

``make handoff-arcs`` times every signal port of each level twice, under
the same conditions: flat, with the routed netlists and their parasitics
(every tile's SPEF read under its instance, then the top's), and through the
level's gathered Liberty view, instanced alone in a harness that has the
block's ports (``scripts/handoff_harness.py``), as a chip's timer reads it.
Each corner runs in a session of its own (``scripts/handoff_ports.tcl``).
The flat run reads the functional SDC without its driving cells, as the
views were written; the harness reads its clocks, derates and propagated
clocks. In both, every port is then timed from or to its clock port's edge:
no port delay, 20 ps of slew on every input and clock port, 4 fF on every
output, no source latency and no uncertainty. The worst setup and hold slack
of each edge of each port is read from the timer, and
``scripts/handoff_ports.py`` gives, for each group of ports, the largest and
smallest difference of the view's slack less the flat slack. A positive
difference is optimistic. The script fails on any arc more than 1 ps
optimistic, on a port or an arc that only one side has, and on a line it
can't read. ``scan_en`` has no arc and no path on either side, since the
functional mode holds it by case analysis.

The first run held the views of the release (the top's model written over
the tiles' own models) and failed at the top, on 979 arcs at SS:

.. code-block:: text

   SS     operands      output  1040            -0.62 [opd_valid[7]]              -1.07 [opd_tag[0]]            +1.78 [opd_data[61]]           +2.15 [opd_data[364]]
   SS     scan          input     38              +1.15 [scan_in[4]]              +1.14 [scan_in[4]]             +0.00 [scan_in[32]]             +0.00 [scan_in[32]]
   FAULT SS opd_data[101] hold fall: view 681.03 against flat 678.95, +2.08 ps optimistic
   prf_top views against flat timing, limit 1.0 ps optimistic: 979 faults: FAIL

The early clock-to-output arcs of the operand outputs were up to 2.15 ps
late at SS (1.20 ps at FF), and the setup arcs of the scan inputs into the
tiles up to 1.15 ps short. Both paths cross a tile's edge. The tile's own
view agreed with the tile's flat timing within 0.47 ps on every port, so
the error came from the composition: the top's model was written from the
top's netlist with each tile as its Liberty cell, whose pins carry the
tile's own port wire as a lumped capacitance. Seen through a lumped load,
the driver loses the resistive shielding of the wire, and reads a slower
edge both early and late: the operand outputs' late arcs were pessimistic
(down to -1.07 ps) and their early arcs optimistic. The top's model is now
written flat (``flow/prf_top/write_views.tcl``, commit 95f1fae), from the
routed netlists and parasitics of the top and of all eight tiles, one corner
a session; the tile's model and both abstracts still come from the final
databases. The top's layout did not change: its DEF, GDS and LEF keep their
MD5. The same model written again at eight threads instead of four had the
same MD5.

With the new views, both levels pass (``make handoff-arcs``, views of commit
95f1fae, layouts of commits fa889a1 and 29494db). The largest and smallest
difference over the four checks of each group, in ps:

Top (``prf_top``), with the largest difference of the release view at SS
for comparison:

=============  ======  =====  ==========  ==========  ==========  ==========  ==========
group          dir     ports  release SS  SS largest  SS least    FF largest  FF least
=============  ======  =====  ==========  ==========  ==========  ==========  ==========
issue          input   136    +0.51       +0.51       +0.00       +0.53       +0.00
core reset     input   1      +0.35       +0.35       +0.00       +0.36       +0.00
results        input   1040   +0.78       +0.78       -0.14       +0.79       -0.04
operands       output  1040   +2.15       +0.01       -1.36       +0.00       -0.74
fabric reset   input   1      +0.27       +0.27       +0.00       +0.28       +0.00
AHB            input   52     +0.41       +0.41       -0.02       +0.40       +0.00
AHB            output  34     +0.20       +0.20       -0.54       -0.04       -0.50
scan           input   38     +1.15       +0.72       +0.00       +0.73       +0.00
scan           output  38     +0.29       +0.14       -1.58       -0.07       -0.67
=============  ======  =====  ==========  ==========  ==========  ==========  ==========

Tile (``prf_tile``):

=============  ======  =====  ==========  ==========  ==========  ==========
group          dir     ports  SS largest  SS least    FF largest  FF least
=============  ======  =====  ==========  ==========  ==========  ==========
controls       input   186    +0.06       -1.06       +0.06       -0.43
write valid    input   4      +0.16       +0.00       +0.19       +0.00
results        input   128    +0.07       -0.15       +0.08       -0.05
operands       output  128    +0.47       -0.78       +0.09       -0.45
scan           input   4      +0.03       +0.00       +0.03       +0.00
scan           output  4      +0.00       -0.65       +0.00       -0.40
=============  ======  =====  ==========  ==========  ==========  ==========

.. code-block:: text

   prf_tile views against flat timing, limit 1.0 ps optimistic: 0 faults: PASS
   prf_top views against flat timing, limit 1.0 ps optimistic: 0 faults: PASS

The largest optimism left is +0.79 ps, on the result inputs at FF
(``res_tag[7]`` setup), against the limit of 1 ps. The tile's view was
checked on every one of its 455 ports rather than a sample.

The AHB outputs
~~~~~~~~~~~~~~~

The earlier comparison of 19 sample ports looked each arc up in the
Liberty tables by a script of its own, at the external load of 4 fF, and
found the clock-to-output arcs of ``ahb_hreadyout`` and ``ahb_hrdata[0]`` up
to 8.5 ps optimistic at SS. The release view is within 0.35 ps of flat
timing on all 34 AHB outputs, as the table shows. The model gives each
output pin the capacitance of the block's own wire between port buffer and
pin (3.84 fF on ``ahb_hreadyout``) and indexes its tables from that value up.
A timer adds an output pin's capacitance to the load it looks the arc up
at: the harness's report shows 7.84 fF on ``ahb_hreadyout`` for the 4 fF set
on the port. The script's lookup left that capacitance out and so read the
arc 3.84 fF early. With that capacitance set to 0 in a copy of the SS view,
the harness reads the arc as the script did, and the check fails by the
same 8.5 ps. This is now a planted fault of the top's sign-off
(``view_pin_capacitance_lost``, release runs):

.. code-block:: text

   FAULT SS ahb_hreadyout setup rise: view 2017.13 against flat 2008.59, +8.54 ps optimistic
   FAULT SS ahb_hreadyout setup fall: view 2028.40 against flat 2020.34, +8.06 ps optimistic
   prf_top views against flat timing, limit 1.0 ps optimistic: 2 faults: FAIL

The late and early arcs hold no derate as written, and the timer applies
the SDC's 5% cell and net derates to them, as it does to the flat paths.
The setup and hold arcs hold the derates of the session that wrote them,
and the timer leaves them as they are. Both sides of the comparison read
the same derates, so the table holds the view as a chip that keeps the
block's SDC derates would read it.

Views across slews, loads and modes
-----------------------------------

``make handoff-arcs-span`` repeats the comparison above at every pair of
three input slews and three output loads, in the functional and the shift
mode, at SS and FF. Each slew is set on the clock ports as well as on the
inputs, as in the single-point target. One session for each level, mode and
corner reads the netlists and parasitics once and then sets and times the
nine pairs in turn (``set_input_transition`` and ``set_load`` again, then
the slacks), so the target runs 16 sessions. In the shift mode the flat run
reads the level's shift SDC without its driving cells, and the harness reads
its clocks, derates and case analysis. In the functional mode the harness
now reads the case analysis too. ``scripts/handoff_span.py`` compares the
two sides pair by pair and fails on any arc more than 1 ps optimistic, on
an arc or a port that only one side has, on a pair missing from either log
and on a line it can't read. ``make handoff-arcs`` is unchanged, and its
logs and report on release 1.1's views were the same before and after the
change, line for line.

The target takes the variables of ``handoff-arcs``, so another release's
wrapper calls it as ``handoff-eco-arcs-span`` does for release 1.1:

==========================  ==============================  =============================================
variable                    default                         use
==========================  ==============================  =============================================
``HANDOFF``                 ``build/handoff``               gathered Liberty views of both levels
``ARCS``                    ``build/handoff_arcs``          output folder, with the span in ``span/``
``HANDOFF_TILE``            ``build/prf_tile/final/...``    tile's routed netlist and SPEF
``HANDOFF_TOP``             ``build/prf_top/final/...``     top's routed netlist and SPEF
``TILE_FLOW``               ``prf_tile``                    flow whose cell libraries and LEFs are read
``ARCS_CONSTRAINTS``        ``constraints/%_func.sdc``      functional SDC, ``%`` standing for the level
``ARCS_SHIFT_CONSTRAINTS``  ``constraints/%_shift.sdc``     shift SDC
``ARCS_SLEWS``              ``5 20 65``                     slews on inputs and clocks (ps)
``ARCS_LOADS``              ``0.5 4 6``                     loads on outputs (fF)
``ARCS_LIMIT``              ``1.0``                         largest optimism allowed (ps)
==========================  ==============================  =============================================

Slews and loads
~~~~~~~~~~~~~~~

The tile's view is read by the top, and the top's view by a chip. We
measured what each side presents on release 1.1's routed top with
``make handoff-eco-arcs-conditions`` (``scripts/handoff_conditions.tcl``):
the top's routed netlist and parasitics linked with the tile's view, under
the top's functional SDC with its driving cells and loads. A hierarchical
pin has no slew of its own in flat timing, so the tile's pins are read as
leaf pins of its view, as the top sees them through that view. The slews at
the tile's inputs and clock come from the top's port buffers, repeaters and
clock tree. The load on a tile output is its net's capacitance less the
view's own pin capacitance, which a timer adds back. The top's inputs are
driven by the specification's port driver (``BUFx4_ASAP7_75t_R``, set as the
driving cell) and its outputs carry the specified 4 fF. Tile pins that
never switch (the tied ``meta`` pins, and ``scan_en`` under case analysis)
are left out.

Late slews in ps (smallest, median and largest) and the smallest early
slew, on commit 22c8346:

==================================  ====  =====================  =====================  =========
pins                                pins  SS                     FF                     early
==================================  ====  =====================  =====================  =========
tile controls                       1480  13.8 / 37.8 / 63.4     6.7 / 18.6 / 35.0      5.9
tile results                        1024  11.3 / 15.2 / 22.6     5.5 / 7.2 / 10.9       4.9
tile write valid                    32    17.9 / 27.0 / 56.1     9.9 / 14.1 / 29.6      8.0
tile scan inputs                    32    13.8 / 36.8 / 62.7     6.7 / 20.0 / 30.9      5.9
tile clock                          8     16.6 / 33.5 / 36.4     9.3 / 16.0 / 17.5      8.3
top issue and resets                138   21.6 / 24.1 / 29.8     10.3 / 11.5 / 14.0     9.6
top results                         1040  14.9 / 14.9 / 34.5     6.6 / 6.6 / 16.2       6.4
top AHB inputs                      52    13.5 / 13.5 / 27.6     5.8 / 5.8 / 13.1       5.6
top scan inputs and ``scan_en``     39    23.0 / 24.6 / 35.6     10.9 / 11.7 / 16.7     10.2
top ``clk`` and ``fab_clk``         2     55.8 and 30.2          26.3 and 14.7          13.0
==================================  ====  =====================  =====================  =========

Loads in fF (smallest, median and largest):

==================================  ====  =====================  =====================
pins                                pins  SS                     FF
==================================  ====  =====================  =====================
tile operand outputs                1024  0.58 / 0.69 / 0.98     0.65 / 0.80 / 1.12
tile scan outputs                   32    0.61 / 2.23 / 5.42     0.69 / 2.30 / 5.58
top outputs (specified)             all   4                      4
==================================  ====  =====================  =====================

The slews run from 4.9 ps (an early edge at FF) to 63.4 ps (a north control
at SS), and the loads from 0.58 fF to 5.58 fF. We rounded the ends outwards
to 5 and 65 ps and to 0.5 and 6 fF, and kept 20 ps and 4 fF, the single
point, in the middle. The middle slew lies near the median at the top's
ports at SS, the middle load is the specified one, and the pair at 20 ps and
4 fF reproduces the logs of ``make handoff-arcs`` exactly. The views' tables
are indexed at 0, 20, 40, 80 and 160 ps, so 5 and 65 ps both fall between
indices, where interpolation is least exact.

Shift mode
~~~~~~~~~~

The views were written from the functional SDC, with ``scan_en`` held at 0.
We checked which arcs the shift mode times and whether the views carry them:

- Every scan input has setup and hold arcs in both views (against ``clk``,
  and against ``fab_clk`` for the top's chains 36 and 37), and every scan
  output has a clock-to-output arc. Shift timing uses the same arcs.
- Neither view has any arc on ``scan_en``. Flat timing in shift has no path
  from it either, since the shift SDC holds it at 1 by case analysis, as the
  functional SDC holds it at 0.
- Flat timing in shift times exactly the same ports and checks as in the
  functional mode, at both levels and corners, and the comparison found no
  arc on one side only.

So the views carry every arc that the shift mode times as constrained. They
carry nothing for ``scan_en`` itself, which no mode of the project times.
With the case analysis taken out of copies of both levels' shift SDC (one
run at SS, 20 ps and 4 fF, outside make), flat timing found
setup and hold paths from ``scan_en`` at both levels, and the comparison
failed on each, as it must:

.. code-block:: text

   FAULT SS scan_en setup rise: 9727.55 flat, no arc in the view
   FAULT SS scan_en hold fall: -148.92 flat, no arc in the view
   prf_tile views against flat timing, limit 1.0 ps optimistic: 4 faults: FAIL
   FAULT SS scan_en hold rise: -351.5 flat, no arc in the view
   prf_top views against flat timing, limit 1.0 ps optimistic: 4 faults: FAIL

A chip that times ``scan_en`` between shift and capture can't do so from
these views. The views were left as they are written.

Release 1.1
~~~~~~~~~~~

We built release 1.1 from an empty build folder (``make final views`` for
the tile and the frozen top, ``make eco``, ``make handoff-eco``), and its
manifest equals ``handoff/release-1.1/manifest.txt``: tile layout of commit
fa889a1 (DEF MD5 413b73c4...), top of the change at commit 44458a9 (DEF MD5
690492c0...). ``make handoff-eco-arcs-span`` at commit 22c8346 then passed
at both levels, in both modes and at both corners. The largest optimism over
the nine pairs, the largest at the single point (20 ps, 4 fF) and the
smallest difference, which is the most pessimistic arc, in ps:

========  =====  ======  ========  ============================  ================  ==========  ========
level     mode   corner  largest   port and check                pair              single      smallest
========  =====  ======  ========  ============================  ================  ==========  ========
prf_tile  func   SS      +0.62     ``opd_data[27]`` setup fall   65 ps, 4 fF       +0.47       -1.08
prf_tile  func   FF      +0.32     ``opd_data[27]`` setup rise   5 ps, 4 fF        +0.19       -0.53
prf_tile  shift  SS      +0.62     ``opd_data[27]`` setup fall   65 ps, 4 fF       +0.47       -1.07
prf_tile  shift  FF      +0.31     ``opd_data[27]`` setup rise   5 ps, 4 fF        +0.19       -0.53
prf_top   func   SS      +0.77     ``res_tag[7]`` setup rise     20 ps, any load   +0.77       -1.58
prf_top   func   FF      +0.79     ``res_tag[7]`` setup rise     20 ps, any load   +0.79       -0.98
prf_top   shift  SS      +0.77     ``res_tag[7]`` setup rise     20 ps, any load   +0.77       -1.58
prf_top   shift  FF      +0.79     ``res_tag[7]`` setup rise     20 ps, any load   +0.79       -0.98
========  =====  ======  ========  ============================  ================  ==========  ========

.. code-block:: text

   prf_tile func views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 0 faults: PASS
   prf_tile shift views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 0 faults: PASS
   prf_top func views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 0 faults: PASS
   prf_top shift views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 0 faults: PASS

No arc of release 1.1's views misses the limit. The span finds optimism
that the single point does not see, still within the limit: the tile's
operand arcs reach +0.62 ps at 65 ps and 4 fF, and the hold arcs of the
top's inputs, within 0.01 ps at 20 ps, reach +0.68 ps on the results and
+0.61 ps on the issue inputs at 65 ps at SS. The two modes differ by at
most 0.02 ps, the rounding of the printed slacks, because both sides are
timed against the same clock edge and only the period changes.

The whole target took 98 s on four threads, each flat top session 13 to
14 s for its nine pairs, against 42 s for the eight sessions of the single
point. The measurement of slews and loads took 4 s. Building release 1.1
took 3.0 min for the tile, 3.7 min for the frozen top, 2.7 min for the
change and 37 s for the gathering.

Seen to fail
~~~~~~~~~~~~

In a copy of release 1.1's views we lowered one entry of the tile's SS
view by 4 ps, in the later of the two clock-to-output arcs of
``opd_data[27]``, at the 80 ps clock slew and the smallest load
(``tests/faults/lib_arc_delay.py``). The single-point target never reads
that row and passed on the copy. The span target failed:

.. code-block:: text

   $ python3 tests/faults/lib_arc_delay.py --lib build/eco_checks/planted_views/prf_tile_slow.lib \
       --pin 'opd_data[27]' --timing 2 --row 3 --column 0 --lower 4
   $ make handoff-arcs-span HANDOFF=build/eco_checks/planted_views ARCS=build/eco_checks/planted_arcs \
       HANDOFF_TOP=build/eco/final/prf_top THREADS=4
   FAULT SS 65 ps 0.5 fF opd_data[27] setup rise: view 698.32 against flat 695.73, +2.59 ps optimistic
   FAULT SS 65 ps 4 fF opd_data[27] setup rise: view 683.27 against flat 680.92, +2.35 ps optimistic
   FAULT SS 65 ps 6 fF opd_data[27] setup rise: view 674.67 against flat 672.80, +1.87 ps optimistic
   prf_tile func views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 3 faults: FAIL
   prf_tile shift views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 3 faults: FAIL

With the setup arc of the top's ``scan_in[36]`` taken out of another copy of
the FF view (``tests/faults/lib_drop_arc.py``), both modes failed on the
missing arc at all nine pairs:

.. code-block:: text

   ONE-SIDED FF scan input setup rise: 1 port timed flat only at one pair or more (first scan_in[36])
   FAULT FF 5 ps 0.5 fF scan_in[36] setup rise: -48.30 flat, no arc in the view
   prf_top shift views against flat timing at 3 slews and 3 loads, limit 1.0 ps optimistic: 18 faults: FAIL

A run that can't finish fails too. With the top's FF view missing from the
folder, the harness session stopped on ``STA-1000`` and make failed. On
copies of the logs, the comparison failed on a slack it could not read, on
a port line taken out, on a port missing from both its line and the count,
on a log cut short, on a log without one of the nine pairs and on an empty
log.

What was not checked
--------------------

- The views were compared at SS and FF only, not at TT.
- The span moves the clock slew together with the input slew, so a fast
  clock with a slow input (or the reverse) was not timed. Clock slews
  measured in the top run from 8.3 to 55.8 ps and lie inside the span.
- The slews and loads were measured on release 1.1's top alone. The loads
  on the top's outputs are the specified 4 fF, not a chip's measured load.
- No mode times ``scan_en``, and the views carry no arc for it (see "Shift
  mode" above).
- The current-layout check repeats the Makefile's stamp inputs, so it must
  follow any change to them, or it stops every gathering. The stamps hash
  the flow's configuration but not every script that the configuration
  names, and a change to such a script alone is not seen, as make itself
  does not see it.
- ``[[rebuilt]]`` holds the committed copies equal to ``build/handoff/``,
  and the copy from the flow's own views into that folder (the stamp line
  dropped) is checked only by the manifest's MD5.
- The SPEF files carry one rule set for all corners, so corner values of
  resistance and capacitance are not handed off. The platform has none.
- The GDS, DEF, SPEF, netlists and Liberty files are not in the
  repository, only their MD5 in the manifest.
