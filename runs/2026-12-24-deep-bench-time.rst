Derivative 1.3: top bench time
==============================

The top bench (``tb/atu_top_tb.sv``, six runs) on ``atu_top_deep`` took 44 s
in the sign-off bench check of commit acdc226, two runs at a time, against the
40 s that sign-off asks of all runs together:

.. code-block:: text

   PASS  bench        10 of 10 items passed, 90 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow

The gate-level and mutant checks repeat every run, so the bench was to come
down to about 30 s on a loaded machine, with every check kept. The changes are
in commits 53b0f00, c23e063, acede8d and 0109041, and the notes in
``tb/README.rst`` follow them (commit c4d9feb).

Where the time went
-------------------

A temporary build of the bench printed the simulated time and the wall time at
the end of each phase. The speed of the simulator hardly depends on the bench,
about 20 to 30 us a second under load (the bench's own model took about a
tenth of the workload's CPU time), so the simulated time is what the bench can
change. In us:

.. list-table::
   :header-rows: 1

   * - Run, phase
     - Before
     - After
   * - ``workload``: first reset and fill of 1,022 segments
     - 258.2
     - 187.4
   * - ``workload``: rest, with the two resets during long inserts after
     - 24.8
     - 31.6
   * - ``reset_core``: fill, mid-traffic and mid-update resets, 1.1 cases
     - 50.9
     - 15.5
   * - ``reset_core``: 85 pulses of the sweeps
     - 154.8
     - 142.9
   * - ``reset_apb``: fill of 250, kept state, R4, 1.1 cases
     - 89.4
     - 11.1
   * - ``reset_apb``: 85 pulses of the sweeps
     - 90.3
     - 49.2
   * - ``reset_both``: fill of 100, resets, 1.1 cases
     - 44.0
     - 34.2
   * - ``reset_both``: 79 pulses of the sweeps
     - 148.4
     - 133.8
   * - ``limits``
     - 14
     - 18
   * - ``fault_log``
     - 31
     - 24
   * - Total
     - 906
     - 647

Every insert of a fill took 24 ``pclk`` periods (240 ns): a ``BOUND_LO``
write, a ``STATUS`` read before the ``CMD`` write, the ``CMD`` write and three
``STATUS`` reads, four periods each, because the APB master left an idle
period after every transfer and read ``STATUS`` before each command even
when the last read had shown the port ready. The reset runs filled 120, 250
and 100 segments for their resets during a long insert, and the APB reset run
then swept its 27 inserts at position 2 of a 250-entry table, so each of them
moved the whole table.

Fix
---

* 53b0f00: transfers run back to back (three periods each), a ``STATUS`` read
  that showed the port ready serves the next ``CMD`` write until a ``CMD``
  write or a reset pulse, and the fill and the insert sweeps write the next
  insert's fields while the last command runs. The plan's section Command
  crossing holds the fields from the ``CMD`` write. An append now takes 180
  ns, and the runs 729 us.
* c23e063: the limits run looks up segments of every single-bit length below
  2^34 on all eight ports (below).
* acede8d: R4 and the core reset during a long insert run at the end of the
  workload, whose table is nearly full, so no reset run fills 120 or 250
  segments and the APB reset run sweeps into a short table. The runs take
  647 us.
* 0109041: the model keeps the lowest page that the command in flight
  changes, and the second table search of each accepted request is made only
  at or above it. Answers and stimulus are unchanged, and the workload's CPU
  time fell by about a tenth (10.6 s to 9.1 s, mean of three paired runs).

Two parts cannot shrink without dropping checks. An append cannot take less
than three refreshes of the status bundle (about 50 ``clk`` cycles in the
core, up to a refresh period and three edges for the bundle, then the
``STATUS`` read and the next ``CMD`` write), so the 1,022 appends of the fill
take at least 184 us. Each of the 175 core resets of ``reset_core`` and
``reset_both`` is followed by the clear of 1,023 positions and two fresh status
bundles, about 1.2 us, or about 210 us in all. No ``patience`` was set: no
check timed out before or after, and the mutant check's run limits are five
times the runs' own times or more.

Results
-------

Bench check of the derivative, ``signoff run signoff/atu_top_deep.toml --only
bench -j 2``, before (acdc226) and after (0109041) one after the other. No idle
machine was available; the load average was between 9 and 22 on 15 cores
throughout. The last pair, at load 22, in s:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``workload``
     - 16.0
     - 9.0
   * - ``limits``
     - 0.6
     - 0.6
   * - ``fault_log``
     - 1.1
     - 1.4
   * - ``reset_core``
     - 13.5
     - 5.8
   * - ``reset_apb``
     - 7.0
     - 2.3
   * - ``reset_both``
     - 8.7
     - 6.7
   * - Total
     - 46.8
     - 25.7

Over six pairs (two of them before 0109041) the totals were 39.5 to 51.2 s
before and 25.7 to 42.2 s after, and the first check of the day, at load 4 to
8, gave 44.0 s before. One pair at load 10 read 51.2 s before and 41.3 s
after, with ``reset_both`` at 15.2 s for the same 168 us that took 5.7 s two
checks earlier, so single checks on this machine vary by a factor of two or
more.

The figures: latency 17, lookup rate 100%, 50% during an update, and the long
commands 2,224 cycles (insert at 1 into 1,022) and 2,194 (delete at 1 from
1,023), where they were 2,204 and 2,204. The difference is the phase of the
three-period ``STATUS`` reads against the status bundle, within the plan's
bound of 2,274. ``update_cycles`` of the 1.0 top is 1,202, of the 1.1 top
1,202 and of the 1.2 GHz grade 1,191.

Each level passes ``--only bench,coverage``: ``atu_top``, ``atu_top_eco``,
``atu_top_fast``, ``atu_top_deep`` and, for the changed model include, the
three partitions. The derivative's top covers 645 of 648 lines and 305 of 306
branches, as before. ``make eco-src`` applies the refreshed
``eco/c6_tb.patch``, ``make eco-c6`` passes the 1.1 RTL, and ``make
eco-c6-bad`` fails the 1.0 RTL on ``held_settled``, now at 2,123.338 ns
(2,784.262 ns before), still at the mid-traffic core reset of
``reset_core``:

.. code-block:: text

   Time: 2123338  Scope: atu_top_tb.dut.u_status_crossing.held_settled

Mutants (sign-off draw, default seed):

.. list-table::
   :header-rows: 1

   * - Level
     - Before, all and control
     - After, all and control
   * - ``atu_top``
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - ``atu_top_deep``
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The survivors are the same mutants as before. Two kills of the 1.0 top were
lost on the way and won back. The constant of ``fresh_count == 2'd2`` in
``status_crossing`` (mutant 22) had been caught by the APB reset sweep, which
read ``STATUS`` at once after ``presetn`` and saw a stale count. With the
next insert's fields written first, fresh status had crossed before the read,
so after ``presetn`` alone ``STATUS`` is read first again. A stuck merge term
of the limit compare in ``u_lookup6`` (mutant 101) had been caught only by a
chance lookup during the fill of 120 segments in ``reset_core``. The
single-bit lengths of the limits run now catch it in every partition, at
11,198.5 ns on port 6.

Not checked
-----------

* No idle-machine time was measured.
* The workload is the activity for sign-off power, and its mix changed (a
  shorter fill, two resets with their table clear at the end). Power was not
  run again.
* The reset offsets in ``tb/README.rst`` come from the 1.0 top's runs; those
  of the other levels change too and are not listed.
* The project README still gives the 2,784 ns failure time of ``make
  eco-c6-bad``, 2,204 update cycles and the bench's old run times.
