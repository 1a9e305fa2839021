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

========================  ==========================================================
target                    what it does
========================  ==========================================================
``make handoff-views``    gathers GDS, DEF, LEF, Liberty (SS, TT, FF), the routed
                          netlist, SPEF (SS, TT, FF), SDC (func, shift) and the top's
                          bump map into ``build/handoff/``, and writes the manifest
``make handoff-copy``     the same, then copies the text views and the manifest into
                          ``handoff/``
``make handoff-arcs``     times every signal port of both levels flat and through the
                          level's Liberty view in a harness, at SS and FF, and holds
                          the two against each other
========================  ==========================================================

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

What was not checked
--------------------

- The views were compared at one slew (20 ps) and one load (4 fF), at SS
  and FF. The TT views and the shift mode were not compared; the views
  hold the functional mode only, with ``scan_en`` low.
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
