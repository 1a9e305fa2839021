Flat hold at FF
===============

Flat timing (``make flat-timing``, every tile's routed netlist and SPEF
under the top's) had only 1.9 ps of hold at FF on the layouts of commits
8e0b1ee (tile) and 9a5fdab (top), against +10.3 ps in the tile's sign-off
and +8.6 ps in the top's. This record names the path, explains why neither
level saw it, and gives the fix of commit 29494db.

The path
--------

The worst flat hold path lies wholly in the top. It starts at the block
input ``iss_rd_valid[0]``, whose earliest arrival (``-min 0``) counts from
the block's mean clock arrival, and ends at the issue register in
``u_issue``:

.. code-block:: text

   Startpoint: iss_rd_valid[0] (input port clocked by clk)
   Endpoint: u_issue.rd_valid[0]$_SDFF_PP0_
    252.4  252.4   clock network delay (propagated)
      0.0  252.4 v input external delay
     23.1  278.9 v port_buffer_iss_rd_valid_0/Y (BUFx4_ASAP7_75t_R)
     21.1  300.0 v hold8754/Y (BUFx4_ASAP7_75t_R)
     13.2  313.2 v _11362_/Y (AND2x2_ASAP7_75t_R)
    298.9  298.9   clock network delay (propagated)
      4.5  311.4   library hold time
      1.9   slack (MET)

The top's own sign-off times the same path with a launch reference of
262.1 ps (the register ``u_idle_counters.g_counter[9].count_q[16]``) and a
capture arrival of 301.8 ps, for +8.6 ps. The 1.9 ps came from the
router's SPEF. With sign-off's own extraction of both levels read into the
same flat session, the path had 2.8 ps and its reference was 256.3 ps,
5.8 ps before the top's.

Every flat hold path under 8 ps started at a block input: the issue ports
into the issue, write-control and idle-counter registers of the top, and
``res_data`` through the top's port buffers into the storage rows of tiles
5 and 7 (7.3 ps flat, against the tile's own +10.3 ps).

Why neither level saw it
------------------------

Port budgets count from the mean clock arrival of the registers
(``at_mean_arrival`` in the SDC). Flat, that mean takes in all 17,077
registers on ``clk``. The top's sign-off and flow see only the top's own
1,269, since the tiles are macros and no sinks of its tree. We measured
the arrivals, midway between early and late, in a flat session of the
final layouts:

======  ==========================  ==========================  ==========
corner  tile registers (15,808)     top registers (1,269)       all
======  ==========================  ==========================  ==========
FF      274.2 ps (266.7 to 280.3)   278.8 ps (273.9 to 283.8)   274.6 ps
SS      495.2 ps (487.3 to 505.3)   499.4 ps (493.8 to 507.1)   495.5 ps
======  ==========================  ==========================  ==========

The tiles' registers are clocked 4.6 ps before the top's, so the block's
mean, and with it every input's earliest arrival, lies 4.2 ps earlier than
the top's run assumes (5.8 ps at the register that each run takes as its
reference). The cause is therefore the clock arrivals at the tile pins:
the top's tree balanced them with the insertion that the tile's Liberty
gives, within its skew bound of 40 ps, and the top's run cannot see where
the tiles' registers fall. The tile's run counts its inputs from the tile's
own mean, with no port buffer in front of them, so it cannot see the shift
either. The tile's hold arcs in its Liberty view were not the cause, since
the worst path enters no tile.

Fix
---

Delaying the tile pins by 4.6 ps would have moved the mean, but it would
also have shifted every path between the levels, and the top's tree step
has no control finer than a buffer. The top's flow now repairs the core's inputs (``iss_*``, ``rst_n``,
``res_*``) for hold with their earliest arrival moved 12 ps before the
top's own mean (``PORT_HOLD_OFFSET`` in the top's flow settings,
``flow/prf_top/cts_repair.tcl``). With the flow's hold margin of 5 ps and
the measured shift of 5.8 ps, that leaves the block's inputs about the
tile's own margin. The offset stays in the SDC that the flow writes after
the tree. Sign-off and the views read the project's SDC, which keeps
``-min 0``, so the budget that the chip sees is unchanged.

We ran the top from the tree onwards three times, each on the same placed
database and the tile's views of commit 8e0b1ee:

==========================================  ==========  ==========  ===========
top's tree step                             hold FF     setup SS    hold buffers
==========================================  ==========  ==========  ===========
before (commit 9a5fdab)                     +1.9 ps     +68.9 ps    --
offset 10 ps, SDC read again after repair   +8.9 ps     +67.5 ps    161 more
offset 12 ps, SDC read again after repair   +8.3 ps     +42.4 ps    247 more
offset 12 ps, kept for later repair         +11.0 ps    +61.8 ps    247 more
==========================================  ==========  ==========  ===========

The second run got worse because repair after global routing swapped 2,326
cells to LVT against the plain SDC, which took 4 ps from
``iss_dst_valid[6]`` into ``u_write_control.wr_en[2]``. Keeping the offset
through that repair fixed it. The setup figures at SS are scan outputs in
the functional mode (``scan_out[9]`` at 40% of the period), which move from
run to run with their routing.

After the fix, ``make flat-timing`` gives:

.. code-block:: text

   flat SS: setup +61.8 ps, hold +33.4 ps: PASS
   flat SS: 15686 port registers on clk within 9.9 ps of their mean 537.8 ps
   flat FF: setup +294.0 ps, hold +11.0 ps: PASS
   flat FF: 15686 port registers on clk within 8.7 ps of their mean 296.9 ps

The worst flat hold path at FF is now inside the top, from the snapshot
copy into an idle counter's scan input, and the thinnest block input path
has more than 11 ps. The top's own sign-off on this layout is in
``prf_top_release.rst``.
