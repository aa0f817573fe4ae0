Release 1.5: commands carried through an APB reset
==================================================

Up to release 1.4 an APB reset returned the command crossing to idle and
dropped its request, although the core could already have taken it. A pop
written one to three ``pclk`` periods before ``presetn`` fell was then run by
the core, and its record never reached ``FLT_*``, because the register file
also cleared the flag that shows it. Release 1.5 mends this in the RTL of all
three products and takes the change into each routed top by an ECO stage.
The same release widens the manufacturability rule check to the nets into
the partition clock pins and to every flop.

RTL change and its review
-------------------------

The first version of ``eco/carry/carry_rtl.patch`` (commit 607794d) kept the
crossing's state and request through the APB reset while a command was
pending, and held the command's end while the register file was in reset.
An independent reading of that change against the requirements (review rows
F1 to F8) found that a pop whose end reaches the register file one to three
edges after ``presetn`` falls, before the register file's own reset, still
loses its record (F1). The patch of commit 9e56940 therefore also moves the
flags behind ``FLT_*`` and ``CNT_*`` from the APB reset to the core reset seen
on the APB side. The new bench test (below) reproduced F1 on the first
version at three of the six write phases and under both seeds, and passes on
the second.

Bench
-----

``reset_apb_pop`` (``eco/carry/carry_tb.patch``, written from the Interface
document by someone other than the RTL's author) logs six faults, pops, and
holds ``presetn`` low for its 4-period minimum from 1, 2 or 3 periods after
the write ends, with the write placed at each of the six edges of the status
loop and the ``clk`` phase moved a quarter cycle each case (18 cases a seed).
All six records must reach software in order, once each. On the 1.1 and 1.4
RTL it fails at both depths with 20 failed checks, the first:

.. code-block:: text

   BENCH FAIL carried pop, CMD 0 pclk after a capture, presetn 1 pclk + 0.314 ns
   after the CMD: FLT_* after the reset shows valid 0 port 0 addr 000000000000
   write 0 code 0 level 0, expected record 1 of 6: port 2 addr 100000001007
   write 1 code 1 level 5

Three checks of ``reset_apb`` and one of ``reset_core`` expected ``FLT_*`` and
``CNT_*`` to read 0 after an APB reset, or the values of a snapshot to stand
after a core reset, and the pop sweep accepted a dropped pop. They follow the
Interface document as it now reads, so the released RTL fails those runs with
the 1.5 bench. ``make carry-bench`` passes all twelve runs (``reset_apb_pop``
with seeds 1 and 2, ``reset_apb``, ``reset_core``, ``reset_both`` and
``fault_log``, at 511 and 1,023 segments), and ``make carry-bench-bad``
(in CI) passes only when the released RTL fails on the new test's own checks.
Core reset inside an APB reset
------------------------------

After the clean run, ``reset_apb_core`` was added to the patched bench for
review row F2: an insert or a pop is carried through ``presetn`` while
``rst_n``, at its minimum, falls before the register file's reset edge, lies
inside a 13-period ``presetn``, ends just before ``presetn`` rises, or falls
alone just after it rises (24 cases a run). Its first version failed 6 checks
in each of its four runs (both depths, two seeds), all on one statement of the
Interface document:

.. code-block:: text

   BENCH FAIL carried insert, presetn 1 pclk + 0.135 ns after the CMD, rst_n at
   the start of it: STATUS.seq 0, expected 1, the bit of the command before

The core resets its sequence bit, so ``STATUS.seq`` reads 0 after every core
reset, on the 1.1 RTL as on 1.5. The document was wrong, not the RTL, and now
says so (commit 6bfb22f). The rule that a changed ``STATUS.seq`` shows a
carried command ran holds only when no core reset came, which
``STATUS.cleared`` shows when an insert or delete has ended since the core
reset before. With the check following the corrected text, ``make
carry-bench`` passes 16 of 16 runs. Where ``rst_n`` falls just after
``presetn`` rises, 10 of 24 cases ended ``ABORTED`` and 14 ``OK``, since the
synchronizers put the core reset on either side of the register file's
reset; the test accepts both there. The released RTL passes the test too.

Crossing model
--------------

The crossing model of the patched copy (``eco/carry/carry_model.patch``,
``make carry-model``) gains the invariant that every command the core has
taken ends on the APB side as finished or aborted, and never reaches the
register file while an APB reset clears the flags. On the 1.1 rule it fails
at 48,432 states: a pop accepted at the second ``pclk`` edge after ``presetn``
falls is dropped by the reset, and the core then runs it. The carry with the
1.1 flags fails too, on the F1 case. The 1.5 rules pass (3,237,602 states in
81 to 106 s; any clock ratio 5,558,322; two ``presetn`` pulses, safety only,
8,539,510). Liveness with two ``presetn`` pulses and a second ``rst_n`` pulse
are left out, since they run past five minutes. All 22 runs took 9 minutes at
a machine load of about 30.

ECO stage
---------

``flow/top/eco_carry.tcl`` copies the union of the fan-in cones of the five
changed registers from each product's patched netlist into its routed top,
then legalizes the new cells with every other cell locked and reroutes the
nets that gained or lost a pin. The cone copy, legalization and rewiring were
moved out of the 1.4 ECO script into ``flow/top/eco_procs.tcl``. The 1.4 ECO
rebuilt with them gives the same DEF (sha256 95100c634b840bfe...). The first
run of the union stopped on a net that two removed gates shared
(``dbNet_getBTerms: the object was destroyed``), so the sweep passes over a
net that it has already destroyed.

.. list-table::
   :header-rows: 1

   * - Top
     - Cells added
     - Gates removed
     - Nets with a changed pin
     - Farthest legalizing move
     - Router, antenna violations
   * - 511 segments (from the 1.1 top)
     - 86
     - 21
     - 132
     - 2.48 um
     - 0, 0
   * - 1.2 GHz grade (from the 1.2 top)
     - 86
     - 21
     - 131
     - 2.05 um
     - 0, 0
   * - 1,023 segments (from the 1.4 top)
     - 89
     - 21
     - 134
     - 1.68 um
     - 0, 0

The stage's own timing (extracted, 10 ps hold margin, no derates) before and
after, in ps:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup SS
     - Hold SS
     - Hold FF
   * - 511 segments
     - +40.5, +40.5
     - +54.9, +54.9
     - +20.0, +19.6
   * - 1.2 GHz grade
     - +96.7, +96.7
     - +50.4, +50.4
     - +20.0, +19.5
   * - 1,023 segments
     - +80.0, +80.0
     - +45.1, +45.1
     - +19.7, +19.6

The worst hold at FF moves to a scan shift hop, ``u_cmd_crossing.
hold_bound[0]`` ``SI`` at +19.57 ps on the 511-segment top, beside a
rerouted net. The copied cones themselves have +50.7 ps (``flt_loaded``).

``make carry-equiv``, ``fast-carry-equiv`` and ``deep-carry-equiv`` prove each
final database equal to its patched copy (EQUIVALENT, the checker's
certificate accepted, ``scan_en`` held at 0). ``make carry-equiv-bad`` proves
the 1.1 top of release 1.1 NOT-EQUIVALENT to the 1.5 copy. The first job of
the derivative stopped on a port width, because the depth setting was read
before it was defined (fixed in commit 10734b3).

Rule check
----------

The check now judges the nets into ``u_lookup*/clk`` as trunk nets at the top
(five on each top) and every wire, patch and via of a trunk net, and pads
every flop besides every cell with five or more signal pins. Its bad case
(``make top-rules-bad``) adds a 5 um M4 wire to the net into
``u_lookup1/clk`` and moves an inverter against a synchronizer flop. The
check before the change passes that database (``rule trunk_layers: 0
violations``, ``rule padding: 0 violations``); the new one fails it with one
violation of each rule.

Counted as sequential by the library, the partitions' ``ICGx1`` clock gates
failed padding on every routed partition (30 of 61 at 1.0 GHz, 39 of 61 in
the grade, 51 of 67 in the derivative). A clock gate is a latch and a gate
with four signal pins, not a flop, so the check judges it by its pin count
alone (commit 6c8dd79). Every routed level then passes, the eight of the
earlier releases and the three 1.5 tops, with 0 violations of each rule.

Own checks
----------

``make carry-checks``, ``fast-carry-checks`` and ``deep-carry-checks`` on the
working build, in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - 511 segments
     - 1.2 GHz grade
     - 1,023 segments
   * - Flat timing ``func``: setup SS, hold FF
     - +44.8, +15.1
     - +71.5, +15.1
     - +80.0, +16.3
   * - Flat timing ``shift``: setup SS, hold FF
     - +769.9, +15.1
     - +766.3, +15.1
     - +723.2, +16.3
   * - Insertion and skew, SS
     - 419.8, 53.7
     - 397.2, 40.8
     - 474.6, 65.1
   * - Insertion and skew, FF
     - 258.1, 35.7
     - 258.0, 48.6
     - 295.8, 47.5
   * - Four-state reset
     - pass
     - pass
     - pass
   * - Scan shift
     - 144 chains of the top
     - 16 and 144 chains
     - 16 and 144 chains
   * - SLVT share: top, unit
     - not in the 1.1 checks
     - 4.7%, 1.2%
     - 2.3%, 0.3%
   * - Timing views against flat timing
     - pass
     - pass
     - pass

Partial sign-off runs and memory
--------------------------------

Before the clean run, runs of the three tops' configurations with
``--only`` (no bench, mutants, gate simulation, DRC or LVS) were started in
the working build to judge the frozen tables and targets early. Beside CI and
the clean run's builds the machine's memory ran out at 19:22 (48.1 GB used),
and the kernel ended the run of ``atu_top_eco``:

.. code-block:: text

   Out of memory: Killed process 13158 (python3) total-vm:10494680kB, anon-rss:7851432kB

The run of ``atu_top_fast`` was then stopped by hand, and that of
``atu_top_deep_eco`` after its ``frozen``, ``crossings``, ``slack``,
``electrical`` and ``ir`` checks had passed (hold +18.9 ps at FF, drop
1.47%), so that the clean run kept its memory. No figure of this record comes
from those runs.

Clean-checkout run
------------------

``make signoff`` ran once, uninterrupted, on a fresh clone of commit
8d71260 with the locked limits copied in (``git status`` stayed empty),
an empty environment and the build folder under ``/var/cache``:

.. code-block:: text

   rc=0 seconds=10628 start=19:20:39 end=22:17:47 commit=8d71260

.. list-table::
   :header-rows: 1

   * - Time
     - Step
   * - 19:20 to 19:34
     - the three builds, every level to GDS, and the three ECO tops
   * - 19:47, 19:52, 19:54
     - ``atu_lookup``, ``atu_lookup_deep`` (``--release``) and
       ``atu_lookup_fast``: SIGNOFF PASS, 29 passed each
   * - 20:59, 21:04
     - ``atu_top_eco`` and ``atu_top_fast``: SIGNOFF PASS, 32 passed each
   * - 22:09
     - ``atu_top_deep_eco`` with ``--release``: SIGNOFF PASS, 32 passed, release
   * - 22:09 to 22:17
     - the own checks, equivalence, bench cases, rule checks, IR shares and
       hand-offs

Every DEF of the clean build equals that of the working build, and the
levels of the earlier releases rebuild with the DEFs of release 1.4 (sha256,
first 16 digits):

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
   * - ``build/lookup``, ``build/top``, ``build/eco/top``
     - 6610f2a976d369c7, 6ecaef1f69f99c96, bada8caaf76e2209
   * - ``build/lookup_fast``, ``build/top_fast``
     - 65b02ad2f0bb67a0, 10e0916fb956fb04
   * - ``build/lookup_deep``, ``build/top_deep``, ``build/top_deep_eco``
     - c29d8d8b25329aea, 5ad42654a3a6df1b, 95100c634b840bfe
   * - ``build/top_carry``, ``build/top_fast_carry``, ``build/top_deep_carry``
     - e1deb8bc17777a49, f2d195fc025241c8, 0a3c5f19641a78a2

Figures of the three tops from their sign-off reports, against the release
before (in parentheses):

.. list-table::
   :header-rows: 1

   * - Figure
     - 511 segments
     - 1.2 GHz grade
     - 1,023 segments
   * - Setup slack at SS
     - +63.06 ps (+63.01)
     - +97.45 ps (+97.61)
     - +89.13 ps (+89.13)
   * - Hold slack at FF
     - +12.51 ps (+12.48)
     - +12.55 ps (+12.55)
     - +18.87 ps (+18.84)
   * - Static drop, VDD and VSS
     - 1.48%, 1.45%
     - 1.41%, 1.36%
     - 1.47%, 1.45%
   * - Power at TT
     - 161.8 mW (161.8)
     - 191.5 mW (191.5)
     - 242.2 mW (242.2)
   * - Cells added, removed, moved
     - 86, 21, 0
     - 86, 21, 0
     - 89, 21, 0
   * - Nets rerouted (bound)
     - 155 (270)
     - 154 (270)
     - 161 (280)
   * - Placed cells, cell area
     - 19,008, 3,029.7 um2
     - 18,946, 3,204.8 um2
     - 20,009, 3,162.2 um2

The router moved 23, 23 and 27 neighbouring nets besides the 132, 131 and
134 that gained or lost a pin. Every pin and port of the derivative's top is
within its 320 ps limit in both modes, the worst at 263.0 ps. The IR shares
pass for all three products (both levels 1.96%, 1.97% and 1.96% on VDD). The mutant check's survivors are the kinds listed in
``tb/README.rst``, section Mutant survivors (the counter's bit 8, a clock
inverted at one partition gate, move-buffer beats, a level-8 enable, the
core's sequence bit one cycle late, entry 6 taking tag 9).

DRC
---

The default draw of each top found no deck violation. Its windows hold every
added cell and part of every net routed anew (``flow/drc_eco_windows.py``):

.. list-table::
   :header-rows: 1

   * - Top
     - Windows
     - With an added cell
     - With a rerouted wire
     - Covered
   * - 511 segments
     - 314
     - 7
     - 23
     - 86 of 86 cells, 134 of 134 nets
   * - 1.2 GHz grade
     - 314
     - 8
     - 24
     - 86 of 86 cells, 134 of 134 nets
   * - 1,023 segments
     - 463
     - 4
     - 30
     - 89 of 89 cells, 140 of 140 nets

A second draw of the 511-segment top (``--seed 2``, 314 windows, 5,006 s)
ran in the working build, whose DEFs equal the clean build's, beside the
clean run. It passed, with 7 windows over added cells and 22 over rerouted
wires. A first draw of the grade's top with ``--seed 2`` was started beside
it and stopped by hand to give the clean run's derivative top the cores. After
the clean run the grade's top took ``--seed 2`` again (314 windows, 2,876 s)
and passed, with 9 windows over added cells and 27 over rerouted wires. A
draw of the derivative's top with ``--seed 2`` (463 windows) was started
beside it and stopped, since it would have run for about four hours; no other
draw ran.

Not run
-------

- ``reset_apb_core`` ran in ``make carry-bench`` on the working build, not in
  the clean run, which came before it.
- The ECO stage's counts were taken from the working build's ECO stage, not
  predicted, before the targets were set; the bound on rerouted nets is an
  estimate from release 1.4.
- Scan capture and fault coverage, as in every release.
