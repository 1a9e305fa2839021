Hand-off views
==============

The block goes to chip integration as the views of both levels, gathered
from the final layouts. The figures below are from the layouts of
``prf_tile`` at commit ffd787a (DEF MD5 413b73c4...) and ``prf_top`` at
commit 29494db (DEF MD5 6bd83265...). The views were first gathered from the
top of commit 9a5fdab (DEF MD5 78f1371f...), and gathered again once the top
had been rebuilt. The layouts were only read. No stage of the flow ran for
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
``make handoff-arcs``     times sample ports flat at SS and FF and holds them against
                          the top's Liberty arcs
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

Liberty arcs of the top against flat timing
-------------------------------------------

The top's Liberty view carries the tiles' arcs. ``make handoff-arcs`` times
19 ports flat, with every tile's routed netlist and SPEF under the top's, in
one session at SS and one at FF. The session reads the functional SDC
without its driving cells, as the views were written, with the built trees,
no source latency and no clock uncertainty. Each sample port is timed from
or to its clock port edge, with 20 ps of slew on the port and the clock and
4 fF of load on an output. An input's setup and hold requirement and an
output's late and early clock-to-output delay are then read from the worst
path of each edge and compared with the Liberty arc, looked up at the same
slew and load. The table shows the worse edge, in ps.

The timer applies the SDC's cell derates (0.95 early, 1.05 late) to a
model's delay arcs but not to its checks, so the ``arc`` column gives the
setup and hold arcs as written and the delay arcs derated.

================  ======  ========  ========  ======  ========  ========  ======
port              check     SS arc   SS flat    diff    FF arc   FF flat    diff
================  ======  ========  ========  ======  ========  ========  ======
iss_rd_preg[0]    setup     -223.7    -223.3    -0.4    -145.3    -144.9    -0.4
iss_rd_preg[0]    hold       346.5     346.5    +0.0     210.8     210.8    +0.0
iss_rd_preg[55]   setup     -223.5    -223.0    -0.5    -142.8    -142.3    -0.5
iss_rd_preg[55]   hold       346.1     346.1    +0.0     208.4     208.4    +0.0
iss_dst_preg[5]   setup      -41.8     -41.5    -0.3     -32.3     -32.0    -0.3
iss_dst_preg[5]   hold       337.9     337.9    +0.0     192.7     192.7    +0.0
iss_rd_valid[3]   setup     -130.6    -130.4    -0.2     -90.8     -90.5    -0.3
iss_rd_valid[3]   hold       358.5     358.5    +0.0     217.7     217.7    +0.0
res_data[0]       setup      -68.8     -68.5    -0.4     -60.9     -60.6    -0.3
res_data[0]       hold       315.0     314.5    +0.5     190.4     190.0    +0.5
res_data[600]     setup       89.4      89.8    -0.5      44.5      44.9    -0.4
res_data[600]     hold       356.1     355.5    +0.7     213.0     212.4    +0.6
res_data[1023]    setup       86.4      86.7    -0.3      39.7      39.9    -0.2
res_data[1023]    hold       358.2     357.9    +0.3     216.5     216.1    +0.4
res_valid[0]      setup       57.3      57.1    +0.1      -6.8      -6.9    +0.0
res_valid[0]      hold       241.8     241.8    +0.0     160.7     160.7    +0.0
res_tag[4]        setup      112.7     112.9    -0.2      49.7      49.9    -0.2
res_tag[4]        hold       273.5     273.5    +0.0     165.0     165.0    +0.0
opd_data[0]       late       793.2     793.4    -0.2     418.2     417.9    +0.4
opd_data[0]       early      672.2     673.8    -1.6     360.5     361.2    -0.7
opd_data[600]     late       827.4     827.2    +0.1     431.4     430.6    +0.8
opd_data[600]     early      705.2     705.9    -0.7     373.8     374.0    -0.1
opd_data[1023]    late       805.8     805.5    +0.3     428.6     428.2    +0.5
opd_data[1023]    early      688.1     688.9    -0.7     371.1     371.5    -0.4
opd_valid[5]      late       759.5     761.9    -2.4     406.2     407.4    -1.2
opd_valid[5]      early      652.1     655.2    -3.1     353.3     355.0    -1.7
opd_tag[2]        late       700.0     701.6    -1.6     377.9     378.6    -0.7
opd_tag[2]        early      598.0     600.4    -2.4     327.4     328.7    -1.2
ahb_hsel          setup      199.2     199.5    -0.2      85.7      86.0    -0.2
ahb_hsel          hold        76.9      76.9    +0.0      44.9      44.9    +0.0
ahb_haddr[2]      setup      199.8     200.1    -0.3      82.3      82.5    -0.2
ahb_haddr[2]      hold       112.1     112.1    +0.0      60.8      60.8    +0.0
ahb_hwdata[0]     setup      -46.0     -45.6    -0.4     -25.6     -25.2    -0.4
ahb_hwdata[0]     hold       114.3     114.3    +0.0      62.1      62.1    +0.0
ahb_hrdata[0]     late       796.9     802.7    -5.8     392.8     395.8    -3.0
ahb_hrdata[0]     early      364.8     370.8    -6.0     186.2     189.3    -3.0
ahb_hreadyout     late       482.9     491.4    -8.5     241.8     245.9    -4.1
ahb_hreadyout     early      388.8     396.2    -7.5     195.0     198.9    -3.9
================  ======  ========  ========  ======  ========  ========  ======

The setup and hold arcs of every input group agree within 0.7 ps at both
corners. These include the result inputs, whose paths end inside the tiles
and are modelled there by the tile's own Liberty.

Differences above 5 ps:

- As written, the clock-to-output arcs lie 13 to 44 ps inside the flat
  figures at SS and 6 to 22 ps at FF, the late arc shorter and the early arc
  longer. They hold no derate, as delay arcs should, and the derate that
  every timing run applies (the project's SDC, and the 5% that sign-off
  requires) brings them to the table's figures.
- ``ahb_hrdata[0]`` and ``ahb_hreadyout`` remain 5.8 to 8.5 ps short at SS
  on either edge (2.8 to 4.1 ps at FF). Their port buffers sit far from their pins
  (``ahb_hreadyout``: buffer at y = 401.5 um, pin at y = 424.6 um, 3.84 fF
  of wire). Looked up at the external load plus that wire's capacitance, the
  same arcs agree with the flat figures within 0.4 ps at both corners
  (``diff_wire_ps`` in the script's output). The model thus counts the
  block's own wire between port buffer and pin as load rather than as part
  of the arc, and given only the external load it is early by that wire's
  share. On the operand outputs, whose port wires hold 0.6 to 1.5 fF, the
  arcs lie within 3.3 ps of the flat figures at the external load and
  within 3.0 ps with the wire added, so the model's treatment of a short
  port wire is not exact either way. The late arc is optimistic by up to
  8.5 ps at SS on the AHB outputs, against their 1,250 ps budget, and by up
  to 2.4 ps on the operand outputs. The early arc errs on the safe side for
  hold.

On the first top (9a5fdab) the same comparison gave the same picture: the
inputs within 0.7 ps, the AHB outputs 5.9 to 8.4 ps short at SS and within
0.4 ps with their port wire, and ``opd_valid[5]`` 5.1 ps short on one edge
(2.29 fF of port wire, within 1.1 ps with it).

Runs at 0 ps and 40 ps of slew, the first two points of the tables' slew
index, moved the differences of the output samples at SS by at most 0.7 ps
(on the first top), so table interpolation plays no part.

The comparison script stops on a missing arc, a missing wire capacitance or
an unread line. With the wire line of ``opd_valid[5]`` removed from the SS
log, and with ``res_tag[4]`` renamed in a copy of the Liberty, it failed:

.. code-block:: text

   build/handoff_try/SS_no_wire.log: no wire capacitance for opd_valid[5]
   build/handoff_try/bad.lib: no pin res_tag[4]

What was not checked
--------------------

- The arc check samples 19 of the top's 2,383 signal ports, at one slew and one
  load, at SS and FF. The TT views, the shift mode and the tile's own
  Liberty on its own ports were not compared.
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
- The GDS, DEF and SPEF are not in the repository, only their MD5.
