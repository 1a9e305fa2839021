Interface of the capability register file
=========================================

The block ``prf_top`` is the physical register file and operand bypass of one
core. It holds ``NUM_PREGS`` physical registers, each a 128-bit compressed
capability and a tag bit. Eight read ports each deliver one operand a cycle,
and four of the eight result buses write the file. Every result bus is also
forwarded to every read port. The core clock ``clk`` runs the datapath, and
the fabric clock ``fab_clk`` runs an AHB-Lite slave that holds the clock-gate
override and reads idle counters. This document describes release 1.1, which
differs from release 1.0.1 only in the slave's answer to unmapped offsets and
in the version field of ``ID``. Release 1.5, the derivative at 96 registers
with engineering change 2, adds the sticky bit ``STATUS.ERROR`` and reads
version 3 in ``ID``; `Error status (release 1.5)`_ states all that differs.

``NUM_PREGS`` is 112. Register numbers are 7 bits wide. A number of
``NUM_PREGS`` or more names no register (see `Register numbers out of range`_).

Conventions
-----------

- Every port is sampled or driven on the rising edge of its clock.
- Arrays are flattened into packed vectors. Element ``i`` of a ``W``-bit
  field occupies bits ``[W*i+W-1 : W*i]``, so ``iss_rd_preg[7*p+6:7*p]`` is
  the register number of read port ``p`` and ``res_data[128*b+127:128*b]``
  is the data of result bus ``b``.
- A cycle is named by the edge that ends it: the values present during cycle
  ``N`` are sampled at the end of cycle ``N``.
- Data bits 63:0 of a capability are its address, and bits 127:64 its
  metadata (bounds, permissions and object type). Null metadata is 64 zero
  bits.

Ports
-----

Core clock domain
~~~~~~~~~~~~~~~~~

=================  =====  =====  ===========================================
port               width  dir    meaning
=================  =====  =====  ===========================================
``clk``            1      in     core clock, 850 MHz
``rst_n``          1      in     core reset, active low, synchronous to ``clk``
``iss_rd_valid``   8      in     read port ``p`` issues a read this cycle
``iss_rd_preg``    56     in     register number of each read
``iss_dst_valid``  8      in     result bus ``b`` will carry a result next cycle
``iss_dst_preg``   56     in     register number of that result
``iss_dst_int``    8      in     that result is an integer
``res_valid``      8      in     result bus ``b`` carries a valid result
``res_data``       1024   in     result data, 128 bits a bus
``res_tag``        8      in     result tag, one bit a bus
``opd_valid``      8      out    read port ``p`` delivers an operand
``opd_data``       1024   out    operand data, 128 bits a port
``opd_tag``        8      out    operand tag, one bit a port
=================  =====  =====  ===========================================

Result buses 0 to 3 come from execute and buses 4 to 7 from writeback. Only
buses 4 to 7 write the file. Bus ``b`` is called write port ``b-4`` where the
file is concerned.

Fabric clock domain
~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ===========================================
port               width  dir    meaning
=================  =====  =====  ===========================================
``fab_clk``        1      in     fabric clock, 400 MHz, asynchronous to ``clk``
``fab_rst_n``      1      in     fabric reset, active low, synchronous to ``fab_clk``
``ahb_hsel``       1      in     AHB-Lite slave select
``ahb_haddr``      12     in     byte address
``ahb_htrans``     2      in     transfer type
``ahb_hwrite``     1      in     write
``ahb_hsize``      3      in     transfer size
``ahb_hwdata``     32     in     write data
``ahb_hready``     1      in     previous transfer on the bus has ended
``ahb_hreadyout``  1      out    this slave ends its transfer
``ahb_hrdata``     32     out    read data
``ahb_hresp``      1      out    0 OKAY, 1 ERROR
=================  =====  =====  ===========================================

Test
~~~~

=============  =====  =====  ================================================
port           width  dir    meaning
=============  =====  =====  ================================================
``scan_en``    1      in     scan shift enable; opens every clock gate
``scan_in``    38     in     scan chain inputs
``scan_out``   38     out    scan chain outputs
=============  =====  =====  ================================================

Chains 0 to 31 are the tiles' (tile ``t`` has chains ``4t`` to ``4t+3``),
chains 32 to 35 hold the top's core-clock flops and chains 36 and 37 its
fabric-clock flops. In functional operation ``scan_en`` is low and
``scan_out`` carries no meaning.

Reads
-----

A read of register ``R`` on port ``p`` is issued by ``iss_rd_valid[p]`` high
in cycle ``A`` with ``R`` on ``iss_rd_preg``. Its operand is presented in
cycle ``A+3``, with ``opd_valid[p]`` high. A port can issue a read every
cycle, so eight operands leave the block every cycle at full load.

The operand is the value of ``R`` as cycle ``A+2`` sees it:

- If some result bus announced ``R`` in cycle ``A+1`` (see `Results`_), the
  operand comes from the owner of ``R`` in cycle ``A+2``, which is the
  lowest-numbered bus that announced ``R`` in ``A+1``. Its data and tag are
  those of that bus in ``A+2``, modified as `Integer results`_ and
  `Cancelled results`_ say.
- Otherwise the operand is the content of ``R`` after every write whose data
  cycle is ``A+1`` or earlier.

So a read sees a write of the same register in the same cycle only through
the bypass, and from the next cycle on through the file.

A port with no read issued in cycle ``A`` presents ``opd_valid[p]`` low in
cycle ``A+3``, and its ``opd_data`` and ``opd_tag`` keep the values that they
had in ``A+2``. An idle port therefore holds its address register and its
operand register, and its outputs do not toggle.

Results
-------

A result is announced one cycle ahead. In cycle ``N-1`` the issue logic sets
``iss_dst_valid[b]`` with the register number on ``iss_dst_preg`` and the
integer flag on ``iss_dst_int``. In cycle ``N``, the data cycle, the bus
carries ``res_valid[b]``, ``res_data`` and ``res_tag``. Only the announcement
decides which register a bus names and whether it is an integer. Data on a
bus that was not announced for that cycle is ignored, whatever its
``res_valid``.

Owner
~~~~~

In a data cycle, the owner of register ``R`` is the lowest-numbered bus that
announced ``R`` for that cycle. The same owner serves the bypass and the
write. The core never announces one register on two buses for one cycle, but
the outcome is defined:

- The owner alone is forwarded to reads of ``R``.
- ``R`` is written only when its owner is a writeback bus (4 to 7) and the
  owner's ``res_valid`` is high. No other bus writes ``R`` in that cycle.
  This also holds when the owner is an execute bus.
- Two write ports naming one register follow the same rule, so the lower
  port writes and the higher one does not.

Writes
~~~~~~

A write lands at the end of its data cycle ``N``. Reads issued in cycle
``N-1`` or later see it in the file. The tag of the register is written with
the bus tag. Four writes can land every cycle.

Cancelled results
~~~~~~~~~~~~~~~~~

A bus whose ``res_valid`` is low in its data cycle has cancelled its result.

- Nothing is written to the register that it owns in that cycle.
- A read port that selects it in that cycle receives the bus data with tag 0
  and presents ``opd_valid[p]`` low. ``opd_valid`` qualifies the operand,
  so the consumer must treat a low ``opd_valid`` as "no operand", exactly as
  a low ``res_valid`` means "no result".

Integer results
~~~~~~~~~~~~~~~

A result announced with ``iss_dst_int`` high is an integer. It is written and
forwarded with tag 0 and with bits 127:64 all zero (null metadata), whatever
``res_tag`` and ``res_data[127:64]`` hold. Bits 63:0 are the bus data.

Execute and writeback
~~~~~~~~~~~~~~~~~~~~~

The file is written only from writeback. A valid result on execute bus ``e``
in data cycle ``N`` must therefore appear on some writeback bus in data cycle
``N+1``, with the same register number, data, tag and integer flag, and
valid. With this rule every read issued in cycle ``N-2`` or later sees the
result: a read issued in ``N-2`` takes it from execute through the bypass,
one issued in ``N-1`` from writeback through the bypass, and later reads
from the file. A core that writes back later than ``N+1`` gets the old
value of the register for a read issued in cycle ``N-1`` or ``N``. The block
does not check the rule, and the testbench asserts it on its own stimulus.

Register numbers out of range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register number of ``NUM_PREGS`` or more names no register. A write to it
is dropped. A read of it returns data 0 and tag 0 from the file, and takes a
result bus through the bypass like any other number.

Requests that meet
------------------

=========================================================  ==================================================================
case                                                       outcome
=========================================================  ==================================================================
two read ports read one register in one cycle              both get the same operand
two buses announce one register for one cycle              the lowest-numbered bus owns it, for the bypass and the write
two write ports name one register                          the lower port writes, the higher does not
owner is an execute bus, a writeback bus also names it     reads get the execute bus, and nothing is written
owner cancelled (``res_valid`` low)                        nothing written, reads get bus data, tag 0, ``opd_valid`` low
owner cancelled, a higher bus names it with valid data     nothing written, reads get the owner as above
read and write of one register, write data cycle ``A+2``   the read gets the result through the bypass
read and write of one register, write data cycle ``A+1``   the read gets the written value from the file
integer result                                             data 63:0 from the bus, 127:64 zero, tag 0, in file and bypass
read of a number of ``NUM_PREGS`` or more                  data 0 and tag 0, unless a bus announced that number
write to a number of ``NUM_PREGS`` or more                 dropped, but still forwarded to reads of that number
=========================================================  ==================================================================

Clock gating
------------

Each of the eight data tiles has a clock gate at its clock pin, and behind it
one gate for each register row, one for each read address register and one
for each operand register. A tile is clocked only in cycles in which it has
work. This is invisible at the ports, except through power, and through the
override in ``CONTROL``. Gating never changes an operand.

The tile gate is enabled for the edge that ends cycle ``N`` when any of these
held in cycle ``N-1``: a read issued, a writeback bus announced a result, a
read was in its address cycle, or the override was set.

Resets
------

Both resets arrive synchronized to their own clocks and are registered on
entry. A domain is in reset in every cycle that follows an edge that samples
its reset low, through the cycle that ends with the edge that samples it
high. The cycle after that is a normal cycle. A core reset must last at least
one cycle. A fabric reset must last at least two fabric cycles and at least
four core cycles, because the core side of the snapshot handshake takes up to
three core edges to see it. Either reset can come alone, at any time.

Core reset
~~~~~~~~~~

- Every tag reads 0 after the first reset cycle. Register data is kept, so a
  read after reset returns the data last written with tag 0. Data never
  written since power-up is undefined, with tag 0.
- A result whose data cycle ends on the first edge that samples ``rst_n`` low
  is written. No result is written in a reset cycle.
- A result is written or forwarded only when its announcement cycle and its
  data cycle are both normal cycles. An announcement in the last reset cycle
  therefore writes nothing in the first normal cycle.
- A read is accepted only when issued in a normal cycle. A read issued in a
  reset cycle is ignored as if none were issued, so it leaves ``opd_data``
  as it was. An accepted read's operand is delivered only when cycles ``A``
  to ``A+2`` are all normal. ``opd_valid`` and ``opd_tag`` are low in every
  cycle that follows an edge that ends a reset cycle, until an accepted read
  reaches them.
- A read issued in the first normal cycle is served as in normal operation.
- ``opd_data`` of a port whose read was accepted but not delivered is
  undefined until that port's next delivered operand.
- The idle counters are cleared.
- The fabric registers, the override and the AHB slave are not affected.

Fabric reset
~~~~~~~~~~~~

``fab_rst_n`` is the fabric's bus reset and also resets the AHB master, which
drives IDLE from its first reset cycle and abandons any transfer in progress.

- ``CONTROL`` returns to its reset value, so the override is released. The
  core sees this within the bound given under `Crossings`_.
- In every reset cycle the slave drives ``ahb_hreadyout`` high,
  ``ahb_hresp`` OKAY and ``ahb_hrdata`` zero, and accepts no transfer. An
  address phase presented in a reset cycle is ignored.
- A transfer whose address phase ended on the first edge that samples
  ``fab_rst_n`` low is abandoned: a write is not performed and a read
  returns nothing. This includes a ``SNAPSHOT`` read that was waiting with
  ``ahb_hreadyout`` low.
- An address phase in the first normal cycle is accepted.
- Traffic on the core ports runs on unchanged.

AHB-Lite slave
--------------

The slave answers every transfer with zero wait states, except a read of
``SNAPSHOT``. Every size is treated as a word access to the word that holds
the address, so ``ahb_haddr[1:0]`` and ``ahb_hsize`` are not decoded. An
address phase is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY get OKAY with no
wait. An address that is held while ``ahb_hready`` is low, because another
slave inserts wait states, is taken once, in the cycle in which
``ahb_hready`` is high.

A transfer to an offset that holds no register answers ERROR, so that a
mistyped address is reported to the master instead of reading as zero. This
holds for reads and writes, NONSEQ and SEQ, and for every offset of the
4 KB space outside the table below. Release 1.0.1 answered such a transfer
OKAY, with zero read data and no effect.

An ERROR response takes the two cycles that AHB-Lite prescribes, with no
wait state before them:

=============  ==================  ===============  ===============
cycle          ``ahb_hreadyout``   ``ahb_hresp``    ``ahb_hrdata``
=============  ==================  ===============  ===============
first          low                 ERROR            zero
second         high                ERROR            zero
=============  ==================  ===============  ===============

The data phase of a transfer to an unmapped offset is these two cycles. A
write to it changes nothing. An address phase presented in the second cycle
is taken as usual, and a master that cancels it drives IDLE there, which
gets OKAY in the next cycle. A fabric reset in either cycle ends the
response, and the reset cycles answer as stated under `Fabric reset`_.

Registers
~~~~~~~~~

==========  ============  ======  ======  =====================================================
offset      name          access  reset   fields
==========  ============  ======  ======  =====================================================
``0x000``   ``ID``        RO      const   [31:16] ``0x5052``, [15:8] ``NUM_PREGS``, [7:0] version 2 (3 in release 1.5)
``0x004``   ``CONTROL``   RW      0       [0] ``GATE_FORCE``: hold every tile clock gate open
``0x008``   ``STATUS``    RO      --      [0] ``CORE_RESET``: the core domain is in reset; release 1.5: [1] ``ERROR``, see below
``0x010``   ``SNAPSHOT``  RO      --      a read copies the idle counters, see below
``0x100``   ``COUNT0``    RO      0       snapshot of the block idle counter
``0x104``   ``COUNT1``    RO      0       to ``0x120`` (``COUNT8``): snapshots of read ports 0 to 7
``0x124``   ``COUNT9``    RO      0       to ``0x130`` (``COUNT12``): snapshots of write ports 0 to 3
==========  ============  ======  ======  =====================================================

The reset column gives the value after a fabric reset. A core reset alone
changes no register of the slave. Bits not listed read as zero and ignore
writes. A write to a read-only register answers OKAY and changes nothing.
Every other offset (``0x00C``, ``0x014`` to ``0x0FC``, and ``0x134`` to
``0xFFC``) answers ERROR. ``STATUS.CORE_RESET`` is the core's reset state (1
in a core reset cycle) as sampled at the second or third ``fab_clk`` edge
before the edge that ends the read's data phase, so a core reset shorter
than one ``fab_clk`` cycle can be missed.

Error status (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Some fabric bridges complete a posted write before the slave answers, so an
ERROR to a write can be lost on its way to the software. Release 1.5 keeps a
record of it in ``STATUS[1]``, ``ERROR``. Every other field, offset and
response of the slave is as above, and ``ID`` reads version 3: 0x5052_6003
at 96 registers.

``STATUS`` in release 1.5:

=====  ==============  ======  ======  ==============================================================
bit    name            access  reset   meaning
=====  ==============  ======  ======  ==============================================================
0      ``CORE_RESET``  RO      --      the core domain is in reset (as above)
1      ``ERROR``       W1C     0       the slave has given an ERROR response since the bit was last cleared
31:2   --              RO      0       read as zero, ignore writes
=====  ==============  ======  ======  ==============================================================

Set
  ``ERROR`` is set by every ERROR response that the slave gives: a transfer
  to an unmapped offset (read or write, NONSEQ or SEQ, any offset listed as
  answering ERROR) and a ``SNAPSHOT`` read that ends with ERROR because the
  core domain was in reset. It is set by the ``fab_clk`` edge that ends the
  first ERROR cycle (the cycle with ``ahb_hreadyout`` low and ``ahb_hresp``
  ERROR), so it reads 1 from the second ERROR cycle on. A first ERROR cycle
  that is a fabric reset cycle is not an ERROR response (the slave answers
  OKAY in reset cycles) and sets nothing.

Clear
  A write to ``STATUS`` with ``ahb_hwdata[1]`` high clears it, at the edge
  that ends the write's data phase. A write with ``ahb_hwdata[1]`` low keeps
  it. The write answers OKAY, and every other bit of ``STATUS`` ignores it.
  As for ``CONTROL``, every size is taken as a word write and
  ``ahb_hwdata[1]`` is the bit that counts, whatever ``ahb_hsize`` and
  ``ahb_haddr[1:0]`` say, so software clears the bit with a word write of
  0x0000_0002.

Reads
  A read of ``STATUS`` returns ``ERROR`` in bit 1 and has no side effect. A
  narrow read (a byte or half-word at 0x008 to 0x00B) is answered as the
  word read, and a debugger's read cannot lose the bit.

Priority
  If a set and a clear end in the same edge, the set wins, so an ERROR is
  never lost. With the slave's zero-wait responses the two never fall in one
  cycle (see below), but the rule stands.

Resets
  A fabric reset clears ``ERROR``: it reads 0 in the first normal fabric
  cycle after the reset, whatever happened before or during the reset. A
  core reset alone keeps it.

An access to ``STATUS`` around an ERROR response, with cycles ``E1`` and
``E2`` the first and second ERROR cycles:

- An address phase presented in ``E1`` waits, since ``ahb_hreadyout`` is
  low, and is taken in ``E2``; one presented in ``E2`` is taken there too.
  Its data phase is the cycle after ``E2``.
- A ``STATUS`` read taken in ``E2`` returns ``ERROR`` = 1 in its data phase,
  since the bit was set at the end of ``E1``.
- A ``STATUS`` write taken in ``E2`` clears the bit at the end of its data
  phase if its ``ahb_hwdata[1]`` is high. That clear comes one edge after
  the set, so it takes effect, and a read after it returns 0 unless another
  ERROR response has begun since.
- ``E1`` is the data phase of the transfer that receives the ERROR, so no
  ``STATUS`` write has its data phase in ``E1`` and a set and a clear never
  end in the same edge.
- A fabric reset cycle in ``E1`` ends the response before it is one, and the
  bit stays or becomes 0. A fabric reset cycle in ``E2`` ends the response,
  and the bit, set at the end of ``E1``, is cleared by the reset.

Releases 1.0 to 1.4 read 0 in ``STATUS[1]`` and ignore every write to
``STATUS``.

Snapshot
~~~~~~~~

A read of ``SNAPSHOT`` asks the core domain to copy all thirteen idle
counters at once. The transfer waits, with ``ahb_hreadyout`` low, until the
core domain answers.

- If the core domain was not in reset when it took the request, the counters
  are copied into ``COUNT0`` to ``COUNT12`` before the transfer ends, and the
  transfer ends OKAY with ``COUNT0`` as its read data.
- If the core domain was in reset, nothing is copied and the transfer ends
  with ERROR. The counts keep their old values. ``ahb_hrdata`` carries no
  meaning in its two ERROR cycles.
- The core domain answers every request, in reset or not, so a ``SNAPSHOT``
  read always ends. Its data phase lasts at most 12 fabric cycles.
- A write to ``SNAPSHOT`` does nothing and answers OKAY.
- Back-to-back ``SNAPSHOT`` reads are allowed, from the first normal fabric
  cycle after either reset.

Idle counters
~~~~~~~~~~~~~

The core domain keeps thirteen 32-bit counters, which wrap and are cleared by
the core reset. Each counts normal core cycles:

=====================  ===============================================================
counter                counts a cycle in which
=====================  ===============================================================
block (``COUNT0``)     no read is issued, no bus is announced and no ``res_valid`` is high
read port ``p``        ``iss_rd_valid[p]`` is low
write port ``w``       ``iss_dst_valid[4+w]`` is low
=====================  ===============================================================

A count taken by a snapshot includes every cycle up to one that lies between
the start and the end of the ``SNAPSHOT`` transfer.

Crossings
---------

- ``CONTROL.GATE_FORCE`` reaches the core domain through a two-flop
  synchronizer. The core sees a change at the second or third ``clk`` edge
  after the ``fab_clk`` edge that wrote it, and the tile gates follow one
  edge later.
- The snapshot uses a toggle handshake. Its core side is reset by the fabric
  reset, synchronized into the core domain, not by ``rst_n``, so a core reset
  never leaves the handshake out of step. The answer carries a core-in-reset
  bit, which selects ERROR.
- The core reset state is synchronized into the fabric domain for ``STATUS``.

Scan
----

Every flop is a scan flop, on the chains listed under `Test`_. With
``scan_en`` high every clock gate is open and each chain shifts by one flop a
cycle from ``scan_in`` to ``scan_out``. The core chains shift on ``clk`` and
the fabric chains on ``fab_clk``, both at up to 100 MHz. A chain's order and
polarity follow from the layout and are stated in the chain report that the
flow writes.

After shift mode both resets are applied, each for at least its minimum
length, and the block then behaves as after power-up: register data is
undefined until written.
