Design review
=============

Every finding below was shown with a concrete case worked through the plan,
and the plan holds the fixed design. R1 to R8 come from the review of the
first plan, and C1 to C5 from a later reading of the fixed plan. C6 was found
while the reset runs were extended to every cycle of the clock crossings, after
the RTL freeze, and is fixed in release 1.1. C7 to C10 come from an independent
reading of the 1.1 fix against the specification and from
the crossing model. C11 to C19 come from an independent reading of the plan of
the 1.2 GHz grade (plan, section Speed grade 1.2 GHz) against the requirements,
with its budgets recomputed, before the grade's layouts were signed off. D1 to
D5 come from an independent reading of the plan of the 1,023-segment derivative
(plan, section Derivative 1.3) against the requirements and the derivative's
targets, with its budgets recomputed, held while the RTL was first made
depth-settable and before the derivative's first placement. D6 to D8 are the
cases that follow the depth, worked in the same section. D9 to D19 come from an
independent reading of the README's derivative section and the integration
notes against the run records and the sign-off reports, before the
clean-checkout run of release 1.3. E1 to E10 come from an independent reading
of the plan of release 1.4 (plan, section Release 1.4) and the ``ID`` change
of the Interface document against the requirements and the ECO top's limits,
with the slews recomputed from the kit's tables, before the ECO script was
written. F1 to F8 come from an independent reading of the APB reset change of
release 1.5 (plan, section Command crossing, and the Interface document's reset
rows and section Commands) against the requirements, with its cases worked
edge by edge, after the first version of the RTL patch and before the bench
test and the ECO stage were written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Insert at 1 into 510 with the move source read an even number of
       positions away. The slot writing 301 reads 299, both at level 9 (words
       150 and 149 at E11) and both in the odd record macro at E13, so every
       move collides in a single-port macro. With a read-ahead below 6
       moves, the slot writing 256 at level 1 (E1) uses the bound of 255
       before level 9 has registered it (E12).
     - high
     - The source is read an even number of moves ahead, at least 8, so the
       two positions differ by an odd number. The move buffer has 10
       entries (9 cycling, 1 for the new segment), and 8 read-only slots
       come first.
     - Partition bench ``+test=update`` (insert at 1 into 510 and delete at 1
       from 511 under full-rate lookups) and top bench ``+test=workload``,
       both passing. Wrapper assertions ``one_access``, ``move_parity`` and
       ``slot_spacing``. Slot-pipeline model, whose even-distance variant
       fails (``make model``).
   * - R2
     - The kit's macro models OR a write into the word, and the 128x64 model
       is a stub. After the clear (all ones), an insert of bound 0x100 at
       position 1 leaves all ones, so page 0x105 misses with rank 0 while
       the status says done. An enabled access with an unknown address makes
       the whole array unknown.
     - high
     - Our own behavioural model of each of the five shapes behind the
       wrappers, for RTL and netlist simulation. Macros are enabled only for
       a lookup or a slot.
     - Partition bench ``+test=overwrite`` and top bench ``+test=workload``
       on the RTL, passing. The sign-off gate-level runs of both benches on
       the synthesized and final partition netlists pass.
   * - R3
     - Empty table after reset, all eight ports request in one cycle. Eight
       fault records arrive together, the log takes one and seven vanish
       without a drop count, because the log is not full. Over 16 cycles
       128 faults give 16 logged and 0 dropped.
     - high
     - Every record not written, for arbitration or a full log, counts as
       dropped for its port. Round robin starts after the last winner.
       Logged plus dropped equals the fault counter of each port.
     - Top bench ``+test=fault_log``, passing.
   * - R4
     - INSERT A starts (500 moves). ``presetn`` pulses at cycle 200 and the
       APB side returns to idle. INSERT B is written at cycle 300. At cycle
       1,100 the core acknowledges A, and the APB side credits it to B,
       which never runs. A core reset alone clears the table while the APB
       side still shows the old count.
     - high
     - A sequence bit echoed by the acknowledge. The core-owned status
       (busy, count, result with its sequence bit, sticky cleared flag)
       crosses continuously and is not cleared by ``presetn``. A command
       written while the core is busy is refused.
     - Top bench ``+test=workload`` (``presetn`` during a long insert, then a
       second insert at once) and ``+test=reset_core`` (count 0 and
       ``cleared`` set), passing. Crossing model (``make model``) with a
       second command while busy.
   * - R5
     - Insert bound 0x1000, length 16, target 0xF_FFFF_FFF8 and look up page
       0x1008. The add carries out of 36 bits and the response is fabric
       page 0 with no fault. A 34-bit length stops one page short of a
       segment covering the whole host space.
     - high
     - An insert whose target plus length exceeds 2^36 is refused, and a
       carry out of the E15 add faults. The length is stored in 35 bits.
     - Vectors in ``tests/cases/translate_r5.json`` against the reference
       model (``make ci``), and top bench ``+test=limits``, passing.
   * - R6
     - ``rst_n`` falls. Through two synchronizer flops and the partition's
       register stage, ``req_ready`` stays 1 for up to five edges, so up to
       40 requests are accepted and never answered. ``apb_pready`` likewise
       for up to 2 ``pclk`` cycles.
     - medium
     - First fixed by asserting both resets asynchronously at the
       synchronizers and ready registers. Replaced by C4.
     - Top bench ``+test=reset_core``, ``+test=reset_apb`` and
       ``+test=reset_both``: ready closes within 8 ``clk`` edges, every
       accepted request is answered, ready changes only on its own clock
       edge. Passing.
   * - R7
     - With the register file west of the keep-out, about 220 command,
       status, window and handshake wires cross it beside 240 partition
       wires, 350 a gap against 364 M4 and M6 tracks (273 after derating).
     - high
     - The register file and crossing sit east of the keep-out beside the
       engine, so only the APB bus and the west reset and clock pins cross.
       Spine-side pins are grouped at the east end of each partition, so
       only partitions 0 and 4 use the gaps.
     - ``make top-check`` on the placed top: 84 nets in the north gap and 78
       in the south gap against 448 allowed, and at global route a fullest
       cut of 221 and 189 nets. The top's global route has no overflow.
   * - R8
     - A trunk from a west-edge ``clk`` pin through a gap to the spine
       centre and back is about 550 um (230 to 290 ps), which leaves little
       of the 600 ps with 250 ps inside a partition. The cell area of a
       partition is 10 to 15% above the first estimate with about 3,400
       padded scan flops.
     - medium
     - The ``clk`` pin moves to the north edge over the channel between
       columns 2 and 3, with the trunk down that channel to the spine
       centre (about 420 um). The partition outline is resized from the
       trial synthesis.
     - ``make clock-tree`` on the routed levels: 419.8 ps insertion and
       53.7 ps skew at SS across both levels. ``make lookup-check``: 52.1%
       utilization.
   * - C1
     - ``clk`` and ``pclk`` in asynchronous clock groups. Timing then drops
       every path between them, and the ``set_max_delay`` bounds with them.
       A command field with a 3 ns path passes timing while the core samples
       it about 2 ns after the synchronized request, so the engine can
       insert a wrong bound.
     - high
     - No clock groups. Every crossing is bounded by ``set_max_delay
       -ignore_clock_latency``, with ``set_false_path -hold``, and a check
       that every crossing reports a constrained path.
     - Sign-off checks ``constrained`` and ``crossings`` in both modes. The
       constraints hold no clock group.
   * - C2
     - INSERT A ends with sequence bit 1. ``presetn`` pulses and the APB
       side's bit returns to 0. The next command toggles it to 1, and the
       first status read shows busy 0, sequence 1 and A's result, so the new
       command reads as done before the core has seen it. A core reset alone
       can match an old result the same way.
     - high
     - After either reset, commands are refused until a fresh status bundle
       has crossed. The next command then takes the complement of the
       sequence bit that the bundle reports.
     - Top bench ``+test=reset_core`` and ``+test=reset_apb``, each reset
       alone after a finished command, then a command at once. Crossing
       model (``make model``), whose variant without the fresh-status rule
       fails.
   * - C3
     - A command is pending (request high, no acknowledge yet) when
       ``rst_n`` pulses. The core's side of the handshake resets and ignores
       the request still high after its reset, so the command is never
       acknowledged and every later command is refused as unfinished.
     - high
     - The core-in-reset level is synchronized into ``pclk``. A pending
       command ends ``ABORTED``, and commands are refused until fresh status
       has crossed.
     - Top bench ``+test=reset_core``, the pulse at twelve offsets across a
       command transfer and then in every cycle of the command, status,
       pop and snapshot transfers (tb/README.rst, section Resets across the
       clock crossings), the pending command ending ``ABORTED`` and the next
       completing. Crossing model with a core reset during a command.
   * - C4
     - ``presetn`` falls 0.2 ns before the ``pclk`` edge that ends a ``CMD``
       write. The asynchronously cleared ``apb_pready`` falls inside the
       master's setup window, and the master may count the transfer as done
       while the register file never takes it. ``req_ready`` cleared by
       ``rst_n`` fails the same way at a fabric port that keeps running.
     - medium
     - The reset assertion is synchronized too. Ready drops through its
       clocked register, and the logic behind it is reset afterwards. This
       supersedes the asynchronous assertion of R6.
     - Top bench reset runs, which check that each ready output changes
       only on an edge of its own clock and that ``apb_pready`` is low from
       the third ``pclk`` edge after ``presetn`` falls, with each reset alone
       and both together at their minimum lengths in every cycle of the four
       clock-crossing transfers (219 pulses, all passing).
   * - C5
     - With 10 um gaps, the north gap carries the 168 spine-side pins of
       partition 0 and the 43 APB inputs, 211 wires against 364 M4 and M6
       tracks (273 after derating), or 77%. The south gap carries 206, or
       75%. Both exceed the 70% limit.
     - medium
     - The gaps hold no rows, so M2 routes in them too. The margins stay at
       8 um and the 2:1 outline gives the spine its spare height, so each
       gap is 13.7 um (640 derated M2, M4 and M6 tracks). The partition's
       spine-side pins take the east 24 um of its south edge, so partition 1
       leaves the north gap.
     - ``make top-check``, as R7.
   * - C6
     - ``rst_n`` falls while the status crossing is one ``pclk`` edge from a
       capture. The core reset forces the offer low, ``held`` reloads at the
       next ``clk`` edge, and the capture can follow within one ``clk``
       period, against the two-edge rule of the qualified crossing. The APB
       side counts that bundle as stale while ``core_reset_seen`` is set, so
       no command acts on it, but ``STATUS`` can show a mix of old and new
       fields until the next capture.
     - low
     - Fixed in release 1.1 by an ECO on the routed top: the offer takes no
       core reset, so the round trip runs on and the bundle in flight is
       captured whole (doc/plan.rst, sections Command crossing and Release
       1.1).
     - ``held_settled`` (``eco/c6_check.patch``) fails the 1.0 RTL in
       ``reset_core`` at 2,123 ns (``make eco-c6-bad``, in CI) and passes
       on 1.1, with all six top runs in sign-off. The crossing model's
       bundle-age check fails the 1.0 offer at 9 ``clk`` edges a ``pclk``
       period and passes 1.1 at 5 (``make eco-model``). Run record
       runs/2026-12-23-release-1.1.rst.
   * - C7
     - The 1.1 bench, unchanged from 1.0, runs on the 1.1 RTL. Its own copy
       of the status handshake still drops the offer on a core reset, so in
       ``reset_core`` it expects a pop that ends just before the reset to
       read its own result, while the crossing captures one period later and
       the pop ends ``ABORTED``, which the interface allows.
     - low
     - ``eco/c6_tb.patch`` makes the copy follow the 1.1 crossing.
     - ``+test=reset_core`` on the 1.1 RTL, in sign-off's bench check.
   * - C8
     - The crossing model of 1.0 still clears the offer on a core reset, so
       it does not model 1.1, and it has no check of the two-edge rule.
     - low
     - ``eco/c6_model.patch`` adds ``OFFER_CORE_RESET`` (1 as in 1.0) and the
       bundle-age check ``HELD_AGE_CHECK``.
     - ``make eco-model``: 1.1 passes, the 1.0 offer fails (model/README.rst
       in the patched copy).
   * - C9
     - An APB reset alone clears ``taken`` before the core has seen it high.
       The offer falls and rises again while the APB side still sees the old
       offer, and the core reloads ``held`` three ``clk`` edges after the
       ``pclk`` edge that cleared ``taken``. With four ``clk`` edges in a
       ``pclk`` period, the next capture takes it one edge later.
     - low
     - None needed: ``func`` has 9 or 10 edges a period and ``shift`` does
       not use the crossing. The plan states the limit of five edges.
     - ``make eco-model``: the bundle-age check passes at 5 edges and fails
       at 4.
   * - C10
     - After the 1.1 change ``status_crossing`` keeps an input
       ``core_reset`` that nothing reads.
     - low
     - ``eco/c6_rtl.patch`` removes the port and its connection.
     - Sign-off's design and structure checks on the 1.1 top.
   * - C11
     - The grade's top is laid out with 200 ps scan port budgets in ``func``,
       but its sign-off configuration passed only the period, so sign-off
       read the 1.0 budgets (350 and 400 ps), where the 1.1 paths miss by
       62.7 and 124.4 ps at 0.833 ns. Its port entry for every other pin
       also asked for 350 and 400 ps.
     - high
     - ``signoff/atu_top_fast.toml`` passes both scan budgets as mode
       variables and lists ``scan_*`` in ``func`` at 200 ps ahead of the
       entry for every other pin.
     - Sign-off of ``atu_top_fast`` (slack and sdc checks).
   * - C12
     - The core reset minimum of 64 ``clk`` cycles and 4 ``pclk`` periods
       is 53.3 ns at 0.833 ns, short of the 24 cycles plus 4 periods (60.0
       ns) that the plan derives.
     - medium
     - The grade's minimum is 73 ``clk`` cycles and 4 ``pclk`` periods
       (plan and Interface). Since the derivative's work the benches take
       the reset length from the period and hold ``rst_n`` for exactly 73
       cycles (60.8 ns) at 0.833 ns.
     - The grade's top bench at 0.833 ns: all six runs pass with the pulse
       at the grade's minimum.
   * - C13
     - The partition's scan ports sat in the 420 ps spine group. A chain
       tail could then reach the partition pin 383 ps after the edge, and
       with the top's 250 ps of scan wire the die pin at 633 ps, past the
       603 ps that 200 ps outside leaves.
     - medium
     - The partition's scan ports take their own budget of 500 ps each way,
       derived from the routed scan wire (plan, Partition port budgets).
     - Sign-off of ``atu_lookup_fast``; flat timing of the grade, scan
       classes of ``flow/signoff/path_classes.tcl``.
   * - C14
     - The plan's figure for the placed trial at 200 ps (-25 ps) did not
       follow from the misses at 350 and 400 ps, and was accepted on the
       hope that later stages recover it.
     - medium
     - The -24.9 ps was a counter carry, not a scan port, which met by
       +26.9 ps at placement; the plan now gives both figures and the
       routed ones.
     - Placed and routed trials of the grade (run record of the grade).
   * - C15
     - The partition keeps its outline at 52% utilization, which leaves
       almost no area for a partition synthesized for a shorter period.
     - medium
     - The floorplan check holds 52% to 2 points either way; the plan gives
       the limit of about 2% cell-area growth.
     - ``make fast-floorplan``: the grade's placed partition reads 51.9%
       (2,305 um2 of cells and taps against 2,321 at 1.0 GHz).
   * - C16
     - The spine split gave the top "about 620 ps", while with a 420 ps
       budget at the partition pin the top has 420 ps less uncertainty.
     - low
     - Corrected to 390 ps against 285 and 360 ps used.
     - Flat timing of the grade: spine classes of
       ``flow/signoff/path_classes.tcl``.
   * - C17
     - The update-time table counts the status bundle and the APB read in
       ``clk`` cycles of 1.0 ns. At 0.833 ns the bound is 1,274 cycles.
     - low
     - The grade's table in the plan gives 1,274 cycles, within 2,500.
     - The grade's top bench: ``FIGURE update_cycles`` 1,203.
   * - C18
     - The plan said flops and clock buffers stay LVT and that the top's
       repair may use SLVT, while the 1.0 flops are RVT and the grade's
       synthesis list held only LVT and RVT.
     - low
     - The plan gives the measured mix of 1.0 and the rule of each level:
       synthesis from LVT and RVT, SLVT only in the top's repair.
     - SLVT share of each final layout (``check_vt_share.py``) and over the
       unit, in the run record of the grade.
   * - C19
     - Several statements still gave 1.0 GHz figures: ``clk`` edges in a
       ``pclk`` period (12 or 13 at 0.833 ns), the interface's clock row,
       the crossing bound in ``shift`` and the ``pclk`` chains' budget.
     - low
     - The plan's grade section gives each figure at 0.833 ns, and the
       Interface document the grade's clock and reset.
     - None beyond the documents; the figures were recomputed in the
       review.
   * - D1
     - The plan's first partition outline (156 x 123 um) put all eleven
       macros in one row. Every macro has its pins on one edge and a channel
       serves two facing edges, so the row needs 127.5 um of macros and six
       channels, 175.5 um with 8 um channels, in a core 155 um wide.
     - medium
     - Three groups: the record pairs at the side edges with a 6 um pin
       channel, levels 6 to 8 in the strip under the west records, level 9
       and the two level 10 banks in the bay. The outline is 157.248 x 124.2
       um from the placed cell area.
     - The derivative's floorplan script stops if level 9 would stand under
       the records; ``make deep-floorplan`` on the placed partition (51.8%,
       macros inside the core and not overlapping).
   * - D2
     - At 6% of the larger outline and 44 um high, the keep-out is 306 um
       wide and ends 7.8 um short of partition 1's east edge, so about 115 of
       its 171 spine-side pins open onto the north gap (partition 5 the same
       in the south), against the rule that only partitions 0 and 4 use the
       gaps.
     - medium
     - The keep-out height is a setting of the top script (44 um by
       default), 52.38 um for the derivative: 261 um wide, ending west of
       the spine-side pins of partitions 1 and 5.
     - Gap check on the derivative's placed top: 235 and 188 nets at the
       fullest cuts, limit 340, from partitions 0 and 4 and the APB bus.
   * - D3
     - The top's own share taken as its reading less the partition's is a
       difference of two maxima at different places, so it can pass while
       the top's own drop is over 1.5%. Worked further, the top's run holds
       no cell of a partition (one voltage for each partition instance, and
       the abstract's supply pins are its M6 straps), so the top's reading
       is already its own share, and the locked 3.0% on it would allow twice
       the requirement's share.
     - medium
     - ``flow/ir_share.py`` holds each level's reading to 1.5% and their
       sum, which bounds the drop through both levels, to 3%. The locked
       3.0% of ``atu_top_deep`` stays and is listed in ``signoff/pending``
       as a limit that misstates the requirement. The documents give each
       level its reading as its share.
     - ``make ir-share`` and ``make deep-ir-share`` on the sign-off reports;
       ``make ir-share-bad``, where a top reading of 1.9% (under 3.0%) must
       fail.
   * - D4
     - The spine and gap figures of the first outline did not follow from
       it: 156 - 123 gives a 73.1 um spine and 14.5 um gaps, not 75 and
       15.5, and a gap load of 33%, not 31%.
     - low
     - The plan gives the figures of the built top: a 73.15 um spine,
       10.4 um gaps beside the 52.38 um keep-out, 340 nets allowed.
     - Gap check on the derivative's placed top.
   * - D5
     - The longest trunk path ends at partition 3's pin half the spine's
       height from the spine centre, not 20 um from it: about 525 um, 220 to
       280 ps, and an insertion near 490 ps rather than 450 ps.
     - low
     - Corrected in the plan.
     - Flat insertion and skew of the derivative (``make deep-own``).
   * - D6
     - At 1,023 the read buffer entry is loaded at E16. With the 511
       read-ahead of 8 moves, the slot writing 1,023 during an insert at 1
       into 1,022 takes its bound at the loading slot's E15, one edge before
       the load, and moves a stale bound.
     - high
     - Read-ahead 10 (even, and 2D - 1 > 16), 11 cycling buffer entries and
       one for the new segment, 10 read-only slots.
     - ``make model``: the slot-pipeline model passes at 511 (D 8, load E14)
       and at 1,023 (D 10, load E16) and must fail at 1,023 with D 8, which
       it does ("bound written from a buffer entry not loaded for its
       move"); the reference model's tests at both depths; the benches'
       buffer and single-access assertions at 1,023.
   * - D7
     - After a core reset the 1,023 table takes 1,023 clear slots, so the
       ports open 1,051 cycles after ``rst_n`` rises, past the 600-cycle
       window of the Interface document.
     - medium
     - The Interface document gives 1,100 cycles for the derivative, and
       the benches take the window from the depth.
     - The derivative's top bench, reset runs (ports open within the window
       after every core reset).
   * - D8
     - The core reset's drain is the latency, so at 1,023 the minimum is 26
       ``clk`` cycles plus 4 ``pclk`` periods, 66 cycles at 1.0 ns, not 64.
       The benches held 64 cycles at every period and depth.
     - medium
     - The plan and the Interface document give 66 cycles for the
       derivative. The benches hold ``rst_n`` for exactly 9 plus the latency
       plus 40 ns of cycles: 64 at 511 and 1.0 ns, 73 for the 1.2 GHz grade,
       66 for the derivative.
     - The reset runs of every build's benches at their own minimum.
   * - D9
     - The README's derivative table gave SIGNOFF PASS at both levels and
       "signed off with the release bars", while the only full run of the top
       on the layouts of c2c7d62 failed its record check (setup and wire
       length against the first pass's figures) and no run used
       ``--release``.
     - high
     - The figures were recorded by the sign-off command (``--record``), and
       ``make signoff`` judges both derivative levels with ``--release``. The
       table gives the verdicts of the clean-checkout run.
     - The clean-checkout ``make signoff`` of release 1.3.
   * - D10
     - The README's status still gave CI at 0028cca and said later commits
       changed only documents, after layout scripts and CI had changed; the
       Releases table had no 1.3 row.
     - medium
     - Status, Releases and the opening paragraph name release 1.3, its
       commit and the last CI measured.
     - README, section Status.
   * - D11
     - The hand-off views of the derivative were recorded only for the first
       pass, before the 2.56 um straps and the hold margin.
     - medium
     - ``make deep-handoff`` was run on the layouts of c2c7d62, and is part of
       ``make signoff``.
     - ``make deep-handoff`` in the working build and in the clean-checkout
       run.
   * - D12
     - The plan's section on the derivative's power grid still gave 5.12 um
       M7 straps, the locked 3.0% and a pending row, against the lock's
       1.5%, an empty pending list and 2.56 um in ``flow/deep.mk``.
     - medium
     - The plan gives the 2.56 um straps, the drops of both levels and the
       corrected lock.
     - ``make deep-ir-share``.
   * - D13
     - Run records named commits of working branches (7c67f6b, fd66d3f and
       others) that are not on main.
     - low
     - The records add the DEF hash of each layout, by which a rebuild on
       main can be matched, and say that those commits were made on working
       branches.
     - None beyond the records.
   * - D14
     - Figures of the derivative's final layout (insertion and skew, SLVT
       share, routed cells, power, longest chain, model comparison)
       appeared in the README and the integration notes but in no run
       record, and the runs table had no row for the final layout.
     - medium
     - The release record gives the own checks' report lines for the
       layouts of c2c7d62, and the runs table its rows.
     - Run record "Release 1.3: the 1,023-segment derivative".
   * - D15
     - The integration notes gave no ``pclk`` skew although it was measured,
       described the ``pclk`` trunk as crossing the keep-out (it runs north
       of it), gave the model comparison's bar instead of its result, and
       left out the flat-timing extraction caveat, the unbuffered scan-out
       wires, the SRAM power caveat, the partition's widened ports and
       budgets, and that the ``ID`` register does not show the depth.
     - medium
     - The integration section gives each of them. The ``ID`` register stays
       as frozen, and the README lists it as open.
     - ``doc/integration.rst``, section 1,023-segment derivative.
   * - D16
     - The README's open list dropped the bench time, while the last full
       run of the top still noted 64 s of bench runs.
     - low
     - The item stays open until a sign-off run shows the runs under 40 s.
     - The top's sign-off note on bench time.
   * - D17
     - The README compared routed cells with sign-off's planned sizes, whose
       bar is on synthesized cells.
     - low
     - The row gives synthesized and routed cells, with the planned sizes and
       sign-off's bar.
     - Sign-off's size check.
   * - D18
     - The plan counts 1,051 cycles from ``rst_n`` rising to the ports
       opening, and the benches measure 1,079 (537 against 567 at 511), so
       the count misses about 28 cycles and the margin to the 1,100 of the
       Interface document is 21 cycles, not 49.
     - medium
     - The plan gives the measured figure beside its count and the margin
       that it leaves; the missing cycles are not yet derived.
     - The top bench's reset runs (ports open within 1,100 cycles).
   * - D19
     - A run record cited the first-pass record by a title it does not have.
     - low
     - The citation uses the record's title.
     - None beyond the records.
   * - E1
     - One repeater per west-edge output at x = 30 um leaves the crossing of
       the 261 um keep-out undriven: up to about 380 um on M6 ahead of it, so
       its input pin sees 454 to 588 ps, over the 320 ps that the ECO top's
       limits hold at every pin.
     - high
     - Each west-edge output takes a second repeater at the keep-out's east
       end, and both stand at the middle of a gap, so the crossing is a
       straight run of about 276 um held to M6 and M7.
     - Run record "Release 1.4: ECO of the derivative's top" (slew at every
       repeater input), sign-off's electrical check in both modes.
   * - E2
     - ``nets_rerouted`` cannot be known exactly before the run, since the
       router also moves wires of neighbouring nets.
     - medium
     - The target is a maximum. The first bound, the planned nets plus 10%
       (376), was missed by the first partial sign-off run (673, with 331
       neighbours), so it became 700 before the whole run. The clock trunks'
       layers are read again by the rule check (0 violations).
     - Sign-off's frozen figures, ``make deep-eco-rules``.
   * - E3
     - New cells with five or more signal pins, from the copied cone, need
       the padding of the rules, and the legalizer must keep it beside locked
       cells.
     - medium
     - The ECO stage sources the session that sets the padding before it
       legalizes.
     - ``make deep-eco-rules`` on the ECO database.
   * - E4
     - The released 511-segment tops have scan wires of up to about 300 um,
       and their port slews are not held to 320 ps by any limit.
     - medium
     - The released levels stay frozen. Their port slews are read and
       recorded, and the README lists them as open.
     - Run record "Release 1.4: ECO of the derivative's top", section Slew
       at the output ports.
   * - E5
     - The spine's fence pushes cells that are not in its group out of it,
       so new cells would leave their planned sites.
     - medium
     - A new cell whose site lies in a fence joins that fence's group before
       legalization. The stage reports each new cell's move.
     - The ECO stage's placement report.
   * - E6
     - If a scan repeater stood far from its pin's height, the last segment
       would take the whole vertical run, 130 to 190 um, and could route on
       M2.
     - low
     - Every scan pin is within 12 um of its chain end's height, and the
       scan segments are held to M4 to M7.
     - The stage's slew report of each segment.
   * - E7
     - 27 of the planned nets were within the limit already, and on a 190 um
       net a repeater costs about 24 ps of setup.
     - low
     - Only outputs over 250 ps in the 1.3 layout are buffered, 80 nets. The
       plan no longer says that setup grows on every net.
     - Before and after table of the buffered nets in the run record.
   * - E8
     - The drop target was the 1.3 reading itself, which any added load
       would break.
     - low
     - The target is 1.48%, the 1.3 reading plus 0.01 points, within the
       1.5% share.
     - Sign-off's drop check and ``make deep-eco-ir-share``.
   * - E9
     - ``ID.depth`` had no value for a 255-segment build (levels minus nine
       is negative).
     - low
     - The field is in two's complement, so 255 segments would read 0xF.
     - Interface document, section Registers (no 255-segment build exists).
   * - E10
     - The plan counted one ``pclk`` edge fewer than the Interface document
       from ``presetn`` falling to ``apb_pready`` low and to the register
       file's reset.
     - low
     - The plan counts as the Interface document and the RTL do: the third
       edge drops ``apb_pready`` and the fourth resets the register file.
     - The top bench's APB reset run, which reads ``ID`` in the first access
       after ``presetn`` rises (``make deep-eco-id``).
   * - F1
     - A pop whose end reaches the register file one to three ``pclk`` edges
       after ``presetn`` falls, before the register file's reset, loads
       ``FLT_*``, and the reset then clears it. Software cannot have read the
       record, since ``STATUS`` shows the end only with the next bundle, so
       the record is lost as before.
     - high
     - The flags behind ``FLT_*`` and ``CNT_*`` take the core reset seen on
       the APB side, not the APB reset. ``STATUS.seq`` tells software whether
       the carried command ran.
     - The top bench's ``reset_apb_pop`` run, which places the ``CMD`` write
       at each edge of the status loop and ``presetn`` 1, 2 and 3 periods
       after it (``make carry-bench``). It failed on the first version of
       the patch at three of the six write phases.
   * - F2
     - A core reset during the APB reset ends the carried command with no
       ``ABORTED``, since the APB reset clears that flag, so software polling
       for the command's end waits for ever.
     - medium
     - The Interface document states the outcome: the table, log and
       counters are cleared, ``STATUS.seq`` reads 0 and ``STATUS.cleared``
       1, and ``ABORTED`` stays in the register file's reset, as in every
       release.
     - The top bench's ``reset_apb_core`` run (``make carry-bench``), with
       the core reset at four places against the APB reset. Its first
       version found that the document's first text for ``STATUS.seq`` ("the
       bit of the command before") was wrong.
   * - F3
     - ``presetn`` alone no longer brings the crossing to a known state from
       an unknown start, so a random pending command could run.
     - medium
     - The Interface document requires both resets at power-up and says
       that ``presetn`` alone does not set the crossing or ``FLT_*`` and
       ``CNT_*``.
     - The four-state reset simulations of the three 1.5 tops, which apply
       both resets.
   * - F4
     - The new reset rule had no release, while the 1.1, 1.2 and 1.4 tops
       still drop the command.
     - medium
     - The Interface document says that releases 1.0 to 1.4 drop it.
     - None beyond the documents.
   * - F5
     - The crossing model and the bench still described the old handshake,
       so F1 would not have been caught.
     - medium
     - The bench gains ``reset_apb_pop``, and the crossing model of the
       patched copy models the carried command (eco/carry/).
     - ``make carry-bench`` and ``make carry-model``.
   * - F6
     - ``STATUS.busy reads 1 until it has ended`` disagrees with the rule
       that the fields describe the core only once ``ready`` is 1.
     - low
     - Software waits for ``STATUS.ready`` alone.
     - None beyond the documents.
   * - F7
     - That a core reset clears the fault log and the counters was stated
       only in a sentence about the APB reset.
     - low
     - The ``rst_n`` row states it.
     - None beyond the documents.
   * - F8
     - "Written before the reset" and "the crossing's state" were not
       defined.
     - low
     - The ``presetn`` row counts a write that ended before the register
       file's reset, and the plan lists what the APB reset resets and
       keeps.
     - The top bench's ``reset_apb`` run, whose writes cut off by the reset
       must not run.
