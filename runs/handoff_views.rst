Hand-off views
==============

The block goes to chip integration as the views of both levels, gathered
from the final layouts of ``prf_tile`` (built at commit ffd787a, DEF MD5
413b73c4...) and ``prf_top`` (built at commit 9a5fdab, DEF MD5 78f1371f...).
The layouts were only read. No stage of the flow ran for this record.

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
the flow's own ``build/<level>/final/<level>.spef``. Without the cells'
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

Manifest
--------

The manifest lists every gathered file with its size, MD5, level, view,
corner or mode, the commit of its layout and the run that made it. It names
a layout's commit as the last commit that changed the files it is built
from, and marks it ``+changes`` where those files differ from the commit.
After a rebuild, ``make handoff-copy`` refreshes the manifest with the new
DEF and commit. An excerpt:

.. code-block:: text

   prf_tile: layout of commit ffd787a with its inputs as committed, DEF MD5 413b73c4762d6da558c6ec0216ad26a9
   prf_top: layout of commit 9a5fdab with its inputs as committed, DEF MD5 78f1371f727248673b3a608cf71b2609
   ...
   prf_top.gds            59956070  7e7564dd3349e2d44dce77b7052c0ab9  prf_top   GDS                   9a5fdab  make final views LEVEL=prf_top
   prf_top_slow.spef      15940229  0c507ce9c3da934769b058b93bb58bb2  prf_top   SPEF     SS           9a5fdab  make handoff-views
   prf_top_func.sdc       1120342   3a57b92bced8ab6c06dcb9f6fb749588  prf_top   SDC      func         9a5fdab  make handoff-views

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
checks pass:

.. code-block:: text

   $ signoff run signoff/prf_tile.toml --only rebuilt --out build/handoff_check/prf_tile -j 4
   PASS  rebuilt      7 of 7 items passed, 2 s
   $ signoff run signoff/prf_top.toml --only rebuilt --out build/handoff_check/prf_top -j 4
   PASS  rebuilt      9 of 9 items passed, 9 s

With one setup value of ``iss_dst_int[7]`` changed in the committed SS
Liberty (-253.4 to -203.4 ps) and the module renamed in the committed
netlist, the top's check failed, and the files were then restored:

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
iss_rd_preg[0]    setup     -238.8    -238.5    -0.3    -151.8    -151.4    -0.4
iss_rd_preg[0]    hold       358.8     358.8    +0.0     216.4     216.4    +0.0
iss_rd_preg[55]   setup     -254.3    -254.0    -0.3    -156.3    -155.9    -0.4
iss_rd_preg[55]   hold       369.9     369.9    +0.0     220.8     220.8    +0.0
iss_dst_preg[5]   setup      -41.0     -40.8    -0.2     -30.6     -30.4    -0.3
iss_dst_preg[5]   hold       335.8     335.8    +0.0     190.8     190.8    +0.0
iss_rd_valid[3]   setup     -126.6    -126.3    -0.2     -87.9     -87.6    -0.3
iss_rd_valid[3]   hold       390.6     390.6    +0.0     229.9     229.9    +0.0
res_data[0]       setup      -66.5     -66.1    -0.4     -59.1     -58.8    -0.3
res_data[0]       hold       312.4     311.9    +0.5     188.5     188.1    +0.5
res_data[600]     setup       91.3      91.8    -0.5      45.9      46.3    -0.4
res_data[600]     hold       354.0     353.4    +0.7     211.7     211.1    +0.6
res_data[1023]    setup       88.1      88.3    -0.3      40.9      41.1    -0.2
res_data[1023]    hold       356.3     356.0    +0.3     215.3     214.9    +0.4
res_valid[0]      setup       27.9      27.9    -0.0     -15.1     -15.1    -0.0
res_valid[0]      hold       266.8     266.8    +0.0     171.8     171.8    +0.0
res_tag[4]        setup      120.3     120.5    -0.2      54.5      54.6    -0.2
res_tag[4]        hold       278.1     278.1    +0.0     165.1     165.1    +0.0
opd_data[0]       late       790.5     790.8    -0.2     416.3     416.0    +0.4
opd_data[0]       early      669.8     671.4    -1.6     358.7     359.4    -0.7
opd_data[600]     late       825.5     825.4    +0.1     430.2     429.4    +0.8
opd_data[600]     early      703.5     704.2    -0.7     372.6     372.7    -0.2
opd_data[1023]    late       804.0     803.6    +0.4     427.5     427.0    +0.5
opd_data[1023]    early      686.5     687.2    -0.7     369.8     370.3    -0.4
opd_valid[5]      late       759.8     764.1    -4.3     405.2     407.3    -2.1
opd_valid[5]      early      653.5     658.3    -4.8     352.3     354.9    -2.6
opd_tag[2]        late       696.9     698.3    -1.5     375.0     375.9    -0.8
opd_tag[2]        early      595.5     597.8    -2.3     325.0     326.2    -1.2
ahb_hsel          setup      197.8     198.0    -0.3      85.1      85.4    -0.3
ahb_hsel          hold        78.6      78.6    +0.0      45.7      45.7    +0.0
ahb_haddr[2]      setup      201.4     201.7    -0.3      83.1      83.3    -0.2
ahb_haddr[2]      hold       109.9     109.9    +0.0      60.0      60.0    +0.0
ahb_hwdata[0]     setup      -45.5     -45.1    -0.3     -25.3     -24.9    -0.4
ahb_hwdata[0]     hold       113.8     113.8    +0.0      61.9      61.9    +0.0
ahb_hrdata[0]     late       794.9     802.4    -7.5     392.1     396.2    -4.0
ahb_hrdata[0]     early      364.1     371.7    -7.6     185.7     189.6    -3.9
ahb_hreadyout     late       482.9     489.2    -6.3     241.9     244.9    -3.0
ahb_hreadyout     early      389.1     395.0    -5.9     195.3     198.3    -3.0
================  ======  ========  ========  ======  ========  ========  ======

The setup and hold arcs of every input group agree within 0.7 ps at both
corners. These include the result inputs, whose paths end inside the tiles
and are modelled there by the tile's own Liberty.

Differences above 5 ps:

- As written, the clock-to-output arcs lie 12 to 46 ps inside the flat
  figures at SS and 6 to 23 ps at FF, the late arc shorter and the early arc
  longer. They hold no derate, as delay arcs should, and the derate that
  every timing run applies (the project's SDC, and the 5% that sign-off
  requires) brings them to the table's figures.
- ``ahb_hrdata[0]`` and ``ahb_hreadyout`` remain 5.9 to 7.6 ps short at SS
  (8.4 ps on the other edge of ``ahb_hrdata[0]``), and ``opd_valid[5]``
  5.1 ps on the other edge of its early arc. Their port buffers sit far from
  their pins (``ahb_hrdata[0]``: buffer at y = 402 um, pin at y = 425 um,
  3.85 fF of wire). Looked up at the external load plus that wire's
  capacitance, the AHB arcs agree with the flat figures within 0.4 ps at
  both corners and those of ``opd_valid[5]`` (2.29 fF) within 1.1 ps
  (``diff_wire_ps`` in the script's output). The model thus counts most of
  the block's own wire between port buffer and pin as load rather than as
  part of the arc, and given only the external load it is early by that
  wire's share. On the operand data outputs, whose port wires are about
  0.6 fF, the arcs lie within 1.6 ps of the flat figures at the external
  load and within 2.7 ps with the wire added, so the model's treatment of the
  port wire is not exact either way. The late arc is optimistic by up to
  8.4 ps at SS on the AHB outputs, against their 1,250 ps budget, and by up
  to 4.3 ps on the operand outputs. The early arc errs on the safe side for
  hold.

Runs at 0 ps and 40 ps of slew, the first two points of the tables' slew
index, moved the differences of the output samples at SS by at most 0.7 ps,
so table interpolation plays no part.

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
- The current-layout check follows the Makefile's stamps, which hash the
  flow's configuration but not every script that the configuration names
  (``flow/prf_top/cts_repair.tcl``, for example). A change to such a script
  alone is not seen, as make itself does not see it.
- ``[[rebuilt]]`` holds the committed copies equal to ``build/handoff/``,
  and the copy from the flow's own views into that folder (the stamp line
  dropped) is checked only by the manifest's MD5.
- The SPEF files carry one rule set for all corners, so corner values of
  resistance and capacitance are not handed off. The platform has none.
- The GDS, DEF and SPEF are not in the repository, only their MD5.
