Final sign-off and release 1.0
==============================

``make signoff`` ran on a fresh clone of commit d1c40b4, with its own build
folder and an empty environment apart from the tool paths. It rebuilt both
levels from the committed files (the DEF of each level came out identical to
the working build's, and so did the partition's views), signed off the
partition and then the top, and ran the project's own checks and the hand-off.
It ended with exit 0 after 45 min 14 s, sharing the machine with the top's
release run.

.. code-block:: text

   SIGNOFF PASS atu_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top: 31 passed; not applicable: frozen, antenna, faults

``signoff run signoff/NAME.toml --release`` ran on each level on the working
build of the same layouts, each with its own output folder:

.. code-block:: text

   SIGNOFF PASS atu_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top: 31 passed; not applicable: frozen, antenna, faults

The release runs' ``record`` check held their figures to ``runs/signoff.csv``
(14 figures of the partition, 19 of the top) and passed.

Rule checks
-----------

Partition (``build/handoff/atu_lookup/rule_checks.txt``):

.. code-block:: text

   rule trunk_layers: 0 violations
   rule padding: 0 violations
   rule m7_tracks: 0 violations
   PASS manufacturability rules of partition final.odb: 0 violations
   PASS  drc          3 of 3 items passed, 288 s
           note: the deck ran on 36 of the die's 130 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 74 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Top (``build/handoff/atu_top/rule_checks.txt``):

.. code-block:: text

   rule trunk_layers: 0 violations
   rule padding: 0 violations
   rule m7_tracks: 0 violations
   PASS manufacturability rules of top final.odb: 0 violations
   PASS  drc          3 of 3 items passed, 2169 s
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others
           note: 118587 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 512 s
           pass  opens: 0 of 20657 nets open
           note: traced to their pins, and not checked inside: atu_lookup

Own checks in the same run
--------------------------

.. code-block:: text

   func   SS  setup  worst      42.6 ps
   func   FF  hold   worst      15.1 ps
   shift  SS  setup  worst     769.9 ps
   shift  FF  hold   worst      15.1 ps
   clock_tree SS insertion 419.8 ps, skew 53.7 ps
   clock_tree FF insertion 258.1 ps, skew 35.8 ps
   XCHECK PASS: 8 control outputs known over 1616 cycles     (partition, both netlists)
   XCHECK PASS: 19 control outputs known over 2004 cycles    (top, both netlists)
   SCAN SHIFT PASS: 16 chains, 144 chains                    (placed and routed netlists)
   PASS model comparison: the model is nowhere more than 5.0 ps optimistic

The floorplan, placed-design, gap and SLVT checks passed as listed in the
targets table of the README.

What the runs leave out
-----------------------

- The deck checks a sample of windows: eight draws of the top and four of
  the partition passed (run record "DRC closure of both levels"), and no run
  checked either die whole.
- The kit has no LVS deck. LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no device; the SRAMs are black boxes.
- The SRAM views are typical only, and the power and IR figures use the
  plan's SRAM power.
- Scan capture mode and fault coverage were not checked.

CI (``.ci/run``) passed on a fresh clone of commit d1c40b4 with an empty
environment in 19 min 22 s, sharing the machine with the two runs above.
