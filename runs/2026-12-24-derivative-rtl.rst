Derivative 1.3: the depth as a build setting, models and benches
================================================================

The derivative is the 1.1 unit at a table depth of 1,023. The define
``ATU_DEPTH`` (511 when it is not given) is read once in ``lookup_pkg``, and
the levels, widths, pipeline, record banking, read-ahead and move buffer follow
from it (plan, section Derivative 1.3). This record covers the RTL change, its
proof that the released levels are unchanged, the models and the benches at
both depths. The layouts are in the run record "Derivative 1.3: first pass of the
1,023-segment unit".

Released levels unchanged
-------------------------

After every RTL edit the five released netlists were synthesized again with
``make lookup-synth top-synth eco-synth fast-lookup-synth fast-top-synth`` and
compared byte for byte with those of release 1.2. All five were identical
each time. With the RTL of commit a5d8af3, ``make all eco-final fast-all`` in
the working build then redid only the syntheses, since every later stage's
inputs were unchanged, and the DEFs kept their sha256:

.. code-block:: text

   cc987c22a96bd2fd  build/synth/atu_lookup/netlist.v
   6bcd0e246fbf267e  build/synth/atu_top/netlist.v
   b84d2c0f6994a0e4  build/eco/synth/netlist.v
   f5c375cadff7816e  build/synth/atu_lookup_fast/netlist.v
   96d458ffb8d21143  build/synth/atu_top_fast/netlist.v
   6610f2a976d369c7  build/lookup/final.def       (atu_lookup)
   6ecaef1f69f99c96  build/top/final.def          (atu_top)
   bada8caaf76e2209  build/eco/top/final.def      (atu_top_eco)
   65b02ad2f0bb67a0  build/lookup_fast/final.def  (atu_lookup_fast)
   10e0916fb956fb04  build/top_fast/final.def     (atu_top_fast)

The C6 patches still apply (``eco/c6_rtl.patch`` lands two lines lower in
``atu_top.sv``), and ``make eco-c6 eco-c6-bad`` passes the 1.1 RTL and fails
the 1.0 RTL on ``held_settled`` at 2,784.262 ns, as before.

Synthesis at 1,023
------------------

The same script and settings as the released syntheses, with
``SYNTH_DEFINES=ATU_DEPTH=1023``. The top is the 1.1 copy with the partition as
a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Macros
   * - ``atu_lookup_deep``
     - 12,311 (511: 10,809)
     - 4,802 (511: 4,288)
     - 2,084
     - 11
   * - ``atu_top_deep``
     - 14,145 (511: 14,098)
     - 4,312
     - 2,156
     - none of its own

The partition grows by 1,502 cells: a fifth SRAM level with its bank select,
two more record macros, two more move-buffer entries (216 flops) and one more
bit in every position. With ideal clocks the new paths meet: the level 10
address from the level 9 compare +77.2 ps, the level 10 enables +474.8 ps,
its read-data select +373.8 ps, the record address +479.4 ps and the record
write data +188.2 ps. Four paths miss by up to 46.7 ps (a level 4 bound
select, the level 7, 9 and 6 addresses). Their logic is the same as at 511,
where the same class read -23.9 ps before layout and closed in it. The top's
worst path is +10.8 ps.

Models
------

The reference model takes the depth as a setting, and its tests run at both
depths (51 tests, 78 s). The slot-pipeline model runs the full pipeline length
of either depth over a 31-position table (model/README.rst says what it leaves
out). ``make model`` requires these outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Outcome
     - States
     - Time (2 threads)
   * - 511, read-ahead 8, load at E14
     - pass
     - pass
     - 2,423,136
     - 55 s
   * - 1,023, read-ahead 10, load at E16, 12 entries
     - pass
     - pass
     - 3,048,524
     - 64 s
   * - 1,023, read-ahead 8, load at E16
     - fail
     - fails: "bound written from a buffer entry not loaded for its move"
     - about 846,000
     - 12 s

The counterexample of the third case is an insert at 1 into 30 entries. The
slot of slot-time 8, which writes position 31 from tag 0, takes its bound at
the edge where the slot of slot-time 0 reaches E15, and tag 0 is loaded only
at E16. In the full table this is the slot writing 1,023 during an insert at
1 into 1,022. The whole ``make model`` took 6 min 54 s with 2 threads.

Benches
-------

The benches take the depth from ``ATU_DEPTH`` and the period from
``+period_ns``, and the figures that follow from them: latency, position
widths, read-ahead and tags, the long commands, the overwrite positions and
the port opening window (600 cycles at 511, 1,100 at 1,023). Every core
reset held at the minimum now lasts exactly 9 plus the latency plus
ceil(40 ns / period) cycles: 64 at 511 and 1.0 ns, 73 (60.8 ns) for the 1.2 GHz
grade, which closes review case C12, and 66 for the derivative.

.. list-table::
   :header-rows: 1

   * - Design
     - Bench
     - Runs' time
   * - ``atu_lookup``
     - pass
     - 0.4 s
   * - ``atu_top``
     - pass
     - 32.3 s
   * - ``atu_top_eco``
     - pass
     - 29.7 s
   * - ``atu_lookup_fast``
     - pass
     - 0.4 s
   * - ``atu_top_fast``
     - pass
     - 27.0 s
   * - ``atu_lookup_deep``
     - pass
     - 0.8 s
   * - ``atu_top_deep``
     - pass
     - 38.7 s (29 to 30 s on an idle machine)

The derivative's top bench prints latency 17, lookup rate 100%, 50% during an
update and 2,204 cycles for both the insert at 1 into 1,022 and the delete at
1 from 1,023, against the bound of 2,274 and the limit of 2,500.

Coverage and mutants of the derivative: the partition 100% of lines and
branches and 30 of 30 and 20 of 20 mutants; the top 645 of 648 lines and 305
of 306 branches (the state machine's unreachable default arm), 28 of 30 and
18 of 20 mutants. The four survivors are kinds already listed in
``tb/README.rst``. The released levels keep their figures.

Bench changes beyond the depth and the period
---------------------------------------------

* The limits run's full-table checks (the ``FULL`` refusal, a delete of an
  absent bound, deletes and inserts at each end) now run in the workload,
  which fills the table anyway. A second fill of 1,023 segments would have
  added about 12 s to the derivative's top bench. ``atu_top``'s
  ``update_cycles`` moves from 1,202 to 1,162, because it depends only on when
  the status reads land; the 1.1 top stays at 1,202 and the grade at 1,203.
* The partition bench's overwrite test derives its positions from the depth
  (the first, second and last node of each level and the odd positions beside
  the middle). At 511 it keeps the 18 old positions and adds 8, so that at
  1,023 both level 10 banks and all four record macros are written.
* The workload prints the cycles of each long command, and every top run
  prints its reset lengths.
* The APB reset run pops a fault record and takes a counter snapshot before
  the reset, then reads ``FLT_ADDR_HI``, ``CNT_FAULTS`` and ``CNT_STALLS`` as 0
  after it, three read branches that no run reached. It fails on a copy of the
  RTL that keeps the window (``FLT_ADDR_HI`` read 0x15e7 at 3,800.683 ns).
* The order check of old and new answers counts a request only within the
  command it was accepted under. A late answer of the first insert of the R4
  case had armed the check for the second insert, which failed the 1.1 APB
  reset run falsely once the run's timing moved (port 4 at 77,412.5 ns).
* The four-state reset bench takes the depth. On RTL the ports open 567 and
  1,079 cycles after the reset at 511 and 1,023.
* ``eco/c6_tb.patch`` is refreshed for the new lines and the 10-bit
  ``STATUS.count``.

CI with the derivative
----------------------

CI (``.ci/run``) passed on a fresh clone of commit 0028cca with an empty
environment in 31 min 50 s, against 19 min 21 s for release 1.2. The
derivative adds about 12 minutes: its top's bench, coverage and mutants take
about 10 (mutants 550 s, against 421 and 422 s for the 1.0 and 1.1 tops), its
partition's about 1.5, and its placed partition, checks and early sign-off of
both levels about 1.5. The three top-level mutant checks are most of CI. CI
now runs past the 25 minutes that were allowed, and nothing has been moved to
``make signoff`` yet; the 1.0 top's bench, coverage and mutants repeat those
of the 1.1 top on the same RTL apart from the C6 change, and are the first
candidate to move.

Not checked
-----------

* The derivative's top bench takes 38.7 s at a machine load of 6 to 8, and one
  loaded run reached 42 s, over the 40 s that sign-off asks of a bench.
* The slot-pipeline model leaves out flop levels 2 to 5 and, at 1,023, level 6,
  and spaces slots exactly two cycles apart when lookups are in flight (wider
  spacing is checked without lookups only).
* The crossing model of the 1.1 patch (``make eco-model``) was not run again;
  its models are unchanged.
