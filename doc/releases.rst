Releases
========

Every release is built from the same checkout. ``make`` rebuilds the 1.0
databases from the committed RTL and scripts, the 1.1 top from them and
``eco/``, the grade from the 1.1 sources with the settings in
``flow/fast.mk``, and the derivative from the same RTL with the settings in
``flow/deep.mk``, its 1.4 top from ``eco/deep/``, and the three 1.5 tops from
those tops and ``eco/carry/``. The commits that identify the releases are
listed in the README. ``make signoff`` signs off the levels of release 1.5.
The tops that 1.5 changes further are built as its start databases, and their
own sign-off runs and hand-offs (``signoff-run`` of ``atu_top`` and
``atu_top_deep``, ``make handoff``, ``fast-handoff``, ``deep-handoff`` and
``deep-eco-handoff``) stand as they ran at commit 3eb6338, since the
configurations of ``atu_top_eco``, ``atu_top_fast`` and ``atu_top_deep_eco``
now judge the 1.5 tops.

Slack is at SS with 5% derates and 30 ps setup uncertainty, and hold uses
10 ps, worst over SS, TT and FF. The SRAM timing and power come from the
kit's typical-only macro models, so figures on macro paths are estimates.

Release 1.0
-----------

Commit 4b619ed delivered the unit as one hard macro, ``atu_top``, signed off
from ``signoff/atu_top.toml``, with the partition ``atu_lookup`` beside it.
The hand-off holds GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
standalone SDC for ``func`` and ``shift``, and the rule-check reports of each
level, with the Integration notes. Both levels passed sign-off and
``--release`` (run record "Final sign-off and release 1.0"). Review case C6
was open in 1.0.

The figures below come from the layouts of commit 0852c0d, built by
``make signoff``, and from the runs named. Later commits change the bench,
documents and checks, not these layouts. The 1.1 top, made from the 1.0 top
by the ECO of commit 9d5dced, gives the same figures wherever the table gives
the top's (run record "Release 1.1: the status-crossing ECO"). The RTL is
frozen (plan, section RTL freeze).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup slack at 1.0 GHz, partition, top, flat over the hierarchy
     - 0 ps or more
     - +186 ps, +63.0 ps, flat +42.6 ps
     - ``signoff run`` of each level, ``make flat-timing``
   * - Hold slack, partition, top, flat
     - 0 ps or more
     - +14.7 ps, +12.5 ps, flat +15.1 ps (all at FF)
     - as above
   * - Lookup latency, request accepted to response valid
     - 20 clocks at most
     - 15
     - top bench ``+test=workload``
   * - Lookup rate, all ports, no update
     - 100%
     - 100%
     - as above
   * - Lookup rate while an update runs
     - 50% at least
     - 51%
     - as above
   * - Update time (insert at 1 into 510, delete at 1 from 511)
     - 2,500 clocks at most
     - 1,202
     - as above
   * - Clock insertion delay across the hierarchy
     - 600 ps at most
     - 419.8 ps (SS), 258.1 ps (FF)
     - ``make clock-tree``
   * - Clock skew across the hierarchy
     - 100 ps at most
     - 53.7 ps (SS), 35.8 ps (FF)
     - as above
   * - Die area
     - 11,853 um2 partition, 151,770 um2 top
     - 11,852 um2, 151,770 um2
     - sign-off runs
   * - Partition utilization
     - 52%
     - 52.1%
     - ``make lookup-check``
   * - Channels between partitions
     - 12 um at most
     - 10.08 um
     - ``make top-check``
   * - SLVT share of cells
     - 35% at most
     - 0% partition, 1.1% top, 0.2% over the unit (fill, tap and decap cells
       not counted)
     - ``flow/check_vt_share.py`` on the final layouts
   * - Static IR drop, each level (the 3% shared), with the plan's SRAM power
     - 1.5% at most
     - partition 0.48%, top 1.48%, both at most 1.96%
     - sign-off runs, ``make ir-share``
   * - Manufacturability rules on each routed level
     - 0 violations
     - 0 and 0
     - ``make lookup-rules top-rules``
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, pass, pass at both levels; DRC also on three other draws each
     - sign-off runs, run record "DRC closure of both levels"
   * - Power at full rate
     -
     - 19.1 mW a partition, 161.8 mW the unit
     - sign-off runs

Closed for the unit, and still valid for every later release:

- The specification, the interface, the review table (R1 to R8 and the later
  cases C1 to C19, each with its test or run), the Python reference model
  and the two Murphi models with their findings.
- The RTL of both levels at full size, frozen, the two self-checking
  testbenches, coverage and mutant checks. The reset runs land a reset in
  every cycle of the four clock-crossing transfers, for each reset alone and
  both together (219 pulses).
- The size. The partition synthesizes to 10,809 cells against the 20,000
  first planned, and depths 255 and 1,023 give 9,814 and 11,644 (run record
  "Trial synthesis at other depths"). Depth 1,023 would need 14 macros a
  partition and 68% more macro area, so we kept the depth at 511 and
  corrected the planned size (plan, section Size).
- Both levels synthesized, placed, scan-stitched, clock-tree built, routed,
  repaired by a scripted ECO stage and written to GDS.
- The two DRC classes of the first top sign-off (M4.S.2 at the SRAM pin
  edges, V7.M7.EN.1 at the keep-out), fixed at their cause in the supply-via
  step of both grids (run record "DRC closure of both levels").
- The top's hold margin, raised from +3.2 ps to +12.5 ps at sign-off.
- The project's own checks on both routed levels and on the 1.1 top: flat
  timing in both modes, clock insertion and skew, utilization, channels,
  SLVT share, the three manufacturability rules, scan shift on the placed
  and the routed netlists, and the four-state reset simulation.

Release 1.1
-----------

Release 1.1 is the 1.0 top with review case C6 fixed by an ECO on the routed
top, signed off from ``signoff/atu_top_eco.toml``. The status offer no longer
takes the core reset, so a core reset lets the round trip run on and the
bundle in flight is captured whole. ``STATUS`` never shows a mix of two
bundles (Interface, section Commands). The RTL change, the assertion of the
two-edge rule, the bench and the model changes are patches in ``eco/``.
``flow/top/eco_c6.tcl`` makes the change on the routed 1.0 top. It moves the
offer flop's D to the synchronizer's output, removes one AND2 and reroutes
two nets. Ports, pins, pin order, outline, clock tree and placement are those
of 1.0, as sign-off's frozen check confirms (run record "Release 1.1: the
status-crossing ECO").

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 top
     - 1.1 top
   * - Sign-off
     - SIGNOFF PASS (31 passed)
     - SIGNOFF PASS (31 passed), ``--release`` SIGNOFF PASS (32 passed)
   * - Setup slack, SS
     - +63.0 ps
     - +63.0 ps
   * - Hold slack, FF
     - +12.5 ps
     - +12.5 ps
   * - Static IR drop (1.5% share)
     - 1.48%
     - 1.48%
   * - Cells added, removed, moved
     -
     - 0, 1, 0
   * - Nets rerouted
     -
     - 3
   * - C6 test (``held_settled``, ``reset_core``)
     - fails at 2,123 ns (2,784 ns with the bench of release 1.1)
     - passes

The ECO costs no margin. The partition and its views are unchanged, and the
hand-off's ``RELEASE`` file names the release and its commit. The fix comes
with its test (the assertion ``held_settled`` fails the 1.0 RTL and passes
1.1), the crossing model's bundle-age check and an independent review of the
fix. ``make handoff`` now builds the views of release 1.1: GDS, LEF, Liberty
at SS, TT and FF of both levels, netlist, SPEF, standalone SDC of each mode
and the rule-check reports. The top's Liberty was checked against flat
timing (run record "Hand-off views").

The release builds with these targets:

- ``make eco-final`` applies the patches of ``eco/`` to a copy of the
  sources, runs the ECO stage and finishing on the routed 1.0 top, and
  ``make eco-checks`` runs the own checks on the result.
- ``make eco-c6`` runs the C6 test on the 1.1 RTL, where it must pass, and
  ``make eco-c6-bad`` on the 1.0 RTL, where it must fail.
- ``make handoff`` writes every hand-off view of release 1.1 to
  ``build/handoff/``.

Open for the unit:

- The sign-off power uses run-time SRAM views with the plan's SRAM power
  (``make sram-power``). With the kit's figure, about 2.7 mW for each macro,
  the top's drop reads 2.25% against its 1.5% share. The top's drop of
  1.48% leaves little margin, and no cheap cause was found (run record "DRC
  closure of both levels", section Margins).
- Capture mode and fault coverage of the scan chains are not checked.
- Mutants that no short test can show stay listed with their reasons
  (Testbenches, section Mutant survivors). The C6 mutant ("held reloaded in
  every cycle") is caught by the 1.1 assertion in RTL simulation, but
  sign-off's mutant check runs without the RTL's assertions and cannot see
  it.
- The DRC deck checked sampled windows only. We ran four draws of the
  partition, eight of the 1.0 top and four of the 1.1 top. Every draw of the
  1.1 top included the four windows over the ECO's gate site and rerouted
  wires.

Release 1.2, the 1.2 GHz grade
------------------------------

The grade is the 1.1 unit with ``clk`` at 0.833 ns, built as two more levels,
``atu_lookup_fast`` and ``atu_top_fast`` (signed off from
``signoff/atu_top_fast.toml``), by the released scripts with the grade's
settings (``flow/fast.mk``, plan section Speed grade 1.2 GHz). The RTL is
that of 1.1, proved equal at both levels. The top keeps the 1.0 top's
outline, ports, pins, pin order and bumps, so it drops into the same place in
the chiplet (Integration notes, section 1.2 GHz grade). Its budgets were
derived from the worst 1.1 paths by class and reviewed before sign-off
(cases C11 to C19). The scan ports take 200 ps outside the unit in ``func``
(plan, section Scan ports in ``func``), the core reset minimum becomes 73
``clk`` cycles, and the top's M7 supply straps are twice as dense for the
higher current. The figures come from the layouts of commit f13d52d, which
the clean-checkout run of commit c2144a9 rebuilt identically (run record
"Release 1.2: the 1.2 GHz grade").

.. image:: images/atu_top_fast.png
   :width: 600
   :alt: The routed top of the 1.2 GHz grade in the 1.0 footprint

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2 GHz grade
   * - ``clk`` period
     - 1.0 ns
     - 0.833 ns
   * - Sign-off
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels (clean checkout of c2144a9);
       ``--release``: SIGNOFF PASS at both levels (29 and 32 passed)
   * - Setup slack at SS, partition and top
     - +186 ps, +63.0 ps
     - +81.1 ps, +97.6 ps
   * - Hold slack at FF, partition and top
     - +14.7 ps, +12.5 ps
     - +14.7 ps, +12.5 ps
   * - Flat timing of the hierarchy, setup at SS and hold at FF, both modes
     - +42.6 ps, +15.1 ps
     - +71.5 ps, +15.1 ps
   * - Static IR drop, partition and top (1.5% each)
     - 0.48%, 1.48%
     - 0.56%, 1.41%
   * - SLVT share: partition, top, unit
     - 0%, 1.1%, 0.2%
     - 0%, 8.3%, 1.2%
   * - LVT share: partition, top
     - 4.5%, 3.8%
     - 5.4%, 6.9%
   * - Placed cells, partition and top (no fill, tap or decap)
     - 14,602, 18,943
     - 14,224, 18,881
   * - Power at full rate, TT: partition, unit
     - 19.1 mW, 161.8 mW
     - 22.5 mW, 191.5 mW
   * - Clock insertion delay across the hierarchy, SS and FF
     - 419.8 ps, 258.1 ps
     - 397.1 ps, 258.0 ps
   * - Clock skew across the hierarchy, SS and FF
     - 53.7 ps, 35.8 ps
     - 40.8 ps, 48.6 ps

The project's own checks pass on both levels of the grade: flat timing in
both modes, insertion and skew, the four-state reset simulation, scan shift
through all 144 chains of the routed netlists, the three rules with zero
violations, utilization (51.9%), channels and the keep-out gaps, the SLVT
share over the unit, and the top's Liberty against flat timing. The
hand-off views (``make fast-handoff``) and the integration notes are done.
The released levels rebuild with DEFs identical to those of 1.1.

The grade builds with ``make fast-all`` (both levels to GDS, any stage as
``fast-lookup-STAGE`` or ``fast-top-STAGE``), ``make fast-checks`` (its own
checks) and ``make fast-handoff`` (its hand-off views in
``build/handoff_fast/``).

Open for the grade:

- The top's drop of 1.41% (VDD) leaves 0.09 points of its 1.5% share. Its
  drop without the denser M7 straps (about 1.78%) is an estimate, since no
  run of that layout was made.
- The independent review read the plan section after the first two trial
  layouts and before the layouts that were signed off.
- The DRC deck checked four draws of the grade's partition and four of its
  top (default and ``--seed 2``, ``3``, ``4``).

Derivative 1.3, the 1,023-segment unit
--------------------------------------

The derivative (release 1.3) is the 1.1 unit at a table depth of 1,023 and
1.0 GHz, built as two more levels, ``atu_lookup_deep`` and ``atu_top_deep``
(signed off from ``signoff/atu_top_deep.toml``), from the same RTL with
``ATU_DEPTH=1023`` (``flow/deep.mk``; plan, section Derivative 1.3). It has
ten search levels, five of them in SRAM, 11 macros a partition and a latency
of 17 clocks. Its outline, pins and bumps follow the floorplan rules at its
own size, so it is not a drop-in for the 1.0 top (Integration notes, section
1,023-segment derivative). The figures come from the uninterrupted
clean-checkout run of release 1.3 (commit b68a466), which rebuilt the
layouts of commit c2c7d62 with identical DEFs (run records "Release 1.3: the
uninterrupted clean-checkout run" and "Release 1.3: the 1,023-segment
derivative").

.. image:: images/atu_top_deep.png
   :width: 600
   :alt: The routed top of the 1,023-segment derivative

.. image:: images/atu_lookup_deep.png
   :width: 400
   :alt: The routed partition of the 1,023-segment derivative

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Sign-off
     - SIGNOFF PASS, nothing open
     - SIGNOFF PASS with ``--release`` at both levels (29 and 31 passed), clean
       checkout
   * - Setup slack at SS: partition, top, flat
     - 0 ps or more
     - +170.3 ps, +89.2 ps, +80.3 ps
   * - Hold slack at FF: partition, top, flat
     - 0 ps or more
     - +15.4 ps, +18.8 ps, +16.3 ps
   * - Latency, lookup rate, rate during an update
     - 20 clocks, 100%, 50%
     - 17, 100%, 50%
   * - Update time (insert at 1 into 1,022, delete at 1 from 1,023)
     - 2,500 clocks at most
     - 2,224 and 2,194 (plan's bound 2,274)
   * - Clock insertion and skew across the hierarchy, SS
     - 600 ps, 100 ps
     - 472.1 ps, 62.5 ps (FF: 294.0 ps, 45.7 ps)
   * - Die area: partition, top
     - 19,531 um2, 228,056 um2 (RTL freeze)
     - 19,530 um2 (51.8% utilization), 228,056 um2
   * - Static IR drop: partition, top, both levels
     - 1.5%, 1.5%, 3%
     - 0.49%, 1.47% (VSS 1.45%), 1.96%
   * - SLVT share: partition, top, unit
     - 35% at most
     - 0%, 2.4%, 0.3%
   * - Cells: synthesized logic, routed (no fill, tap or decap); partition, top
     - planned 24,000 and 28,000 (sign-off's bar on synthesized cells 36,000
       and 42,000)
     - 12,401 and 17,410; 14,120 and 19,723
   * - Power at full rate, TT: partition, unit
     -
     - 29.0 mW, 242.2 mW
   * - Manufacturability rules, router violations
     - 0
     - 0 and 0

Closed for the derivative:

- The plan section with its review (cases D1 to D8) and the models, and the
  review of this section and the integration section against the run
  records (rows D9 to D19).
- One RTL with the depth set at build time, and the benches at depth 1,023
  with every reset at its build's minimum, coverage and mutants.
- Both levels routed to GDS and signed off with the release bars.
- The top's own IR share, brought under 1.5% by M7 straps at 2.56 um.
- The top's hold, from +4.0 to +18.8 ps at FF, by a hold margin on the paths
  into the partitions that matches sign-off's extraction of the partition
  clock wires.
- The project's own checks: flat timing in both modes, insertion and skew,
  four-state reset, scan shift through 16 and 144 chains, the three rules,
  floorplan, utilization and gap checks, SLVT share, and the top's Liberty
  against flat timing.
- The hand-off views (``make deep-handoff``) and the integration notes.
- DRC of both levels on the default draw and ``--seed 2``, ``3`` and ``4``,
  with no deck violation. The four draws covered 1,052 of the top's 2,312
  windows and 79 of the partition's 208 (listed by draw in
  ``runs/2026-12-24-drc-windows.txt``).

The derivative builds with ``make deep-all`` (both levels to GDS, any stage
as ``deep-lookup-STAGE`` or ``deep-top-STAGE``), ``make deep-signoff`` and
``make deep-checks`` (its sign-off and own checks), and ``make deep-handoff``
(its hand-off views in ``build/handoff_deep/``).

Clean checkout
~~~~~~~~~~~~~~

Release 1.3 is signed off at commit b68a466. One uninterrupted
``make signoff`` on a fresh clone of that commit, with the locked limits
beside it and an empty environment, rebuilt all seven levels in three hours
(21:59 to 00:59). The five released DEFs came out identical to those of 1.2
and the derivative's identical to the layouts of c2c7d62. It gave SIGNOFF
PASS at all seven levels, both derivative levels with ``--release``, and
passed the own checks, the IR shares and all three hand-offs (run record
"Release 1.3: the uninterrupted clean-checkout run"). The five released DEFs
have rebuilt identical to those of 1.2 after every later script change, the
last time in this run.

The attempt before it, at commit afda11b, ran out of memory with three tops'
sign-off runs side by side, so ``make signoff`` now runs at most two tops at
once. The earlier clean run of commit 1c51f18 also passed every level but
was finished by hand (run record "Release 1.3: the 1,023-segment
derivative", section Clean checkout).

Open for the derivative:

- The top's IR share is met by 0.03 points on VDD and 0.05 on VSS. The
  partitions are the worst nodes because sign-off loads each one at the
  middle of its M6 straps. Straps at 1.28 um stopped at the grid stage, and
  M8 straps over the partitions' pin rows cannot be drawn, since each
  ``VDD`` row has its ``VSS`` row beside it (run record "Release 1.3: the
  1,023-segment derivative", section IR drop of the top).
- The scan-out wires from the west partitions to the east pins run up to
  415 um with no repeater. ``scan_out[26]`` keeps +118.7 ps at sign-off in
  ``func``, and its slew at the pin is about 1.1 ns.
- The ECO's hold margin on the paths into the partitions stands in for
  sign-off's extraction of the partition clock wires. Flat timing
  (``make deep-own``) uses the flow's extraction, so across the partition
  clock pins it reads up to about 14 ps more hold than sign-off would.
- The faster top bench (run record "Derivative 1.3: top bench time") took
  25.7 to 42.2 s under load over six runs, so it is not shown to stay under
  30 s on a loaded machine. In the uninterrupted clean-checkout run of
  release 1.3, with two tops' sign-off runs side by side, no level's bench
  check gave a note. The top's ``patience`` is not set, since that would
  change the released configuration after the clean run. A run over the
  sign-off command's time-out would fail the bench check.
- The ``ID`` register reads the same value at both depths, so software
  cannot tell the derivative from the 511-segment unit by it. The RTL is
  frozen.
- Carried from 1.2: the SRAM power caveat, scan capture mode and fault
  coverage, the sampled DRC, the listed mutant survivors and
  ``held_settled`` (sections Release 1.1 and Release 1.2, the 1.2 GHz
  grade).

Release 1.4, the derivative's ECO
---------------------------------

Release 1.4 changes the routed 1,023-segment top by an ECO stage
(``flow/top/eco_deep.tcl``; plan, section Release 1.4) and signs it off as the
level ``atu_top_deep_eco`` (``signoff/atu_top_deep_eco.toml``). The partition
and the seven released levels keep their layouts. ``ID`` reads 0x4154_5511,
whose field ``depth`` gives the table's size, and every output port of the
top is within the kit's 320 ps of slew in both modes, a limit that the SDC of
the ECO top now sets. The figures come from the ECO top built from the
layout of commit fb5244c and its sign-off run with the configuration of
commit ecd8e94 (run record "Release 1.4: ECO of the derivative's top").

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or plan
     - Measured
   * - Sign-off
     - SIGNOFF PASS, nothing open
     - SIGNOFF PASS (31 passed), and with ``--release`` (32 passed, configuration
       of commit 3d8fcd6)
   * - Output slew at SS, both modes
     - 320 ps
     - 245.4 ps (1.3: 1,131 ps)
   * - ``ID``
     - 0x4154_5511 at 1,023 segments
     - read after each reset and in the first access after it
       (``make deep-eco-id``), and 0x4154_5501 from the 1.3 RTL fails the
       bench (``make deep-eco-id-bad``)
   * - Equivalence to the 1.4 RTL at depth 1,023
     - proved
     - proved (``make deep-eco-equiv``, and sign-off's equivalence and RTL
       checks)
   * - Cells added, removed, moved
     - 224, 6, 0
     - 224, 6, 0
   * - Nets routed anew
     - 700 at most (376 before the first partial run)
     - 673
   * - Setup slack at SS: top, flat
     - within 0.1 ps of 1.3's +89.2 ps
     - +89.1 ps, +80.0 ps
   * - Hold slack at FF: top, flat
     - +18.8 ps
     - +18.8 ps, +16.3 ps
   * - Static IR drop: top, both levels
     - 1.48%, 3%
     - 1.47% (VSS 1.45%), 1.96%
   * - Clock insertion and skew across the hierarchy, SS
     - 600 ps, 100 ps
     - 474.6 ps, 65.1 ps (FF: 295.8 ps, 47.5 ps)
   * - SLVT share: top, unit
     - 35% at most
     - 2.4%, 0.3%
   * - Manufacturability rules, router violations
     - 0
     - 0 and 0
   * - DRC
     - no deck violation
     - none on the default draw nor on ``--seed 2``, ``3`` and ``4`` (1,060 of
       2,312 windows)

Closed for release 1.4:

- The ``ID`` field and its value in the Interface document, the reference
  model and the bench (patches in ``eco/deep/``), and the plan's section on
  the ECO with its review (rows E1 to E10).
- The ECO stage on the routed 1.3 top: the changed register's fan-in cone
  copied from the patched netlist, and 148 repeaters on the 80 outputs over
  250 ps, the keep-out crossings on M6 at twice its spacing.
- The ECO top's sign-off with the frozen table and the plan's targets, and
  the own checks: flat timing in both modes, insertion and skew, the
  four-state reset, scan shift through 144 and 16 chains, the three rules,
  gaps, SLVT share and IR shares.
- The hand-off views (``make deep-eco-handoff``) and the integration notes.

Open for release 1.4:

- One uninterrupted clean-checkout ``make signoff`` over all eight levels:
  the run of commit ea16b8b stopped on a full disk.
- The bound on rerouted nets was raised after the first partial sign-off run
  missed it, and setup is 0.05 ps below 1.3's on a path that the ECO does not
  touch (run record, section Sign-off).
- The released 511-segment tops hold no slew limit at their outputs and
  reach 674 to 688 ps.

The release builds with ``make deep-eco-final`` (the ECO top to GDS from the
1.3 layout as make rebuilds it), ``make deep-eco-checks`` (own checks and the
before and after of the buffered outputs), ``make deep-eco-equiv``, ``make
deep-eco-id`` and ``make deep-eco-handoff`` (views in
``build/handoff_deep_eco/``).

Release 1.5, commands carried through an APB reset
--------------------------------------------------

Release 1.5 changes the top of each product by one more ECO stage
(``flow/top/eco_carry.tcl``; plan, section Release 1.5) on its routed
database as make rebuilds it: the 1.1 top, the grade's top and the 1.4 top. A
command pending at an APB reset is carried through it, and ``FLT_*`` and
``CNT_*`` keep their values until a core reset, so a pop that the core has
run always shows its record (Interface document, sections Clocks and resets
and Commands). The partitions are unchanged. The tops are signed off as the
levels ``atu_top_eco``, ``atu_top_fast`` and ``atu_top_deep_eco``, each with a
``[frozen]`` table against its start database. The figures come from the
clean-checkout ``make signoff`` of commit 8d71260 (run record "Release
1.5: commands carried through an APB reset").

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or plan
     - 511 segments
     - 1.2 GHz grade
     - 1,023 segments
   * - Sign-off of partition and top
     - SIGNOFF PASS
     - PASS, PASS (32 checks)
     - PASS, PASS (32 checks)
     - PASS, PASS (32 checks), both with ``--release``
   * - ``reset_apb_pop``: six records after a pop carried through the reset
     - all six, in order, once each
     - passes, and fails on the 1.1 RTL
     - passes at 0.833 ns in sign-off's bench
     - passes, and fails on the 1.4 RTL
   * - Equivalence to the patched copy
     - proved
     - proved, and the 1.1 top differs
     - proved
     - proved
   * - Cells added, removed, moved
     - the ECO stage's counts, 0 moved
     - 86, 21, 0
     - 86, 21, 0
     - 89, 21, 0
   * - Nets routed anew
     - 270, 270, 280 at most
     - 155
     - 154
     - 161
   * - Setup slack at SS, top
     - within 0.5 ps of the release before
     - +63.1 ps (1.1: +63.0)
     - +97.5 ps (1.2: +97.6)
     - +89.1 ps (1.4: +89.1)
   * - Hold slack at FF, top
     - within 1 ps of the release before
     - +12.5 ps (1.1: +12.5)
     - +12.6 ps (1.2: +12.5)
     - +18.9 ps (1.4: +18.8)
   * - Static IR drop of the top, VDD and VSS
     - 0.01 points over the release before
     - 1.48%, 1.45%
     - 1.41%, 1.36%
     - 1.47%, 1.45%
   * - Power at full rate, TT, unit
     -
     - 161.8 mW
     - 191.5 mW
     - 242.2 mW
   * - Manufacturability rules, widened to the partition clock nets and
       every flop
     - 0
     - 0, partition 0
     - 0, partition 0
     - 0, partition 0
   * - DRC, default draw (511 segments and grade also ``--seed 2``)
     - no deck violation
     - none; its windows hold all 86 added cells and part of each of the 134
       nets routed anew
     - none; the same, 86 cells and 134 nets
     - none; its windows hold all 89 added cells and part of each of the 140 nets routed anew

Closed for release 1.5:

- The RTL change and its bench test, crossing model and Interface text
  (``eco/carry/``), reviewed with rows F1 to F8.
- The ECO stage on the three routed tops, their sign-off with the frozen
  tables and targets, equivalence, own checks and hand-offs.
- The rule check judges the nets into the partition clock pins as trunk nets
  and pads every flop; all routed levels pass.

Open for release 1.5:

- A core reset inside an APB reset is told from ``STATUS.cleared`` only when
  an insert or delete has ended since the core reset before. The bench run
  ``reset_apb_core`` (review row F2) was added after the clean run of commit
  8d71260; ``make carry-bench`` passes it on the working build, and the
  clean run did not run it.
- The clock gates of the partitions are not padded: the check reads the
  requirement's "flops included" as flip-flops, and a clock gate has four
  signal pins.
- The released 511-segment tops still hold no slew limit at their outputs
  (674 to 688 ps); release 1.5 keeps their SDC.

The release builds with ``make carry-final``, ``fast-carry-final`` and
``deep-carry-final`` (the ECO tops to GDS), ``make carry-checks``,
``fast-carry-checks`` and ``deep-carry-checks``, ``make carry-equiv``,
``fast-carry-equiv`` and ``deep-carry-equiv``, ``make carry-bench`` and
``make carry-handoff``, ``fast-carry-handoff`` and ``deep-carry-handoff`` (views
in ``build/handoff_carry/``, ``build/handoff_fast_carry/`` and
``build/handoff_deep_carry/``).
