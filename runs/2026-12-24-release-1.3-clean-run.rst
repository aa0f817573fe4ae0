Release 1.3: the uninterrupted clean-checkout run
=================================================

Release 1.3 was to end with one uninterrupted ``make signoff`` on a fresh
clone of one commit, over all seven levels. The run of commit 1c51f18 (run
record "Release 1.3: the 1,023-segment derivative", section Clean checkout)
stopped twice on the machine's memory and once on a fault, and was finished by
hand. This record covers the next two attempts: one more stop on memory at
commit afda11b, the scheduling fix of commit b68a466, and the run of b68a466
that went through.

Each attempt ran on a fresh clone of main beside the locked limits (their copy
left ``git status`` empty), with an empty environment (``env -i`` with the
tools' paths, a new ``HOME``) and the build folder under ``/var/cache``.

Attempt at afda11b: memory
--------------------------

``make signoff`` started at 21:28 with nothing else on the machine. The three
builds passed, then the three partitions' sign-off runs, and the three tops'
runs (the 1.0 top, the grade's top and the derivative's top) ran side by side.
At 21:51 memory ran out (46.9 GB of 47 GB used, by the record of ``free``
every 30 s) and the kernel killed the 1.0 top's run:

.. code-block:: text

   Out of memory: Killed process 10700 (python3) total-vm:16191132kB, anon-rss:12202304kB
   make[1]: *** [Makefile:65: signoff-released] Error 137

At that moment the grade's top's run held 11.8 GB and the derivative top's
9.3 GB, each with timing and drop sessions of 1 to 3.5 GB beside it. A top's
run thus peaks at 12 GB or more, not the 9 GB that the Makefile assumed, and
three cannot run side by side on this machine. The run was stopped. Its log
was overwritten by the next attempt, which used the same folder; the lines
above come from the kernel's log and from the log's tail read at the stop,
the sizes from the process list read then.

Commit b68a466 makes each level's sign-off run a target of its own, behind its
partition's run (the top's level check reads the partition's report), keeps
the two released tops in turn, and lets the derivative's top start only after
the grade's top (``SIGNOFF_TOPS_IN_TURN``, which the ``signoff`` target sets).
At most two tops' runs are then side by side, with a partition's run or a
build beside them. Nothing else changed; the DEFs below show the same layouts.

Run of b68a466
--------------

.. code-block:: text

   rc=0 seconds=10800 start=21:59:27 end=00:59:27

The whole target ran once, without a stop or a hand-run step: three hours
from the start of make to the last hand-off. Its course, from the logs' times:

.. list-table::
   :header-rows: 1

   * - Time
     - Step
   * - 21:59 to 22:06
     - the three builds, all seven levels to GDS (last DEF written 22:06:09)
   * - 22:12, 22:14, 22:17
     - ``atu_lookup_deep``, ``atu_lookup``, ``atu_lookup_fast`` signed off
   * - 23:32, 23:37
     - ``atu_top`` and ``atu_top_fast`` signed off
   * - 00:47, 00:50
     - ``atu_top_deep`` and ``atu_top_eco`` signed off
   * - 00:50 to 00:59
     - the own checks, the IR shares and the three hand-offs

DRC dominates each top's run (4,185 to 4,798 s of the check's time at four or
six cores). Memory peaked at 32.7 GB with two tops' runs (22:34). From 23:20
a DRC draw of the derivative's top (``--seed 3``, section DRC draws below) ran
beside the target in the working build, at the lowest CPU priority and with
the kernel told to end it first if memory ran out; with it, the peak was
37.8 GB (23:43). It may have made the target a little slower; it did not
stop it.

Verdicts (``build/signoff_logs``):

.. code-block:: text

   SIGNOFF PASS atu_lookup_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS atu_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_lookup_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS atu_top_fast: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS atu_top_deep: 31 passed; not applicable: frozen, antenna, faults                       (--release)
   SIGNOFF PASS atu_top_eco: 32 passed; not applicable: antenna, faults

Both derivative reports carry ``"release": true``. Figures from each level's
``report.json`` in the clone:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Drop (%)
     - Power (mW)
     - DRC violations
   * - ``atu_lookup``
     - +186.3
     - +14.7
     - 0.48
     - 19.1
     - 0
   * - ``atu_top``
     - +63.0
     - +12.5
     - 1.48
     - 161.8
     - 0
   * - ``atu_top_eco``
     - +63.0
     - +12.5
     - 1.48
     - 161.8
     - 0
   * - ``atu_lookup_fast``
     - +81.1
     - +14.7
     - 0.56
     - 22.5
     - 0
   * - ``atu_top_fast``
     - +97.6
     - +12.5
     - 1.41
     - 191.5
     - 0
   * - ``atu_lookup_deep``
     - +170.3
     - +15.4
     - 0.49
     - 29.0
     - 0
   * - ``atu_top_deep``
     - +89.2
     - +18.8
     - 1.47
     - 242.2
     - 0

These are the figures that the README gives. No level's bench check gave a
note; the derivative top's bench check took 356 s of wall time inside its run
(ten items, each a simulation), and its bench reported 17 cycles of latency,
50% lookup rate during updates and 2,224 update cycles, as in the working
build.

DEFs of the clone: the five released levels identical to those of 1.2, both
derivative levels identical to the layouts of commit c2c7d62 whose figures the
README gives:

.. code-block:: text

   6610f2a976d369c7  lookup/final.def        (1.2: same)
   6ecaef1f69f99c96  top/final.def           (1.2: same)
   bada8caaf76e2209  eco/top/final.def       (1.2: same)
   65b02ad2f0bb67a0  lookup_fast/final.def   (1.2: same)
   10e0916fb956fb04  top_fast/final.def      (1.2: same)
   c29d8d8b25329aea  lookup_deep/final.def   (c2c7d62: same)
   5ad42654a3a6df1b  top_deep/final.def      (c2c7d62: same)

The own checks of the target all passed in the same make (``own-checks scan
scan-final model-compare lookup-check lookup-rules top-check top-rules
eco-checks eco-equiv eco-c6 eco-c6-bad eco-model-compare handoff fast-checks
fast-equiv fast-handoff ir-share ir-share-bad deep-checks deep-checks-bad
deep-ir-share deep-handoff``). The log's four FAIL lines are the expected
ones of the checks' bad inputs (SLVT share, IR share, outline, SRAM count),
each followed by the target going on. The IR shares:

.. code-block:: text

   PASS IR share VDD: atu_lookup 0.476 %, atu_top_eco 1.481 % (each at most 1.5), both 1.957 % (at most 3.0)
   PASS IR share VSS: atu_lookup 0.425 %, atu_top_eco 1.449 % (each at most 1.5), both 1.874 % (at most 3.0)
   PASS IR share VDD: atu_lookup_fast 0.559 %, atu_top_fast 1.411 % (each at most 1.5), both 1.971 % (at most 3.0)
   PASS IR share VSS: atu_lookup_fast 0.499 %, atu_top_fast 1.360 % (each at most 1.5), both 1.859 % (at most 3.0)
   PASS IR share VDD: atu_lookup_deep 0.494 %, atu_top_deep 1.470 % (each at most 1.5), both 1.964 % (at most 3.0)
   PASS IR share VSS: atu_lookup_deep 0.474 %, atu_top_deep 1.448 % (each at most 1.5), both 1.922 % (at most 3.0)

The three hand-offs were built with their rule-check reports written from the
sign-off reports (verdict PASS), and the derivative's ``RELEASE`` file names
commit b68a466d41e3b4157c2f15d7cea776f817f39760.

CI (``.ci/run``) on a fresh clone of b68a466 passed in 815 s (13.6 min),
with the DRC draw of ``--seed 4`` below beside it at the lowest priority.

DRC draws
---------

The two draws of the derivative's top that the first clean run had stopped
ran on the working build's layout (DEF ``5ad42654a3a6df1b``, the layout of
c2c7d62 that the run above rebuilt), each with ``signoff run --only drc``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Deck time
     - Result
   * - ``--seed 3``
     - 5,044 s (four cores, lowest priority, beside the target)
     - 0 violations; 244,218 markers in the 15 rules that stock blocks break
       too, not judged
   * - ``--seed 4``
     - 3,288 s (seven cores, lowest priority, beside CI and then alone)
     - 0 violations; 247,839 markers in the 15 rules that stock blocks break
       too, not judged

``runs/2026-12-24-drc-windows.txt`` lists the windows of every draw, by
``flow/drc_windows.py`` (which now also fails when no folder is named, seen
once). The top's default draw, listed again from the run above, has the
same windows as before. Over its four draws the top's deck ran on 1,052
distinct windows of its 2,312; the partition's four draws covered 79 of its
208.

Not checked
-----------

- The clean run was made once; its time depends on what runs beside it (here
  the DRC draw of ``--seed 3``).
- The sign-off reports of the clean clone are not committed; their figures
  and verdict lines are copied above. The rows of ``runs/signoff.csv`` come
  from the working build's recorded runs of the same layouts.
