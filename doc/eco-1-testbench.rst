Testbench for release 1.1
=========================

Release 1.1 answers ERROR to every transfer to an offset that holds no
register, and ``ID`` reads version 2. The testbench and the reference model
follow the interface specification of release 1.1. Both are changed by
patches in ``eco/``, which ``make eco-src`` applies to a copy of the frozen
sources under ``build/eco/src``, together with the RTL change.

Second slave on the bus
-----------------------

Release 1.0.1 tied ``ahb_hready`` to ``ahb_hreadyout``, so the slave never
saw ``ahb_hready`` low while it was idle. The bench now models a second slave
on the same bus. It has its own select and answers OKAY after 0 to 3 wait
states. The bus ready is the ``HREADYOUT`` of the slave that owns the data
phase, which is registered when the bus ready is high. It is high when no
slave owns the data phase. A fabric reset resets the second slave and the
owner with the rest of the bus.

While the second slave inserts wait states, the master holds the next
address phase, which may be addressed to the block. The block must answer
OKAY with ``ahb_hreadyout`` high in every such cycle and take the held
transfer once, in the cycle in which the bus ready is high. With late
inputs the bus ready holds its complement until 60% of the fabric cycle,
like every other input of the slave.

Checks added
------------

- A transfer to an unmapped offset must answer exactly the two ERROR cycles
  of the specification, with zero read data in both, for reads and writes,
  NONSEQ and SEQ.
- A write to an unmapped offset changes nothing. We write all ones or all
  zeros there and read ``CONTROL`` back.
- ``ID`` reads version 2, also in ``reset_tb``.
- Mapped offsets still answer OKAY with no wait, except a ``SNAPSHOT`` read.
  IDLE and BUSY answer OKAY with no wait at any offset.
- The master cancels a transfer presented in the first ERROR cycle by
  driving IDLE in the second. The next cycle must answer OKAY with no wait.

The bench knows the register map from the specification, so every transfer
is judged on its own offset, including the random ones.

Stimulus
--------

=================  ============================================================================
run                added stimulus
=================  ============================================================================
``ahb``            the offsets 0x00C, 0x014, 0x0FC, 0x134 and 0xFFC and the aliases 0x404, 0x804
                   and 0xC04 of ``CONTROL``, each read and written, NONSEQ and SEQ, with
                   ``CONTROL`` read back; the mapped neighbours ``STATUS``, ``SNAPSHOT``,
                   ``COUNT0`` and ``COUNT12``; unmapped transfers back to back and beside mapped
                   ones in both orders; three cancels; the second slave with 0 to 3 wait states
                   in front of every kind of transfer to the block; unmapped transfers during
                   each of the six core resets and after it
``fabric_reset``   in each of two rounds, a fabric reset in the first ERROR cycle and two in the
                   second, one of them at the edge that takes a new unmapped transfer, each
                   followed by an unmapped transfer in the first normal cycle, and an unmapped
                   address presented in the last reset cycle
``random``         random transfers now include edge offsets, unmapped offsets, SEQ, transfers
                   for the second slave, and a cancel on 30% of the transfers
=================  ============================================================================

The reset helper of the AHB program now presents its ``pre`` transfer in the
cycle that drives ``fab_rst_n`` low, whatever its delay. Before, it did so only
for a delay of zero, so the random runs now reach resets in the middle of
the next transfer as well.

A run fails unless its own cases happened. Run ``ahb`` needs unmapped
ERRORs, a SEQ one, one during a core reset, a cancel and an address held by
the second slave. Run ``fabric_reset`` needs a reset in each ERROR cycle and
an unmapped transfer in the first normal cycle after a reset. Run
``random`` needs unmapped ERRORs and an address held by the second slave.
Each run prints its counts, for example run ``ahb`` with seed 1::

    unmapped: 123 ERROR (30 SEQ, 12 during a core reset, 0 in the first cycle after a fabric reset), 13 cancelled in the second ERROR cycle, fabric resets in the first ERROR cycle 0 and in the second 0
    second slave: 83 wait states, 69 cycles with an address phase of this block held

The random draws of the new transfer kinds are taken one to a statement,
because the order in which a call's arguments are evaluated is left to
the simulator. The core stimulus and the older AHB draws still depend on that order.
As a result, Verilator and the four-state simulator build different stimulus
from the same seed, in release 1.0.1 as well. Both pass.

Reference model
---------------

``AhbSlaveModel`` in ``prf_model.py`` steps the slave one fabric cycle at a
time from the specification: the register map, the two ERROR cycles, the
reset cycles, ``CONTROL``, ``ID`` and the counts after a fabric reset. The
length and outcome of a ``SNAPSHOT`` read depend on the core domain, so the
model takes the response that was seen and checks only its shape (wait
states, at most 12 cycles, then OKAY or two ERROR cycles). It does not know
counts copied by a snapshot, or ``STATUS.CORE_RESET``.

With ``+trace`` the bench now also prints one line for every fabric cycle,
sampled just before the edge that ends it::

    AHBTRACE <cycle> <fab_rst_n> <ahb_hsel> <ahb_haddr> <ahb_htrans> <ahb_hwrite> <ahb_hsize> <ahb_hwdata> <ahb_hready> <ahb_hreadyout> <ahb_hrdata> <ahb_hresp>

``check_trace.py --ahb`` replays these lines as well and fails when there
are none. ``make eco-trace-check`` runs the model's unit tests and replays
runs ``hazards``, ``core_reset``, ``random``, ``ahb`` and ``fabric_reset``
(seed 1). The model counts the same unmapped ERRORs as the bench (123, 10
and 41 in the last three).

Deliberate bugs
---------------

Each check was seen to fail on a copy of the patched RTL with one deliberate
bug. The bugs are kept in ``eco/checks``. ``make eco-bench-checks`` runs
each one against the run written to catch it, and fails unless that run
passes on the patched RTL and fails on the copy.

============================  ============================================================  =================  ====================================================
bug                           change                                                        run                first failure
============================  ============================================================  =================  ====================================================
``id_version_1``              ``ID`` version still 1                                        ahb, seed 1        ID read
``error_one_cycle``           ERROR without its first cycle                                 ahb, seed 1        first ERROR cycle of a read of 0x00C
``error_second_cycle_okay``   second ERROR cycle answers OKAY                               fabric_reset, 1    second ERROR cycle of a read of 0xFFC
``unmapped_read_data``        unmapped read returns ``ID``                                  ahb, seed 1        read data in the first ERROR cycle
``count12_error``             ``COUNT12`` answers ERROR                                     ahb, seed 1        read of 0x130
``offset_00c_okay``           0x00C decoded as ``STATUS``                                   ahb, seed 1        read of 0x00C
``offset_134_okay``           0x134 decoded as a count                                      ahb, seed 1        read of 0x134
``address_bit_11_ignored``    ``haddr[11]`` not decoded                                     ahb, seed 1        read of 0x804
``control_alias_write``       a write to 0x404 reaches ``CONTROL``                          ahb, seed 1        ``CONTROL`` read back
``seq_no_error``              SEQ to an unmapped offset answers OKAY                        ahb, seed 1        SEQ read of 0x00F
``busy_error``                BUSY to an unmapped offset answers ERROR                      ahb, seed 1        cycle after a BUSY
``unmapped_without_hready``   decode not qualified by ``ahb_hready``                        ahb, seed 1        cycle held by the second slave
``unmapped_without_hsel``     decode not qualified by ``ahb_hsel``                          ahb, seed 1        transfer of the second slave
``phase_without_hready``      address registers load while ``ahb_hready`` is low            ahb, seed 1        read data in the second ERROR cycle
``error_decided_early``       transfer after an ERROR decoded in the first ERROR cycle      ahb, seed 1        cycle after a cancel
``no_error_in_core_reset``    no ERROR while ``STATUS.CORE_RESET`` is set                   ahb, seed 1        write during a core reset
``reset_keeps_error``         ``ahb_hresp`` not cleared by the fabric reset                 fabric_reset, 1    first reset cycle
``no_error_after_reset``      no ERROR in the first normal cycle after a fabric reset       fabric_reset, 1    read of 0xFFC after the reset
============================  ============================================================  =================  ====================================================

Two of these needed a check of their own to be seen at all. Bug
``error_decided_early`` passes every other check of run ``ahb`` with the
cancel turned off, and fails only on the cancel. Bug ``reset_keeps_error``
also fails on the reset in the second ERROR cycle alone, with the reset in
the first ERROR cycle taken out of the run. An unmapped address phase taken
in a reset cycle is not a bug that the ports can show, because the state
register's reset has priority, so no copy is kept for it.

Sign-off
--------

The sign-off of ``signoff/prf_top_eco.toml`` passed its design, bench and
mutant checks on the patched sources. The twelve runs
took 39 s in Verilator. The mutant draws caught 29 of 30 mutants over all
modules and 20 of 20 in control logic. The survivor is mutant 4, the reset
term of the carry into bits 31:24 of idle counter 7, as in release 1.0.1. It
needs 2^24 idle cycles at the ports and has its own run in ``make
mutant-runs``. No drawn mutant lies in the unmapped decode, the ERROR entry
or the ``ID`` version, so the deliberate bugs above stand in for them.

Not checked
-----------

- The second slave never answers ERROR, and the master never issues bursts
  with BUSY between beats to the block's own registers.
- Read data outside a read data phase is not judged, because the
  specification does not give it.
- ``STATUS.CORE_RESET`` and counts copied by a snapshot are judged by the
  bench only, not by the model.
- The bench's runs on the netlists are those of the sign-off's ``gatesim``
  check, which passed on the ECO's layout (runs/eco_1.rst).
