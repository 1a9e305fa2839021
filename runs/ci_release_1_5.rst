Release 1.5 in CI
=================

CI held only release 1.0 to placement, early sign-off, mutants and
coverage. We added the shipping release's checks to ``make ci``: mutants
and coverage on the change's sources, ``make ci-place
LEVEL=prf_tile_spare``, and early sign-off on the spare tile's placement and
on the synthesized base and changed tops. Release 1.0's mutants left CI to
make room.

Supplies of the spare cells
---------------------------

The first ``make ci-place LEVEL=prf_tile_spare``, from an empty build
folder, reached placement in 54 s and failed its placement check:

.. code-block:: text

   [WARNING FLW-0724] supply pin spare_g15_flop/VSS is unconnected
   [WARNING FLW-0721] unconstrained endpoints, listed in .../3_unconstrained.rpt
   [ERROR FLW-0726] 449 faults in the placed layout

The 448 supply faults were the VDD and VSS pins of the 224 spare cells.
``flow/spares.tcl`` creates them after the floorplan has connected the
supplies, and only the finishing stage connected them again, so every stage
in between saw them floating. The endpoint report held no endpoint, only a
library warning on the fast-corner arc of the XOR2 spare that the first
timing update printed into it.

``flow/spares.tcl`` now applies the floorplan's supply rules as soon as the
groups are made, and ``flow/check_place.tcl`` updates timing before it
writes the endpoint report. Both base levels were then rebuilt from an
empty build folder at 8 threads (290 s for both):

==========================================  ==================  ==================
file                                        release 1.5         rebuilt
==========================================  ==================  ==================
tile DEF                                    ``09cba55a``        ``09cba55a``
tile GDS                                    ``4e9c772a``        ``4e9c772a``
tile LEF, three Liberty views, chains       manifest            equal
top DEF                                     ``ff5a5509``        ``ff5a5509``
==========================================  ==================  ==================

No layout of release 1.5 changed. The placement check then passed (worst
setup slack +34.6 ps, hold +1.1 ps at placement, 2,338 um2 at 56%), with the
floorplan and chain check and the equivalence proof of the placed netlist.
With the four output delays dropped from the placed SDC, the check listed
132 unconstrained endpoints and failed, as it should.

New steps
---------

Times in the development build, where the three early runs ran side by side
and beside a CI run:

=======================================================  ==========  =======
step                                                     time        result
=======================================================  ==========  =======
``mutants`` and ``coverage``, ``prf_top_eco2``           4 min 12 s  PASS
early sign-off, ``prf_tile_spare`` placed DEF            114 s       PARTIAL
early sign-off, ``prf_top_spare`` synthesized netlist    38 s        PARTIAL
early sign-off, patched top synthesized netlist          38 s        PARTIAL
=======================================================  ==========  =======

PARTIAL is the best verdict of an early run; every check that ran passed.
The mutants caught 29 of 30 and 20 of 20 in control logic. The survivor is
the carry reset of idle counter 7, as in release 1.4, and ``make
eco2-mutant-runs`` (now in CI) passes on the sources and fails on it.

Time of CI
----------

Each run was ``.ci/run`` in a fresh clone with an empty ``HOME``, alone on
the machine but that of ``568654e``, which ran at the lowest priority
(``nice`` 19) beside the clean-checkout run of release 1.5's release
commit:

=========  ==========================================  ========  ======
commit     CI                                          time      result
=========  ==========================================  ========  ======
f664ae4    all steps one after the other               1,551 s   PASS
8aa8274    shared sources, then three groups side by   883 s     PASS
           side (releases 1.0, 1.1 to 1.4, 1.5)
568654e    the same, beside the release run            1,274 s   PASS
8a2740f    the same                                    406 s     PASS
=========  ==========================================  ========  ======

The serial run missed the aim of 20 minutes by almost 6 minutes, so the
release groups now run side by side. Release 1.5's group is the longest.

Not checked in CI
-----------------

- The spare top's placement, which needs a routed tile's views.
- The tiles inside the tops' early runs, which have no views there, so
  paths into and out of the tiles are judged only in ``make signoff``.
- Release 1.0's mutants, which run in its sign-off under ``make signoff``.
