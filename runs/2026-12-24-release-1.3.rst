Release 1.3: the 1,023-segment derivative
========================================

The first pass of the derivative (run record "Derivative 1.3: first pass of
the 1,023-segment unit") signed off both levels but left the top's own IR
share at 1.77% against 1.5%, its hold at +4.0 ps at FF, a top bench that ran
up to 42 s under load, and a CI of 31.8 minutes. This record covers the fixes,
the draws of the DRC sample, the released levels rebuilt after each script
change, and the clean-checkout run of ``make signoff`` that ends the release.
The layouts are those of commit c2c7d62 unless a section names another.

IR drop of the top
------------------

The top's sign-off run reads each partition's supply at its own M6 straps,
with the partition's power added at its instance (plan, section Power and IR
drop). We read the drop map from ``ir/VDD.voltage.csv`` and the currents from
``ir/VDD.current.csv`` of each run, binned by 40 um.

With the M7 straps at 5.12 um (layouts of 763cf6e) the eight worst nodes were
the eight partitions, ``u_lookup3`` first at 12.41 mV (1.77%), then
``u_lookup7`` at 1.68%. The top's own worst cells were the buffers along the
keep-out's north-east corner (x 174 um, y 206 um) at 1.61%, where the M7
straps stop. The current file shows how sign-off loads a partition: each of
its 24 M6 ``VDD`` straps carries 1.3 to 1.4 mA into one point at its middle
(x 588.67 um for ``u_lookup3``), and two segments away less than 0.2 mA. So a
partition's reading is the drop of the grid above it plus that of the ladder
around the middle of its straps: M6 strap segments of 0.288 um width between
the M7 crossings, three-cut V6 vias, and the one-track M7 straps (about
12.5 ohm/um) up to the nearest M8 strap, which lies up to 4 um away. The M7
pitch sets the spacing of that ladder.

.. list-table::
   :header-rows: 1

   * - Grid change
     - Commit, build
     - VDD
     - VSS
     - Worst node
     - Result
   * - M7 straps at 5.12 um (first pass)
     - 763cf6e
     - 1.77%
     - 1.73%
     - ``u_lookup3``
     - over the 1.5% share
   * - M7 straps at 2.56 um, as in the 1.2 GHz grade
     - c2c7d62
     - 1.47%
     - 1.45%
     - ``u_lookup3``, ``u_lookup5``
     - kept
   * - M7 straps at 1.28 um
     - trial build of c2c7d62
     - not measured
     - not measured
     -
     - stopped at the grid stage: ``PSM-0069``, every partition's ``VSS`` cut
       off from the grid
   * - M8 straps over the partitions' M6 pin rows
     - not built
     -
     -
     -
     - each ``VDD`` row has its ``VSS`` row 0.384 um beside it, and the south
       partitions are flipped, so no M8 pattern lies over the rows of both
       nets in both rows of partitions

With the straps at 2.56 um the partitions are still the eight worst nodes
(1.09 to 1.47%), and the top's own cells read at most 0.71%, on the north edge
at x 592 um. Both rails are under the 1.5% share, by 0.03 and 0.05 points.
Through both levels the unit drops at most 1.96% (``make deep-ir-share``).
The two remaining changes were judged from the layout only: the 1.28 um
pitch would need its ``VSS`` straps moved off the partitions' blocked tracks,
and the M8 pattern cannot be drawn. The margin is small because sign-off
loads each partition at one point a strap; the partition alone, loaded cell
by cell, drops 0.49%.

The 2.56 um straps took one M7 track in 40 from signal routing, and the
unbuffered scan-out wires along the spine felt it. The worst path of the
flow's session moved from a partition register to ``scan_out[26]``:

.. code-block:: text

   M7 pitch  driver                 wire to the east pin   slew at pin   slack (flow, SS)
   5.12 um   output1062 BUFx12f     406 um, 249.4 ps        745 ps        +191.1 ps
   2.56 um   output1062 BUFx10      415 um, 372.4 ps       1115 ps         +73.6 ps

The output buffer stands by partition 1's spine pins and drives the whole
wire to the east edge, with no repeater. A trial that kept the scan-output
nets on M4 to M7 read +61.3 ps and was not kept. Sign-off reads +118.7
ps at ``scan_out`` in ``func`` and +89.2 ps for the worst register path,
flat timing +80.3 ps. A repeater on the long scan-out wires stays open.

Hold of the top
---------------

The first pass signed off with +4.0 ps at FF, on ``port4_req_addr[5]`` into
``u_lookup4``. The five worst paths were fabric inputs into partitions (+4.0
to +7.8 ps, four of them into ``u_lookup4``), the pclk registers came next at
+19.5 ps, and
the ECO's own session had read +20.7 ps on the same path. Reading sign-off's
parasitics into the flow's session gave +4.4 ps, so the difference lies in the
extraction. On the capture side the clock reaches ``u_lookup4/clk`` at
170.7 ps in sign-off and 157.0 ps in the flow: the wire from the column
buffer ``clk_column0_south37429`` to the partition's clock pin is one resistor
of 1,892 ohm in sign-off's extraction and 43 pieces of about 50 ohm in the
flow's, and reads 35.7 ps with a slew of 108 ps at the pin in sign-off.

The ECO now asks 14 ps more hold of every path into a partition pin
(``set_path_margin -hold`` in ``flow/top/eco.tcl``, with
``DEEP_ECO_PARTITION_HOLD_MARGIN_PS`` in ``flow/deep.mk``). A first attempt
raised the whole ECO's margin to 32 ps and added 4,914 cells, so it was
replaced by the margin on the partition inputs alone, which added 1,322 hold
buffers in the first round against 755 before.

.. code-block:: text

   hold/func/FF   before  +4.0 ps  port4_req_addr[5] -> u_lookup4
   hold/func/FF   after  +18.8 ps  u_fault_log.in_addr[1] -> u_fault_log.in_addr[4]
   hold/func/SS   after  +44.7 ps  u_update_engine.insert -> u_update_engine.result[2]

The top's hold at FF is now set by its own register-to-register paths (the
fault log's input shift, the update engine's segment ends), which the ECO
holds to its 20 ps margin, and the fabric inputs no longer lead. Flat timing
reads +16.3 ps at FF over the whole unit, inside the partitions, as before.
Flat timing uses the flow's extraction, so its figures across the partition
clock pins carry the same optimism as the flow's session.

Sign-off and own checks of the final layouts
--------------------------------------------

On the layouts of c2c7d62 (DEFs ``c29d8d8b25329aea`` and
``5ad42654a3a6df1b``) in the working build, the partition passed its sign-off
run, and the top's run passed every check but the record, whose figures were
those of the first pass:

.. code-block:: text

   SIGNOFF PASS atu_lookup_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       17 of 19 items passed
           fail setup_slack_ns: 0.089176, recorded as 0.14071 (within 0.02)
           fail wire_length_um: 3.7509e+05, recorded as 3.562e+05 (within 7.12e+03)
   SIGNOFF FAIL atu_top_deep (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

A run of the checks that give the recorded figures then wrote them with
``--record`` (commit 113ed47). The clean-checkout run below judges the record
afresh. The figures of that top run:

.. code-block:: text

   setup/func/SS 0.089176 ns, u_port_counters.carry[16] to u_port_counters.count_high[271]
   output_setup/func/SS 0.11873 ns, u_lookup1/scan_out[10] to scan_out[26]
   hold/func/FF 0.018794 ns, u_fault_log.in_addr[1] to u_fault_log.in_addr[4]
   drop/VDD 1.4694 % (at most 1.5), 10.3 mV at u_lookup3 (588.672, 266.253)
   drop/VSS 1.4479 % (at most 1.5), 10.1 mV at u_lookup5 (254.016, 71.811)
   power_mw=242.25, 14120 cells (at most 42000), buffers and ties aside

``make deep-checks deep-checks-bad`` and ``make deep-handoff`` on the same
layouts:

.. code-block:: text

   flat_timing func SS: pass     setup worst 80.3 ps
   flat_timing func FF: pass     hold worst 16.3 ps
   clock_tree SS insertion 472.1 ps, skew 62.5 ps; FF insertion 294.0 ps, skew 45.7 ps
   PASS build/lookup_deep/final.def: SLVT 0.0% of 17410 cells
   PASS build/top_deep/final.def: SLVT 2.4% of 19723 cells
   PASS lookup_deep x8 + top_deep: SLVT 0.3% of 159003 cells
   XCHECK PASS (synthesized and routed netlists of both levels)
   SCAN SHIFT PASS: 16 chains, 144 chains (longest 301 flops)
   PASS manufacturability rules of top final.odb: 0 violations
   PASS model comparison: the model is nowhere more than 5.0 ps optimistic
   PASS IR share VDD: atu_lookup_deep 0.494 %, atu_top_deep 1.470 %, both 1.964 %
   PASS IR share VSS: atu_lookup_deep 0.474 %, atu_top_deep 1.448 %, both 1.922 %

The model comparison's table (``build/deep/own/model/compare.txt``) puts the
views within 1.3 ps of flat timing at the outputs and 14.9 to 59.4 ps
pessimistic at the inputs. The top's final clock report gives ``pclk`` 285.1
ps of insertion and 3.2 ps of skew at SS (187.1 and 3.9 ps at FF).

Top bench
---------

The run record "Derivative 1.3: top bench time" gives the work. The bench now
issues commands as fast as the interface allows, moves the resets during long
inserts to the end of the workload's full table, and checks the limits with a
segment of every single-bit length. Simulated time fell from 906 to 647 us
with every check kept, both longest updates at depth 1,023 and each reset at
its minimum. In the last back-to-back pair at a load of 22 the bench took
25.7 s against 46.8 s; over six pairs it took 25.7 to 42.2 s against 39.5 to
51.2 s, so a loaded machine can still push it over 30 s, and no ``patience``
was set because no check timed out. The longest commands now read 2,224
cycles (insert at 1) and 2,194 (delete at 1), since the STATUS reads land at
another point of the status refresh, and the C6 test fails the 1.0 RTL at
2,123 ns instead of 2,784 ns. The mutant scores are unchanged (28 of 30 on
both the 1.0 and the derivative's top).

CI
--

CI ran the sign-off command's function runs one level after another, with
eight cores each, and then the layout checks and the early runs one after
another. It now runs the five function runs side by side (two cores for each
partition, three for the 1.0 and 1.1 tops, four for the derivative's top)
beside the layout checks, whose builds still run one after another, and then
the seven early runs together. No check moved to ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Wall time
     - Longest part
   * - 0028cca (first pass, one run at a time)
     - 31 min 50 s
     - the derivative top's mutants, 550 s
   * - e3564cd (side by side, two cores for each top but the derivative's)
     - 20 min 34 s
     - the 1.0 and 1.1 tops' mutants, 1,230 s each

Both were fresh clones run by ``.ci/run`` with an empty environment and the
lock beside them. During the second, two DRC draws of the derivative's top ran
at the lowest priority and the bench work below used up to four cores. Commit
39385a6 gives the 1.0 and 1.1 tops three cores each.

DRC draws
---------

Each draw runs the deck on a sample of windows: 42 of the partition's 208,
463 of the top's 2,312. ``flow/drc_windows.py`` names each drawn window by the
lower-left corner of the vias it holds, and
``runs/2026-12-24-drc-windows.txt`` lists them for every draw. The script
stops with a FAIL on a folder that holds no drawn window, and on a window with
no via to name it by; both were seen (a missing folder, and a window over the
keep-out before the M6 to M8 via layers were added to its list).

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Result
   * - ``atu_lookup_deep``
     - default (sign-off run), ``--seed 2``, ``3``, ``4``
     - no deck violation; 79 distinct windows over the four draws
   * - ``atu_top_deep``
     - default (sign-off run), ``--seed 2``
     - no deck violation; 698 distinct windows over the two draws
   * - ``atu_top_deep``
     - ``--seed 3``, ``--seed 4``
     - started on the final layout at the lowest priority, and stopped at 164 of
       463 windows when the disk filled during the first clean-checkout run;
       both run again later (run record "Release 1.3: the uninterrupted
       clean-checkout run", section DRC draws): no deck violation in either;
       1,052 distinct windows over the top's four draws

The partition's draws ran on its layout of commit 7c67f6b, which the later
commits rebuild unchanged (DEF ``c29d8d8b25329aea``); the top's on the layout of
commit c2c7d62 (DEF ``5ad42654a3a6df1b``). The markers of the rules that stock
blocks break too are not judged, as in 1.0.

Released levels
---------------

After each change to a shared script (``flow/top/eco.tcl``,
``flow/top_back.mk``, ``Makefile``) the five released levels were rebuilt in
the working build. Their DEFs stayed identical to those of 1.2:

.. code-block:: text

   6610f2a976d369c7  build/lookup/final.def
   6ecaef1f69f99c96  build/top/final.def
   bada8caaf76e2209  build/eco/top/final.def
   65b02ad2f0bb67a0  build/lookup_fast/final.def
   10e0916fb956fb04  build/top_fast/final.def

Clean checkout
--------------

``make signoff`` ran on fresh clones beside the locked limits, with an empty
environment (``env -i`` with the tools' paths, a new ``HOME``), the build
folder under ``/var/cache``.

The first attempt (commit f71d15b, 17:52) built all seven levels in about five
minutes, but the builds side by side exposed a fault of the released build:
the 1.0 top's placement stamp names the partition's view only if it exists
when make starts, so the grade's build placed the 1.0 top a second time (the
DEF came out identical, ``6ecaef1f69f99c96``). Then four tops' sign-off runs
side by side, with two DRC draws of the derivative's top beside them, filled
the disk with the drawn windows' GDS and ran the machine out of memory; the
kernel killed the 1.0 top's run, which had reached 9 GB. Commit 1c51f18 builds
the released partition's views by a make of their own and lets the two
released tops' runs take turns.

The second attempt (commit 1c51f18, 18:17) again built every level with the
DEFs below, and passed ``atu_lookup``, ``atu_lookup_fast`` and
``atu_lookup_deep``. With three tops' runs side by side and a CI run of the
same commit beside them at low priority, memory ran out again at about 18:35,
and the kernel killed the derivative top's run at 10 GB:

.. code-block:: text

   Out of memory: Killed process 23344 (python3) total-vm:14580708kB, anon-rss:10138820kB
   make[1]: *** [Makefile:76: signoff-deep] Error 137

The CI run was stopped, and the derivative top's sign-off run was started
again by hand in the same clone at 18:50, with ``--release`` as the target
gives it. The DEFs of that clone:

.. code-block:: text

   6610f2a976d369c7  lookup/final.def        (1.2: same)
   6ecaef1f69f99c96  top/final.def           (1.2: same)
   bada8caaf76e2209  eco/top/final.def       (1.2: same)
   65b02ad2f0bb67a0  lookup_fast/final.def   (1.2: same)
   10e0916fb956fb04  top_fast/final.def      (1.2: same)
   c29d8d8b25329aea  lookup_deep/final.def   (working build: same)
   5ad42654a3a6df1b  top_deep/final.def      (working build: same)

Verdicts of the clone (``build/signoff_logs``), with the times of the second
attempt, which started at 18:17:

.. code-block:: text

   SIGNOFF PASS atu_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS atu_lookup_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top_fast: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS atu_lookup_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS atu_top_deep: 31 passed; not applicable: frozen, antenna, faults                       (--release, 18:50 to 20:12)

Both derivative reports carry ``"release": true``. The figures of the clean
run equal those of the working build: partition +170.3 ps and +15.4 ps, drop
0.49%; top +89.2 ps and +18.8 ps, drop 1.47%, 242.2 mW (242.25 mW in the
working build, the workload of the faster bench). No level's bench check gave
its note on runs over 40 s.

The rest of the target ran by hand in the same clone once the sign-off runs
allowed it: ``own-checks scan scan-final model-compare lookup-check
lookup-rules top-check top-rules eco-checks eco-equiv eco-c6 eco-c6-bad
eco-model-compare fast-checks fast-equiv ir-share-bad`` passed at commit
1c51f18 (8 minutes). ``deep-checks-bad`` then stopped, because on a clean
checkout its folder did not exist yet:

.. code-block:: text

   /bin/bash: line 1: build/deep/outline_bad.log: No such file or directory
   make: *** [flow/deep.mk:92: deep-checks-bad] Error 2

Commit 8452c8d makes the folder first. With the clone fast-forwarded to it,
``deep-checks deep-checks-bad`` passed (3.5 minutes), then ``fast-handoff``,
``deep-ir-share`` and ``deep-handoff``:

.. code-block:: text

   PASS IR share VDD: atu_lookup_deep 0.494 %, atu_top_deep 1.470 % (each at most 1.5), both 1.964 % (at most 3.0)
   PASS IR share VSS: atu_lookup_deep 0.474 %, atu_top_deep 1.448 % (each at most 1.5), both 1.922 % (at most 3.0)

The 1.1 top's run, which the target runs after the 1.0 top, ended at 21:08,
and with it the target, which stopped with the derivative's error as make
does:

.. code-block:: text

   SIGNOFF PASS atu_top_eco: 32 passed; not applicable: antenna, faults
   make: *** [Makefile:43: signoff] Error 2
   rc=2 seconds=10228 start=18:17:37 end=21:08:05

``make handoff ir-share`` then passed in the clone (27 s), the 1.1 hand-off
with the ``RELEASE`` file and the shares of all three released pairs:

.. code-block:: text

   PASS IR share VDD: atu_lookup 0.476 %, atu_top_eco 1.481 % (each at most 1.5), both 1.957 % (at most 3.0)
   PASS IR share VDD: atu_lookup_fast 0.559 %, atu_top_fast 1.411 % (each at most 1.5), both 1.971 % (at most 3.0)

All seven levels passed sign-off in the one clone, and every part of the
target passed. The wall time from the start of the second attempt to the last
hand-off was 2 h 53 min, most of it DRC of the four tops, three at a time.

So the release did not end with one uninterrupted run of the target, as it
was to: it stopped twice on the machine's memory and once on the fault above,
and its parts were finished by hand in one clone across commits 1c51f18 and
8452c8d, which differ only in that folder and in documents.

CI (``.ci/run``) on a fresh clone of commit 8452c8d, with the faster bench,
passed in 15 min 11 s, while the 1.1 top's sign-off run ran beside it.

The uninterrupted run that the release asks for came later, at commit
b68a466, after one more stop on memory at commit afda11b: run record
"Release 1.3: the uninterrupted clean-checkout run".

Not checked
-----------

- The M7 pitch of 1.28 um was not measured, and M8 straps over the pin rows
  were not drawn.
- The scan-out wires keep no repeater; their margin is what the layout gives.
- Sign-off's power and drop were not run with the kit's SRAM figure.
- The faster bench was not measured on an idle machine; its time under load
  varies by a factor of two from run to run.
- Carried from 1.2: scan capture mode and fault coverage, the sampled DRC,
  the listed mutant survivors and ``held_settled``.
