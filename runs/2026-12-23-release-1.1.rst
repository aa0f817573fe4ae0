Release 1.1: the status-crossing ECO
====================================

Release 1.1 fixes review case C6. In 1.0 the core reset cleared the status
offer, so a reset that fell while the APB side was about to capture let
``held`` reload under that capture. The fix takes the core reset off the
offer. It was made as an ECO on the routed 1.0 top (``build/top/final.odb``
as make rebuilds it), with the RTL, bench and model changes as patches in
``eco/`` that make applies to a copy. The 1.0 configuration still signs off
the 1.0 RTL and layout unchanged.

Test first
----------

The two-edge rule of the qualified crossing is the assertion ``held_settled``
(``eco/c6_check.patch``): at every ``pclk`` edge that captures the bundle,
``held`` must have kept its value over the last two ``clk`` edges. The
patched bench (``eco/c6_tb.patch``) adds the first access after each reset,
two core-reset pulses aimed at the last and second-last ``clk`` edge before a
capture, and makes its own handshake copy follow 1.1.

``make eco-c6-bad`` runs ``+test=reset_core +seed=1`` in the simulator on the
1.0 RTL with only the assertion added, and ``make eco-c6`` on the 1.1 RTL:

.. code-block:: text

   1.0 RTL + held_settled   Time: 2784262  Scope: atu_top_tb.dut.u_status_crossing.held_settled   (run fails)
   1.1 RTL                  BENCH PASS

At 2,784 ns a mid-traffic core reset already hits the case: ``count`` goes
from 6 to 0 and ``cleared`` from 0 to 1 inside the window of a capture (the
same run under Verilator with the first, bench-side version of the check
printed those fields). The bad case runs in CI.

The bench-side version of the check, a checker bound into ``status_crossing``,
was tried first and refused by sign-off's design check (``bench/inside``: the
bench reaches inside the design), so the rule moved into the RTL as an
assertion. Synthesis drops it and its two shadow registers: the patched
netlist has 14,090 cells, as without it.

Mutant "held reloaded in every cycle", made by hand on the 1.1 RTL and run in
the simulator (``+test=workload``): ``held_stable`` fails at 4.5 ns and
``held_settled`` at 131,293.924 ns. Sign-off's mutant check still cannot see
it, because it simulates a netlist read without the RTL's assertions
(tb/README.rst, Mutant survivors).

Crossing model (``make eco-model``, the patched copy of the model):

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - States
   * - 1.1 crossing
     - no error
     - 2,808,358
   * - 1.1, clocks in any ratio
     - no error
     - 6,177,494
   * - 1.1, bundle age at 5 ``clk`` edges a ``pclk`` period
     - no error
     - 1,319,522
   * - 1.1, bundle age at 4 edges
     - bundle captured within two edges of its load (APB reset alone)
     - 8,212
   * - 1.0 offer, bundle age at 9 edges
     - bundle captured within two edges of its load
     - 6,717

Review
------

One reviewer who had no part in the fix read it against the specification
and worked each reset alone and both together, the first access after each
reset and the two-edge rule for every field, with a randomized model of the
crossing (60,000 reset events: 33,570 violations on 1.0, none on 1.1, and at
least 7 ``clk`` edges from a change of ``held`` to a capture). The fix was
found sound. The findings became review cases C7 (the bench's handshake copy),
C8 (the crossing model), C10 (the unread ``core_reset`` port, removed in the
patch) and the specification text for 1.1 (``STATUS`` during a core reset,
after power-up, and freshness). C9 came from the model. A first trial of the
ECO stage had run while the review was under way; the review found nothing
that changed the layout.

ECO stage
---------

In the 1.0 netlist the offer flop's D is an AND2 (``_24468_``) of the taken
synchronizer's inverted output and the inverted core reset.
``flow/top/eco_c6.tcl`` checks that structure, moves D to the synchronizer's
output net (``_04235_``), removes the AND2 and its output net (``_14620_``),
and reroutes the two nets that gained or lost a pin (``_04235_`` and the core
reset buffer net ``net27695``). Detailed routing ended with 0 violations, the
supply-via step found nothing to remove, and the six freed sites took three
fillers. The 1.0 finishing then wrote the netlist, parasitics and GDS.

.. code-block:: text

   eco_start offer/D FF setup 802.7 ps, hold 34.5 ps
   eco: removed _24468_, 2 nets routed anew: _04235_, net27695
   eco offer/D FF setup 907.0 ps, hold 23.5 ps

The first two DRC draws of the ECO top failed ``gds/cells``: the mirrored
partitions lay one partition height low in the GDS. The GDS merge resolves a
relative LEF path from the DEF's folder, and the 1.0 top finds the
partition's LEF only because it lies beside the 1.0 DEF. The ECO now passes
the LEF by its full path, and the ECO's DEF did not change.

Sign-off
--------

``signoff run signoff/atu_top_eco.toml --record`` on commit 9d5dced (layout
as built there):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 1 changes
   PASS  goals        12 of 12 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others
   SIGNOFF PASS atu_top_eco: 31 passed; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 top
     - 1.1 top
   * - Setup slack, SS
     - +63.0 ps
     - +63.0 ps
   * - Hold slack, FF
     - +12.5 ps
     - +12.5 ps
   * - Static IR drop
     - 1.48%
     - 1.48%
   * - Power
     - 161.8 mW
     - 161.8 mW
   * - Placed cells, cell area
     - 18,944, 3,025.03 um2
     - 18,943, 3,024.94 um2
   * - Cells added, removed, moved, resized
     -
     - 0, 1, 0, 0 (goals 0, 1, 0)
   * - Nets rerouted
     -
     - 3 (goal 3 at most)
   * - Synthesized cells
     - 14,147
     - 14,090

The goals on the frozen figures were set from the patch before the sign-off
run. A trial run had shown that fill is not counted as added cells, so the
first setting of at most 3 added cells (for the fill of the gap) was
tightened to 0. The ECO spends none of the 1.0 margins: the new direct path
into the offer flop keeps +23.5 ps of hold in the flow's timing, above the
top's worst path, and the hold, setup and IR goals (+12.4 ps, +62.5 ps,
1.49%) hold.

Own checks on the 1.1 top
-------------------------

``make eco-checks eco-equiv eco-model-compare``:

.. code-block:: text

   flat timing  func SS setup +42.6 ps, hold +42.1 ps; func FF hold +15.1 ps; shift SS setup +769.9 ps
   clock tree   SS insertion 419.8 ps, skew 53.7 ps; FF insertion 258.1 ps, skew 35.8 ps
   XCHECK PASS: 19 control outputs known over 2004 cycles   (patched synthesized netlist, ECO netlist)
   SCAN SHIFT PASS: 144 chains                             (ECO netlist)
   PASS manufacturability rules of top final.odb: 0 violations
   check_top_floorplan: pass; check_gaps: pass (north 83, south 74 nets)
   equivalence: EQUIVALENT (routed ECO top against the patched RTL, scan_en 0, 8 boxes)
   model compare: the 1.1 Liberty nowhere more than 5.0 ps optimistic; the bad case fails

The gap check on the ECO top reads the routing guides stored in its final
database (the 1.0 route's, with the ECO's incremental route for the touched
nets).

Reset runs
----------

Sign-off ran the six top runs of the patched bench on the 1.1 RTL (bench, 10
items) and on the patched synthesized and the final ECO netlists from three
random starts and from all ones (gatesim, 12 items): each reset alone and
both together, at minimum length, in every cycle of each crossing transfer,
plus the aimed pulses and first accesses. All passed. The assertion is not in
the netlist runs.

DRC draws
---------

The deck runs on 314 of the top's 1,568 windows a draw. The ECO changed the
region from (274.2, 158.4) to (282.3, 168.9) um: the removed gate's site at
(281.7, 163.9) and the rerouted wires of its two nets. We read each drawn
window's extent from the via shapes of its clipped GDS (the windows are about
11 um square) and matched it against that region.

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Windows over the ECO region
   * - default (in the sign-off run)
     - PASS, 0 violations
     - 4 (window 24 holds the gate's site; 1, 47 and 59 the rerouted wires)
   * - ``--seed 2``
     - PASS, 0 violations
     - the same 4
   * - ``--seed 3``
     - PASS, 0 violations
     - the same 4
   * - ``--seed 4``
     - PASS, 0 violations
     - the same 4

Every draw reached the ECO's windows: the same four windows came up in every
draw, while most other windows changed from draw to draw. The rest of the die
is sampled only, as in 1.0. We did not count how many windows the four draws
cover together.

Clean checkout and release run
------------------------------

``make signoff`` ran on a fresh clone of commit 22052d5 with its own build
folder and an empty environment apart from the tool paths, and ended with
exit 0 after 92 min 54 s, sharing the machine with two DRC draws and the
release run. The DEFs of the partition, the 1.0 top and the 1.1 top came out
identical to the working build's.

.. code-block:: text

   SIGNOFF PASS atu_lookup: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top: 30 passed; not applicable: lock, frozen, antenna, faults
   SIGNOFF PASS atu_top_eco: 31 passed; not applicable: lock, antenna, faults

``lock`` is not applicable in a clone outside the project's folder, which
has no locked copy beside it. It passed in the working build's runs. The own
checks of the 1.1 top in that run:

.. code-block:: text

   func   SS  setup  worst      42.6 ps     func FF  hold  worst  15.1 ps
   shift  SS  setup  worst     769.9 ps     shift FF hold  worst  15.1 ps
   clock_tree SS insertion 419.8 ps, skew 53.7 ps; FF insertion 258.1 ps, skew 35.8 ps
   XCHECK PASS: 19 control outputs known over 2004 cycles  (patched synthesized and ECO netlists)
   SCAN SHIFT PASS: 144 chains
   PASS manufacturability rules of top final.odb: 0 violations
   check_top_floorplan: pass; check_gaps: pass
   equivalence verdict: EQUIVALENT (exit 0)
   eco-c6: BENCH PASS; eco-c6-bad: held_settled at 2784262 ps
   PASS model comparison: the model is nowhere more than 5.0 ps optimistic

The hand-off of that run holds the 1.1 views, with ``RELEASE`` naming
commit 22052d5. ``signoff run signoff/atu_top_eco.toml --release`` on the
working build of the same layouts gave ``SIGNOFF PASS atu_top_eco: 32 passed;
not applicable: antenna, faults``, its ``record`` check holding 17 figures to
``runs/signoff.csv``.

CI (``.ci/run``) passed on a fresh clone of commit a42016c, whose files
differ from the landing commit only in documents, with an empty environment,
in 14 min 52 s. It now also runs the bench, coverage and mutant checks and
the early sign-off of the 1.1 top, and the C6 bad case.

Not checked
-----------

- A capture on a ``clk`` edge of the same time step is not judged by the
  assertion, and zero-delay simulation cannot show a mixed capture itself.
- The mutant "held reloaded in every cycle" stays a survivor of sign-off's
  mutant check (its draws on 1.1 did not draw it).
