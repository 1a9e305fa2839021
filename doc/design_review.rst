Design review
=============

The implementation plan (doc/plan.rst) was reviewed against the requirements
before design work. Each finding was shown on a concrete case, and the plan
was fixed where the case held. Rows 1 to 13 come from the first review. Rows
14 to 16 come from a second review, and each is settled in the interface
(doc/interface.rst).

A serious finding gives wrong data, a forged tag, a hang, an unbuildable
layout or a missed target. A minor finding is a rule or bound stated wrongly
without such a failure. A rejected finding is no fault, and the table gives
the reason. Testbench runs are named by their plusargs and are listed in
the bench entry of designs/prf_top.json, and make targets by their names.
Sign-off runs the testbench on the RTL and, from random start states, on the
netlists (its ``gatesim`` check).

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - 1
     - The tile gate opens one edge late. After two idle cycles, a read
       issued in cycle ``A`` finds ``tile_en`` set first for the edge after
       ``A+1``, so the tile reads the old address while ``opd_tag`` comes
       from the new register. A write announced after idle is lost in all
       tiles but lands in the tag bank, which forges a tag.
     - serious
     - ``tile_en`` is loaded from the raw ``iss_rd_valid`` and
       ``iss_dst_valid[7:4]`` inputs, the issue-register valids and the
       override. Both new paths are in the budget table.
     - ``+test=first_access``, first write and first read after 2, 3, 5 and
       9 idle cycles, checked in every tile
   * - 2
     - Bypass and write disagree on priority. Buses 4 and 7 both announce
       register 17. The bypass gives a read bus 4 while the file keeps
       bus 7, so the register changes with no write seen by the reader. With
       bus 4 cancelled, the reader gets untagged data and the file takes
       bus 7.
     - serious
     - One owner for bypass and write, the lowest-numbered announcing bus.
       A cancelled owner writes nothing. The core must not announce one
       register twice, and the outcome is defined anyway.
     - ``+test=hazards``, two buses on one register with the owner valid and
       cancelled, checking the read and the next read
   * - 3
     - A result lands in the first cycle of a core reset at the edge where
       tags clear, so the outcome depends on the cycle. Gating the write with
       the raw ``rst_n`` would need about 550 ps after a 590 ps input delay.
     - serious
     - Both resets are registered on entry. The reset window is defined in
       cycles, the cycle ending on the first edge that samples ``rst_n`` low
       is still normal, and no write lands in a reset cycle.
     - ``+test=core_reset``, results in the last normal cycle, the first
       reset cycle and the first cycle after reset
   * - 4
     - Tags never clear if their rows are gated like data rows. ASAP7 scan
       flops have no reset pin, the clear needs an edge, and no row gate
       opens in reset. ``opd_tag`` is then X in four-state simulation, or a
       stale 1.
     - serious
     - Every gate above a flop that reset clears is also enabled by the
       internal reset.
     - ``make reset-sim`` and ``make reset-sim-placed``, four-state, all
       128 tags read as 0, and the sign-off ``gatesim`` runs from random
       start states
   * - 5
     - A snapshot requested as the core enters reset stalls the bus for the
       whole reset or ends OKAY on a stale count. After a fabric reset alone
       the toggle pair is out of step and a phantom copy can land.
     - serious
     - The core side of the handshake is reset by the synchronized fabric
       reset, not by ``rst_n``. It answers every request with a
       core-in-reset bit, and the slave answers ERROR when the bit is set.
     - ``+test=core_reset`` and ``+test=ahb``, snapshots before, across and
       after core resets, and ``+test=fabric_reset`` with back-to-back
       snapshots from the first normal fabric cycle
   * - 6
     - Horizontal tracks in a bit band overflow. With the read trees east
       of the registers, 96 register outputs and 8 result bits cross each
       3 um band, 104 nets against about 101 usable M2 and M4 tracks.
     - serious
     - The first level of each read tree sits beside its flop and partial
       ORs chain east, so only partial sums and result bits run along a
       band. Vertical tracks are budgeted in the plan.
     - Tile global route with no overflow after even spreading and layer
       adjustments, runs/prf_tile_global_route.rst and
       runs/prf_tile_congestion.png
   * - 7
     - The tile outline does not follow from the planned structures. A count
       in ASAP7 cells gives about 17,700 cells and 2,020 um2 at 96
       registers, so a 126 x 50 um tile would be 32% to 40% used.
     - serious
     - The outline, column height and trunk lengths are derived from the
       first synthesis at 52% and 2.5:1.
     - ``make ci-place``, whose floorplan check holds the placed tile to
       52% at the start and 2.5:1 (die 113.13 x 45.09 um)
   * - 8
     - A 2 um north strip can't hold the 226 um2 of predecoders, row
       drivers, gates and address flops, nor route the 88 address and
       enable lines across the tile.
     - serious
     - The strip is sized from its contents (about 4 to 7 um), and the bit
       bands share the rest.
     - Tile placement and global route, runs/prf_tile_global_route.rst and
       runs/prf_tile_congestion.png, with a 4.86 um strip set by the 100
       lines on M4
   * - 9
     - ``res_valid`` to the row-gate enables of tile 0 misses. Gate setup
       (about 70 ps) and the early gate clock (about 66 ps) leave 585 ps,
       the path is about 550 ps in RVT, about -3 ps after derates. The
       write-mux select through ``wr_en`` was about -90 ps.
     - serious
     - Write-mux selects come from the announcements only. ``res_valid``
       reaches only the gate enables, merged at the predecode level, built
       in LVT, with its pins next to the control region. Both endpoints are
       in the budget table.
     - ``make flat-timing``, ``res_valid[7]`` to a row-gate enable of tile 0
       at +81.3 ps at SS (layouts of commit 2da7a08)
   * - 10
     - The override latency was given as two cycles, which an asynchronous
       synchronizer cannot promise.
     - minor
     - Stated as a bound, the second or third ``clk`` edge after the
       ``fab_clk`` edge, and the tile gates one edge later.
     - ``make gate-force``: 204 writes over 51 clock phases, the core
       copy at the second edge 192 times and the third 12 times, every
       tile gate enable one edge later (RTL, zero-delay simulation)
   * - 11
     - Stitching by placement can end a chain on the first stage of a
       synchronizer, which sign-off rejects.
     - minor
     - No chain ends on the first stage of a synchronizer.
     - ``make scan-shift`` through all 38 chains, the tile's chains in the
       floorplan check of ``make ci-place``, and the top's in
       ``make check-top-chains``, which fails on a chain that ends on a
       synchronizer's first stage
   * - 12
     - Raising ``NUM_PREGS`` toward 112 to reach the cell estimate adds
       registers for size alone.
     - rejected
     - No change. 80 to 112 registers are accepted and the tile is planned
       at 26,000 cells, so the count is a functional choice in that range.
       The planned size is corrected to the measured count at the bound.
     - Synthesis by flags at commit d1cb346 (18,654 cells at 112), and
       ``NUM_PREGS`` kept at 112 in the plan, section "Sizes"
   * - 13
     - The ``cells`` limits are twice the estimates, so the size check is
       loose.
     - rejected
     - No change. ``cells`` is a ceiling, because synthesis settings alone
       move the count by about half. The measured count is tracked against
       the planned size in the plan.
     - runs/runs.csv and runs/signoff.csv (16,048 synthesized cells, limit
       52,000)
   * - 14
     - An operand is stale between a result's execute cycle and its
       writeback cycle when writeback comes later than the next cycle. A
       read issued in cycle ``N-1`` or ``N`` of an execute result in cycle
       ``N`` then gets the old register value.
     - serious
     - Settled in the interface, section "Execute and writeback". A valid
       execute result must appear on a writeback bus in the next cycle with
       the same register, data, tag and integer flag. The block does not
       check it.
     - Testbench assertion on its stimulus, in every run of the testbench
   * - 15
     - The meaning of ``opd_valid`` was open when the selected result is
       cancelled, so a consumer could take the bus data as an operand.
     - minor
     - Settled in the interface, section "Cancelled results".
       ``opd_valid`` qualifies the operand and is low, with tag 0.
     - ``+test=hazards``
   * - 16
     - An AHB transfer that meets a fabric reset had no defined outcome.
     - serious
     - Settled in the interface, section "Fabric reset". The fabric reset
       also resets the AHB master, which drives IDLE. A transfer whose data
       phase falls in reset is abandoned, address phases in reset cycles
       are ignored, and an address phase in the first normal cycle is
       accepted.
     - ``+test=fabric_reset``, two runs at fabric clock phases of 400 and
       1,700 ps

Engineering change 1
--------------------

The plan's section "Engineering change 1" (release 1.1) had the same kind of
review, with the requirements, the plan, the released interface and the
slave's RTL, before the change was made. Its four findings and their fixes
are below. The ECO's own sign-off configuration is
signoff/prf_top_eco.toml, and the change is recorded in doc/eco-1.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - E1
     - Removing the gates that the patch makes dead fails the ECO's own
       "no start cell moved" target, since ``[frozen]`` placement counts a
       removed cell. A bound such as "no more than the cone needs" can't be
       measured.
     - serious
     - Each removed cell is listed by name under ``[frozen]`` except, with
       its reason. The bounds on cells added, cells removed and nets
       rerouted are numbers set from the synthesized cone of the changed
       endpoints before the layout is edited.
     - Sign-off of signoff/prf_top_eco.toml, checks ``frozen`` and
       ``goals``
   * - E2
     - Routing the new nets on the final database changes M6 and M7. The
       new gates sit where the trunk nets start, M7 is the top's highest
       signal layer, and a detailed route of a routed database moves
       neighbours and trunks even when they are fixed.
     - serious
     - The new and changed nets are routed on M2 to M5 in a session of
       their own, in which every other net is held as special wiring, and
       their wiring is spliced into the edited layout. No net that is wired
       on M6 or above is given a new pin or loses one.
     - ``frozen`` items ``layer/V5`` to ``layer/M9`` of the ECO's sign-off
   * - E3
     - A decode without ``ahb_hready`` enters the first ERROR state while
       another slave inserts a wait state and the master holds a NONSEQ to
       ``0x00C``. The response then ends as a one-cycle ERROR, which
       AHB-Lite forbids. The bench ties ``ahb_hready`` to
       ``ahb_hreadyout``, so none of its runs can show it.
     - serious
     - The unmapped decode is qualified by the same address-phase accept as
       the ``SNAPSHOT`` read.
     - A second slave with 0 to 3 wait states in the ``ahb`` and ``random``
       runs, an IDLE cancel after the first ERROR cycle, a fabric reset in
       each ERROR cycle, and the offsets ``0x00C``, ``0x014``, ``0x0FC``,
       ``0x134`` and ``0xFFC`` (``make eco-bench``, and the bug
       ``unmapped_without_hready`` of ``make eco-bench-checks``)
   * - E4
     - A new register would change the clock tree against its own target,
       and the committed chain file that the frozen build must still
       reproduce.
     - minor
     - No register is added. The unmapped index stays in the data-phase
       address register through both ERROR cycles, so the read data is
       already zero.
     - ``frozen`` item ``clock_tree`` of the ECO's sign-off, and the scan
       shift simulation through every chain of the ECO's layout

Speed grade 950 MHz
-------------------

The grade (release 1.2) had the same kind of review before its first layout,
with the requirements, the whole plan, the locked limits and the project as
released, aimed at the budgets and the limits. It recomputed the period cut,
the slack table, the port budgets at 1.052 ns, the leakage arithmetic and the
IR drop at 1.118 times the power, and found them right. Its five findings and
their fixes are below, and the grade's budgets are in the note "Speed grade
950 MHz". Two further grades are used here. A medium finding misses a target
or a stated bound in a case that no check would catch before sign-off, or at
all. A low finding gives a figure measured under the wrong condition. The
results of the runs named below are given in runs/ as they are made.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - G1
     - The grade's fixes were planned in files that the release 1.0.1 and
       1.1 manifests take as inputs (the trunk script, the tile's clock-tree
       scripts, the Vt list of the tile's flow settings, and the SDC files
       that give 1176 ps). An edit to the trunk script leaves every MD5 of
       release 1.0.1 equal, but the rebuilt manifest then names the new
       commit, and the ``rebuilt`` check fails for both releases.
     - serious
     - Every setting, hook and constraint of the grade is in new paths
       (``flow/prf_tile_950/``, ``flow/prf_top_950/``, ``flow/grade_950/``
       and ``constraints/prf_*_950_*.sdc``). The inputs of both releases
       and of the ECO stay as release 1.1 left them.
     - ``make release-inputs`` in CI, which checks every input path of the
       release 1.0.1 and 1.1 manifests and of the ECO against release 1.1's
       commit 90ac97a, and was seen to fail on an edited input. The
       clean-checkout release run rebuilding both manifests.
   * - G2
     - The six crossings are bounded by one core period, written as
       1176 ps. At 1.052 ns a ``GATE_FORCE`` change can reach its first
       synchronizer flop after the first core edge and show in the core at
       the fourth edge, past the specified second or third. No limit sets
       the bound, and the testbench checks it at zero delay.
     - medium
     - The grade's constraints bound the six crossings at 1052 ps in
       ``func`` and ``shift``.
     - Sign-off's ``timing`` and crossings checks on
       signoff/prf_top_950.toml
   * - G3
     - The tile's die is derived from its cell area at 52%, and release
       1.1's cells give 5,101 um2 against the locked 5,150 um2. About
       25 um2 more (some 340 ``BUFx2``) gives 5,151 um2 and the outline
       goal fails. A synthesis at 1.052 ns can grow by more.
     - medium
     - The grade's synthesized tile may grow by at most 0.9% in cell area.
       Speed comes from Vt swaps, the row gates and the repair after
       placement.
     - ``make grade-synth-check`` right after synthesis (area at most
       +0.9%, derived die within 5,150 um2), and sign-off's ``goals``
       check on ``die_area_um2``
   * - G4
     - The 28% SLVT cap holds per level on its own cells, so the top's
       about 16,400 own cells allow about 4,580 SLVT cells. The planned
       0.6 mW spent mostly on the top's paths is 7,500 to 8,700 swaps there,
       which fails that level. The leakage of a swap had also been taken
       from the lowest-leakage state (11 and 71 nW) instead of the
       state-independent 12.9 and 82.1 nW of a ``BUFx2``.
     - medium
     - The state-independent leakage is used, about 70 nW a swap from LVT.
       The budget is split between the levels before the first swap, with a
       tile's cell counted eight times.
     - ``make grade-measure-slvt`` per level on the grade's final layouts,
       with the added leakage of each level, and the grade's power ratios
       at SS with that leakage included
   * - G5
     - The power runs simulate at the testbench's default of 1.176 ns
       whatever the design files give, so the grade's ratios would be those
       of the slower clock (59.2% instead of 59.0% at half load in the
       planned case).
     - low
     - The power runs take ``POWER_PERIOD_NS`` (1.052 for the grade), and
       the power report rejects a run whose printed period differs.
     - A planted fault that runs the report on logs made at 1.176 ns and is
       rejected, and the grade's power ratios at SS, TT and FF

Power recovery at 850 MHz
-------------------------

Release 1.3's plan had a review before its first release layout, with the
requirements and the plan only. Its five findings and their fixes are below; the budget and goals are in the note "Power recovery at
850 MHz". Severities are graded as for the grade above.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - P1
     - The plan said a saving that follows traffic barely moves the ratio.
       It raises it by about 0.28 point per mW at full load: with 0.96 mW of
       always-on saving (57.0%), a datapath downsizing stage that saves
       1.26 mW at full load and 0.63 mW at half load leaves 57.3%. Buffers
       removed below the gates have the same effect.
     - serious
     - The always-on saving needed is S >= 0.96 + 0.16 D mW at SS. Every
       lever is judged on the ratio by group. The routed recovery stage
       raises thresholds only (leakage, which every run keeps) and does no
       downsizing; the buffers below the gates stay.
     - The power report by group (``scripts/power_groups.py``) before and
       after each lever (runs/power_recovery.rst); the ratios at three
       seeds and three corners on the release layouts (``make
       lp-power-seeds``).
   * - P2
     - New clock gates on the top's idle stages, enabled only by the
       incoming valids, never open during reset with no traffic, so the 72
       select flops stay unknown after reset; and a stage's own valid bit is
       never cleared after its last load, so one read on port 0 delivers a
       second, unrequested operand.
     - serious
     - The one new gate kind (``lp/rtl.patch``: a gate on each upper
       8-bit segment of the 13 idle counters) is enabled by the idle
       condition with the segment's carry flag, or by the internal reset,
       so reset clears every segment. It gates payload flops only: the
       carry flags and the lowest segment keep the counter's existing gate.
       No valid bit or select is behind a new gate.
     - The four-state reset simulation on the release layouts (``make
       lp-reset-sim-final``); the locked bench on the patched RTL and the
       netlists; the gating count (``make lp-measure-gating``); the run of
       the top's one surviving mutant, whose carry flag now also opens a
       new gate, on the patched sources (``make lp-mutant-runs``).
   * - P3
     - A +10 ps setup floor let the routed recovery spend 55% of the tile's
       margin, 86% of the top's and 84% of the flat margin, against the
       plan's "no more than half".
     - medium
     - Floors at half of release 1.1's setup at SS: tile +11 ps, top
       +35 ps, flat +31 ps; hold +5 ps at FF. The recovery stage keeps
       +20 ps in the flow's extracted view at the tile and leaves the
       tile's port paths as they are.
     - ``[[goal]]`` entries on ``setup_slack_ns`` and ``hold_slack_ns`` in
       signoff/prf_tile_lp.toml and signoff/prf_top_lp.toml; flat timing at
       SS and FF (``make lp-flat-timing``), which judged against zero until
       it took the floors after release 1.3's commit, so the flat floors of
       the release rest on its recorded figures (+35.2 and +10.5 ps).
   * - P4
     - The 950 MHz grade sits at 59.0% from one seed, closer to its limit
       than the margin the plan rejects, and nothing measured other seeds or
       corners of it.
     - medium
     - Release 1.2's grade was measured at seeds 1 to 3 at three corners
       before any change: 57.46% to 59.17%, no limit missed. Its recovery is
       a release of its own.
     - runs/power_seeds.rst (``make power-seeds-1.1`` and
       ``make power-seeds-1.2``)
   * - P5
     - A cap on full-load power at release 1.1's value still lets the ratio
       be bought: cut 0.83 mW always-on, spend 0.83 mW of traffic power at
       full load, and the ratio is 56.99% with half load 0.55 mW above the
       intended route.
     - low
     - Half-load power in mW is held at most 57% of release 1.1's full load
       at the same corner and seed (17.30 mW at SS, seed 1), beside the
       ratio and the full-load cap.
     - The power report's table against release 1.1's at each corner and
       seed (``make lp-power-seeds``), with a planted fault in
       signoff/prf_top_lp.toml

Derivative at 96 registers
--------------------------

Release 1.4's plan had a review before its first layout, with the
requirements and the plan only. Its three findings and their fixes are
below; the derivation and goals are in the note "Derivative at 96
registers". Severities are graded as for the grade above.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - D1
     - Full-load power and ``power_mw`` were held only below release 1.3's
       figures at 112 registers, which the smaller file meets before any
       work: 1.5 mW of added traffic power would still pass and would buy
       about 0.4 point of half-load ratio.
     - medium
     - The derivative's first routed layout, built with release 1.3's
       levers unchanged, is measured at every corner and seed as its own
       reference (``r96/reference-power.txt``). The release may not exceed
       its full load, and half load in mW is at most 58% of it.
     - The power table of release 1.4 against the reference at three seeds
       and three corners (``make r96-power-seeds``), with a planted fault in
       signoff/prf_top_r96.toml
   * - D2
     - The bench copy patched to 96 registers was locked nowhere, so a
       missed literal in the RTL patch (a constant ``ID``, the out-of-range
       bound) could be matched by an edit of the bench patch, and lock,
       bench and mutants would still pass.
     - medium
     - The derivative's bench is made from the locked bench and the locked
       ECO bench patch, with only the register-count line set to 96
       (``scripts/bench_count.py``). The rule fails unless that line is
       found exactly once in each file, and the made bench is held against
       the base line by line.
     - The rule seen to fail on a bench copy with a second change and on a
       base with the line twice; the planted fault
       ``r96_bench_second_change``; sign-off ``bench`` of both derivative
       configurations
   * - D3
     - The plan both asked shared scripts to read the register count and
       forbade editing release 1.3's files, and the row-gate hook and the
       tree hook count on 112 registers.
     - low
     - Every script that counts on 112 registers is copied into
       ``flow/prf_tile_r96/`` and reads the count from the derivative's
       RTL. Scripts that take their counts from the netlist or the chain
       report (the floorplan check, the scan stitch and the chain and shift
       checks) serve both sizes unchanged. Release 1.3's inputs are held to
       its release commit.
     - ``make release-inputs`` in CI, seen to fail on an edited release 1.3
       input; the tree hook's count of 112 gates in the derivative's tile
       (``FLW-0963``)
   * - M1
     - A tile spare flop with no gate of its own must hang on a row or port
       gate (open about 4% of cycles at full load) to keep two gate levels
       above every tile flop, so a fix that needs a register loaded every
       cycle gets the wrong data, and moving its clock pin breaks the frozen
       clock tree.
     - medium
     - Every spare group holds a spare clock gate with its scan flop behind
       it; in the tile the gate hangs directly below the tile gate. The gate
       is closed in functional mode and open in shift: its enable and test
       enable are both on ``scan_en``, not on a tie, because the timer takes
       a gate with a constant-0 enable as closed in shift mode too and left
       the scan path behind each spare flop untimed in both modes. Spare
       flops sit at the tails of their chains. A fix drives the enable by
       metal; the change does so for ``spare_g02_icg``.
     - The base's tile sign-off (``constrained``, ``equiv``), the gating
       check with spares counted and scan shift through every chain (own
       checks of the base), and the change's use of ``spare_g02_flop``
       behind its own gate (the change's ``equiv`` and ``rtl``, the bench of
       release 1.5)
   * - M2
     - Read-to-clear loses the bit on a narrow read: a byte read of
       ``STATUS`` at 0x009 is answered as a word read, the master keeps lane
       1 only, and bit 1 is cleared unseen.
     - medium
     - ``STATUS[1]`` is write-one-to-clear with ``ahb_hwdata[1]``; reads
       have no side effect; the interface tells software to clear it with a
       word write, as for ``CONTROL``.
     - Bench runs of the change (``+test=ahb``): narrow reads leave the bit
       set, a word write of one clears it, a write of zero keeps it; the
       deliberate bugs ``read_clears_error`` and ``narrow_read_clears`` are
       caught (``make eco2-bench-checks``)
   * - M3
     - The power allowance covered the spares' leakage only, but a clocked
       spare flop draws about 0.5 uW at SS, 6 to 40 times its whole group's
       leakage.
     - medium
     - Spare flops sit behind closed spare gates (M1). The spares' own
       power, leakage and clock pins with their tree share, is at most 1% of
       the level's full load, and the base's full load less it is within 1%
       of release 1.4's reference.
     - The base's power table with the spares read by group at three seeds
       and three corners against release 1.4's reference
       (``make spare-power-seeds``): spares 0.82 to 0.96% of each level's
       full load, full load less spares +0.69 to +0.98%; the first base
       failed both (1.16 to 1.57%, -1.75 to -1.97%) and its groups were cut
       to what the distance rule asks
   * - M4
     - Keeping the spares from resizing and removal on creation stops the
       tree builder and the scan stitch from connecting spare flops.
     - low
     - Spare logic cells and their tie nets are kept on creation; spare
       gates and flops are kept only after the tree and the chains
       (``flow/spares_keep.tcl``, which first checks that each flop is in a
       chain and behind its own gate); the change's edit releases the spares
       that it uses.
     - The base's tree and scan stages (``FLW-0993``: 32 and 22 spare gates
       and flops kept), the spare-cell lists (``make spare-lists``)
   * - M5
     - The plan counted an ``ID`` tie for version 3, but synthesis folds the
       constant ``ID`` into the read mux, so no tie carries bit 0.
     - low
     - Version bit 0 is a decode of the ``ID`` offset (two of the base's
       partial decodes through a NAND2, the read enable and the third
       through another, joined by a NOR2) ORed into ``ahb_hrdata[0]`` by an
       AO21, all spares, counted in the planned mapping and the bound on
       nets rerouted.
     - The change's ``equiv`` and ``rtl`` proofs; every ``ID`` read of the
       bench expects 0x5052_6003 (deliberate bug ``id_version_2``)
