Data tile
=========

``prf_tile`` holds 16 bits of every register, with eight read ports, four
write ports, the bypass for those 16 bits and the operand registers. The top
places eight copies, ``u_tile_0`` to ``u_tile_7``, and tile ``t`` holds data
bits ``16t+15:16t``. Every copy is the same layout with no parameter
override. The strap ``meta`` is tied low on tiles 0 to 3 and high on tiles 4
to 7, which hold the metadata half.

The tile keeps no reset state. Its registers are undefined until written,
and the top supplies every control already resolved: ownership, integer
flags, bypass selects and enables.

Ports
-----

Cycle names follow one read whose address enters the top in cycle ``A``, and
one result whose data cycle is ``N``.

===============  =====  =====  ==========  ====================================================================
port             width  dir    edge        meaning
===============  =====  =====  ==========  ====================================================================
``clk``          1      in     north       tile clock, before the tile gate
``tile_en``      1      in     north       opens the tile gate for the edge that ends this cycle
``scan_en``      1      in     north       test enable of every clock gate, and scan shift
``scan_in``      4      in     north       scan chain inputs
``scan_out``     4      out    north       scan chain outputs
``meta``         1      in     north       strap, high on metadata tiles
``rd_en``        8      in     north       cycle ``A+1``: port ``p`` loads its address register
``rd_preg``      56     in     north       cycle ``A+1``: register number of port ``p``
``byp_sel``      72     in     north       cycle ``A+2``: one-hot select of port ``p``, bit 0 the file, bit ``b+1`` bus ``b``
``opd_en``       8      in     north       cycle ``A+2``: port ``p`` loads its operand register
``res_int``      8      in     north       cycle ``N``: bus ``b`` carries an integer result
``wr_en``        4      in     north       cycle ``N``: write port ``w`` (bus ``4+w``) owns ``wr_preg[w]``
``wr_preg``      28     in     north       cycle ``N``: register number of write port ``w``
``wr_valid``     4      in     north       cycle ``N``, late: ``res_valid[4+w]`` outside reset
``res_data``     128    in     west        cycle ``N``: the tile's 16 bits of bus ``b`` at ``[16b+15:16b]``
``opd_data``     128    out    east        cycle ``A+3``: the tile's 16 bits of port ``p`` at ``[16p+15:16p]``
===============  =====  =====  ==========  ====================================================================

Function
--------

- Address register ``p`` (7 bits) loads ``rd_preg[p]`` at the end of a cycle
  in which ``rd_en[p]`` is high, and holds otherwise.
- In the next cycle the file is read at that address. A number of
  ``NUM_PREGS`` or more reads as zero.
- The bypass then picks the file or one bus by ``byp_sel[p]``. On a metadata
  tile a bus whose ``res_int`` is high gives zero.
- Operand register ``p`` (16 bits) loads that value at the end of a cycle in
  which ``opd_en[p]`` is high, and drives ``opd_data[p]``.
- Row ``r`` is written at the end of a cycle in which some write port ``w``
  has ``wr_en[w]``, ``wr_preg[w] == r`` and ``wr_valid[w]``. It takes the
  tile's 16 bits of bus ``4+w``, or zero on a metadata tile when
  ``res_int[4+w]`` is high. The top drives ``wr_en`` for at most one port
  per register.

``wr_valid`` arrives late in the cycle, so it reaches only the row-gate
enables, merged with the predecoded register number. The write-mux selects
come from ``wr_en`` and ``wr_preg`` alone, which are flop outputs of the top.
The integer flag clears data through the mux selects, so no gate stands in
the result data path.

Clock gates
-----------

Every flop of the tile sits behind exactly two clock gates, so the tree is
balanced by structure:

===============================  ======  ========================  =====================
gate                             count   enable                    flops behind it
===============================  ======  ========================  =====================
tile gate, at the clock pin      1       ``tile_en``               the gates below
row gate                         112     a write lands in the row  16
read address gate                8       ``rd_en[p]``              7
operand gate                     8       ``opd_en[p]``             16
===============================  ======  ========================  =====================

Each gate's test enable is ``scan_en``, so shift runs with every gate open.
