Hand-off views
==============

``make handoff`` builds every view of both levels from the committed files
(layouts of commit 0852c0d). This record holds the checks made on the views
that sign-off does not judge.

Timing model of the top
-----------------------

``atu_top_SS.lib``, ``_TT.lib`` and ``_FF.lib`` are written each in a session
with only its corner loaded, from the functional SDC without its driving
cells. ``make model-compare`` times each view and the flat routed netlists of
both levels under ``constraints/atu_top_model_compare.sdc`` (zero port delays,
no derate or uncertainty, crossings and reset hold left out). Worst slack by
port group, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Check
     - Flat
     - View
     - View - flat
   * - SS
     - fabric inputs
     - setup
     - 1,071.8
     - 1,041.3
     - -30.5
   * - SS
     - fabric inputs
     - hold
     - -202.6
     - -229.8
     - -27.2
   * - SS
     - fabric outputs
     - setup
     - 350.6
     - 349.5
     - -1.1
   * - SS
     - APB inputs
     - setup
     - 9,186.9
     - 9,128.9
     - -58.0
   * - FF
     - fabric inputs
     - hold
     - -157.8
     - -173.6
     - -15.8
   * - FF
     - fabric outputs
     - hold
     - 309.5
     - 309.2
     - -0.3
   * - FF
     - APB inputs
     - hold
     - -40.1
     - -51.9
     - -11.8

The full table of 30 rows is in ``build/own/model/compare.txt``. At every
output group the view is within 1.1 ps of flat timing. At every input group
it is 12 to 58 ps pessimistic, for setup and hold, so a chip team's budget
holds. The reset inputs have no hold arc, as their hold is false in the
functional SDC. The view must be timed with propagated clocks: with ideal
clocks the timer subtracts the view's own clock tree (about 400 ps at SS) from
its constraint arcs, which read 410 ps too optimistic for hold in a first try.

``make model-compare-bad`` holds the FF view against flat timing at SS and is
refused:

.. code-block:: text

   SS     apb_inputs      setup     9187.1    9572.1      385.0 FAIL optimistic
   SS     apb_outputs     setup     9493.5    9645.6      152.1 FAIL optimistic
   SS     fabric_inputs   hold      -235.8    -182.8       53.0 FAIL optimistic

Standalone SDC
--------------

``flow/handoff_sdc.tcl`` keeps each level's SDC but for its port budgets,
which it replaces by the delays that the timer resolved on the routed clock
tree with SS and FF loaded. A first version resolved them with SS alone and
took other reference registers, so FF setup of the partition read 347.2 ps
against 342.5 ps. With both corners loaded, the hand-off SDC and the source
SDC give the same worst slacks, in ps:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``atu_lookup`` func
     - 170.1
     - 42.1
     - 342.5
     - 15.1
   * - ``atu_lookup`` shift
     - 4,709.0
     - 42.1
     - 4,845.4
     - 15.1
   * - ``atu_top`` func
     - 40.5
     - 54.9
     - 197.3
     - 20.0
   * - ``atu_top`` shift
     - 769.9
     - 54.9
     - 882.4
     - 20.0

These are the layout sessions' figures (``flow/lookup/session.tcl`` and
``flow/top/session.tcl`` with the routed SPEF at SS and FF), read once with the
project's SDC and once with the hand-off SDC.

Scan shift on the routed netlists
---------------------------------

``make scan-final`` runs the shift simulation on the netlists written from
both final databases, with the clock tree and the repair buffers in:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains
   SCAN SHIFT PASS: 144 chains

Reset runs across the clock crossings
-------------------------------------

The top bench's reset runs now land a reset fall in every cycle of the
command, status, fault-log pop and counter snapshot transfers, for
``rst_n`` alone, ``presetn`` alone and both together at their minimum
lengths (tb/README.rst, section Resets across the clock crossings). All 219
pulses pass. A CI-style run (lock, design, bench, coverage and mutants of the
top) passed in 9 min 43 s, with line coverage up from 98.9% to 99.5% and
branch coverage from 98.0% to 98.7%.
