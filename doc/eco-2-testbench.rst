Testbench for release 1.5
=========================

Release 1.5 adds the sticky bit ``STATUS.ERROR`` (``STATUS[1]``) to the
AHB-Lite slave, and ``ID`` reads version 3, 0x5052_6003 at 96 registers.
We changed the testbench and the reference model from the section Error
status (release 1.5) of Interface of the capability register file, before
reading the RTL change. Both changes are patches in ``eco2/``, which
``make eco2-src`` applies to a copy of release 1.4's sources under
``build/eco2/src``, after the RTL patch.

Scoreboard
----------

The bench keeps the value that bit 1 of a ``STATUS`` read must return, and
judges it in every ``STATUS`` read of every run, so the runs of release 1.4
check the bit as well. The value follows the specification:

- It is set by the ``fab_clk`` edge that ends the first cycle of every ERROR
  response. For a transfer to an unmapped offset the bench decodes the
  response itself. The outcome of a ``SNAPSHOT`` read depends on the core
  domain, so the bench sets the bit when it sees that read answer ERROR,
  and judges the outcome as before.
- It is cleared by the edge that ends the data phase of a ``STATUS`` write
  with ``ahb_hwdata[1]`` high, whatever ``ahb_hsize`` and ``ahb_haddr[1:0]``
  are. A set wins over a clear in the same edge.
- It is 0 in every fabric reset cycle, so it reads 0 from the first normal
  cycle after the reset. A core reset leaves it as it is.

Bits 31:2 of ``STATUS`` must read 0, and bit 0 is judged against the core
reset window as before. ``ID`` must read 0x5052_6003, also in the
four-state reset bench.

Runs
----

The sign-off takes at most twelve runs, and the design file holds twelve
already. The new stimulus therefore goes into existing runs, and the list
of runs is unchanged.

================  ==========================================================================
run               added stimulus
================  ==========================================================================
``ahb``           after a clear, each kind of unmapped transfer alone (read and write, NONSEQ
                  and SEQ), then two ``STATUS`` reads, a write of zero and a clear; byte reads
                  at 0x008 to 0x00B and half-word reads at 0x008 and 0x00A; byte and
                  half-word writes with ``ahb_hwdata[1]`` low and high; ``STATUS`` reads, and
                  writes of one and of zero, presented in the first and in the second ERROR
                  cycle; an ERROR right after a clear; IDLE, BUSY, unselected and
                  second-slave transfers to unmapped offsets and an OKAY ``SNAPSHOT`` read
                  with the bit clear; reads of every register and writes of 0x2 to ``ID``,
                  ``CONTROL``, ``SNAPSHOT`` and ``COUNT0`` with the bit set; in each of the
                  six core resets, a clear, a ``SNAPSHOT`` read that ends with ERROR and a
                  ``STATUS`` read
``fabric_reset``  in each round, a reset while the bit is set, with ``STATUS`` read from the
                  first normal cycle; a reset driven in the first ERROR cycle, so that the
                  second is a reset cycle, with a ``STATUS`` read held there; an unmapped
                  write on the first edge that samples the reset low and another in the first
                  normal cycle; a clear presented in the first normal cycle
``core_reset``    a third core reset of 40 cycles in mid-traffic: the bit set 40 cycles
                  before it, a ``STATUS`` read 10 cycles into it, then a clear and a
                  ``SNAPSHOT`` read that ends with ERROR, and from its first normal cycle a
                  ``STATUS`` read, a ``SNAPSHOT`` read and a clear
``random``        ``STATUS`` reads and writes of random size, byte address and data, about
                  one in ten of the 220 draws
================  ==========================================================================

A run fails unless its own cases happened. A set counts as seen alone when
the previous ``STATUS`` access saw or made the bit 0 and every set since
came from one kind of transfer. A keep through a core reset counts when a
core reset cycle lies between the last set and the read, less the
synchronizer's lag.

================  ==========================================================================
run               required
================  ==========================================================================
``ahb``           each unmapped kind and a ``SNAPSHOT`` ERROR seen alone as the set; a
                  narrow read of a set bit; a second read and a write of zero that kept it; a
                  clear; a set one edge after a clear; ``STATUS`` reads and clears presented
                  in each ERROR cycle
``fabric_reset``  a bit set when a reset began and read as 0 by a read taken in the first
                  normal cycle; a set from a transfer taken in the first normal cycle
``core_reset``    a ``SNAPSHOT`` ERROR seen alone as the set; a 1 kept through a core reset
================  ==========================================================================

Each run prints its counts, for example run ``ahb`` with seed 1::

    error bit: read as set by one unmapped read 6, SEQ read 1, write 1, SEQ write 1, SNAPSHOT 6; 14 narrow reads, 15 second reads and 7 writes of zero that kept it, 17 clears, 4 sets one edge after a clear
    error bit in ERROR cycles: reads presented in the first 9 and in the second 3, clears 2 and 1; 0 cleared by a fabric reset, 0 set from its first normal cycle, 0 kept through a core reset

Run ``fabric_reset`` with seed 1 counts 4 clears by a fabric reset and 2
sets from its first normal cycle, and run ``core_reset`` 2 ``SNAPSHOT`` sets
and 29 reads of a bit kept through a core reset.

Core resets of run ``ahb``
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.4's bench the AHB program of run ``ahb`` reaches its six core
resets about 500 core cycles after they have passed (with seed 1 the wait
for core cycle 490 ends at cycle 1,033). Its ``SNAPSHOT`` reads met the
resets only by chance, and the transfer meant for the first cycle after each
core reset came long after it. We moved the resets from core cycles
500 + 300k to 1500 + 300k and lengthened the run from 2,360 to 3,360 cycles.
The bench now prints how late its program reached a wait, and runs ``ahb``
and ``core_reset`` fail when a wait is reached more than 40 core cycles late
(13 and 2 cycles now).

Reference model
---------------

``AhbSlaveModel`` keeps ``ERROR``. It is unknown until the first fabric
reset cycle and 0 in every reset cycle. It is set at the end of the first
ERROR cycle of an unmapped transfer, or of a ``SNAPSHOT`` read seen
answering ERROR, and cleared by a ``STATUS`` write with ``ahb_hwdata[1]``
high, where a set wins. ``STATUS`` reads are compared on bits 31:1, and
``ID`` on version 3.

Fourteen unit tests are new, 70 in all. Eleven of them and the ``ID`` test
fail on release 1.4's model. The other three (an OKAY ``SNAPSHOT`` read
leaves the bit clear, a fabric reset clears it, a set wins over a clear)
hold on it too, because it reads bit 1 as 0 throughout.

``make eco2-trace-check`` runs the unit tests with ``PRF_NUM_PREGS=96`` and
replays five runs with seed 1, core and fabric lines, in the simulator:

================  ====================  ======================  ======
run               core cycles compared  fabric cycles compared  ERRORs
================  ====================  ======================  ======
``hazards``       228 of 230            107 of 108              0
``core_reset``    1,303 of 1,305        613 of 614              1
``random``        2,787 of 2,789        1,311 of 1,312          36
``ahb``           3,358 of 3,360        1,579 of 1,580          136
``fabric_reset``  1,558 of 1,560        733 of 734              16
================  ====================  ======================  ======

All pass. Release 1.4's model fails on the trace of run ``ahb``, where it
expects 0 in bit 1 of a ``STATUS`` read that returns 0x0000_0002.

Deliberate bugs
---------------

Each check was seen to fail on a copy of the change's RTL with one
deliberate bug. The bugs are kept in ``eco2/checks``. ``make
eco2-bench-checks`` runs each against the run written to catch it, and
fails unless that run passes on the change's RTL and fails on the copy. It
counted 20 of 20 outcomes as expected.

============================  ===============================================================  =================  ==============================================================
bug                           change                                                           run                first failure
============================  ===============================================================  =================  ==============================================================
``id_version_2``              ``ID`` reads version 2                                           ahb, seed 1        first ``ID`` read
``read_no_error``             an unmapped read does not set ``ERROR``                          ahb, seed 1        read after an unmapped read
``write_no_error``            an unmapped write does not set it                                ahb, seed 1        read after an unmapped write
``seq_no_error``              a SEQ transfer to an unmapped offset does not set it             ahb, seed 1        read after a SEQ read of 0x014
``snapshot_no_error``         a ``SNAPSHOT`` read that ends with ERROR does not set it         ahb, seed 1        read after a ``SNAPSHOT`` read in the first core reset
``busy_sets_error``           IDLE or BUSY to an unmapped offset sets it                       ahb, seed 1        read after the transfers that get no ERROR
``read_clears_error``         a ``STATUS`` read clears it                                      ahb, seed 1        second of two ``STATUS`` reads, in the register-map sweep
``narrow_read_clears``        a ``STATUS`` read at 0x009 to 0x00B clears it                    ahb, seed 1        byte read at 0x00A after one at 0x009
``zero_write_clears``         a write of zero clears it                                        ahb, seed 1        read after a write of zero
``clear_by_bit_0``            ``ahb_hwdata[0]`` clears it in place of ``ahb_hwdata[1]``        ahb, seed 1        read after the first clear
``narrow_write_ignored``      a ``STATUS`` write at 0x009 to 0x00B does not clear it           ahb, seed 1        read after a byte write of 0x2 at 0x00B
``clear_without_decode``      a write of any register with ``ahb_hwdata[1]`` clears it         ahb, seed 1        read after a write of all ones to ``ID``
``error_set_late``            set one edge after the second ERROR cycle                        ahb, seed 1        read presented in the first ERROR cycle
``clear_after_error_lost``    a ``STATUS`` write taken in the second ERROR cycle keeps it      ahb, seed 1        read after a clear presented in the first ERROR cycle
``fabric_reset_keeps_error``  cleared by the core reset in place of the fabric reset           fabric_reset, 1    first read after a reset that came with the bit set
``no_error_after_reset``      no set in the first two normal cycles after a fabric reset       fabric_reset, 1    read after an unmapped write in the first normal cycle
``core_reset_clears_error``   cleared by the core reset as well                                core_reset, 1      read after a ``SNAPSHOT`` ERROR in the first core reset
============================  ===============================================================  =================  ==============================================================

``ahb_hsize`` does not reach the slave, so the two narrow bugs decode the
byte address instead of the size.

Sign-off
--------

The sign-off of ``signoff/prf_top_eco2.toml`` passed its design check (14
of 14 items) and its bench check (16 of 16) on the change's sources. The
bench check took 27 s with the build, and its twelve runs 5.6 s in the
sign-off's simulator:

================================================  =============  =============
run                                               release 1.4    release 1.5
================================================  =============  =============
``workload``, seed 1                              0.29 s         0.33 s
``half``, seed 1                                  0.28 s         0.29 s
``idle``, seed 1                                  0.26 s         0.29 s
``hazards``, seed 1, late inputs                  0.06 s         0.07 s
``first_access``, seed 1, late inputs             0.20 s         0.20 s
``core_reset``, seed 1                            0.21 s         0.32 s
``fabric_reset``, seed 1                          0.35 s         0.39 s
``fabric_reset``, seed 2                          0.34 s         0.33 s
``ahb``, seed 1                                   0.50 s         0.84 s
``ahb``, seed 2                                   0.48 s         0.72 s
``random``, seed 1, late inputs                   0.68 s         1.07 s
``random``, seed 2, late inputs                   0.65 s         0.72 s
================================================  =============  =============

The mutant draw caught 29 of 30 mutants over all modules and 20 of 20 in
control logic. The survivor is mutant 4, the reset term of the carry into
bits 31:24 of idle counter 7, as in release 1.4. It needs 2^24 idle cycles
at the ports. The change leaves the idle counters as they are, so ``make
eco2-mutant-runs`` applies release 1.3's run for it to the change's RTL. It
passes there (0 of 4 snapshots wrong) and fails on the mutant (2 wrong).
No drawn mutant lies in the ``ERROR`` logic or the ``ID`` version, so the
deliberate bugs above stand in for them.

A second draw (``--seed 2``) caught 30 of 30 and 19 of 20. Its survivor,
mutant 103, opens the hold gate of idle counter 6 in the core domain while
the core is in reset. A request taken in reset answers with the core-in-reset
bit, so the fabric side never loads what that gate lets in, and the next
request taken outside reset loads the hold register again. No port shows it,
so it has no run of its own.

Not checked
-----------

- A set and a clear never end in the same edge with the slave's zero-wait
  responses, so no run can show that the set wins. The model's unit test
  holds the rule.
- A set at the end of the second ERROR cycle cannot be told from the
  specified set at the end of the first. No read has its data phase in the
  second ERROR cycle, and a reset there clears the bit in either case. A set
  one edge later is caught (``error_set_late``).
- A first ERROR cycle that is a fabric reset cycle sets nothing, but the
  reset clears the bit anyway, so the ports show the same 0 either way.
- The second slave never answers ERROR, so the bench does not show that an
  ERROR of another slave leaves the bit alone.
- The new runs were not run on the netlists (the sign-off's ``gatesim``
  check) or for coverage.
