Release 1.2: the 1.2 GHz grade
==============================

The grade is the 1.1 unit with ``clk`` at 0.833 ns, built as two more levels,
``atu_lookup_fast`` and ``atu_top_fast``, with the released scripts and the
grade's settings from ``flow/fast.mk``. The RTL is the 1.1 RTL and is not
changed. This record covers the plan's path figures, the trials at
placement, the review, the fixes that followed and the sign-off runs.

Paths of 1.1 by class
---------------------

``flow/signoff/path_classes.tcl`` on the flat routed 1.1 unit (``func``, SS,
extracted) gave the worst path of each class. With the absolute uncertainty
and port budgets every slack falls by 167 ps at 0.833 ns.

.. code-block:: text

   partition internal             slack    170.1 ps   u_lookup5 level 6 data stage -> bound register
   partition SRAM address         slack    175.1 ps   u_lookup1 level 7 data -> level 8 macro addr_in[0]
   fabric input to partition      slack    258.1 ps
   partition to fabric output     slack    230.4 ps
   top into partition (spine)     slack    445.0 ps   broadcast stage 2 -> u_lookup0 ingress
   partition out to top (spine)   slack    340.1 ps   u_lookup7 fault record -> fault log
   top internal                   slack     54.8 ps   u_port_counters count_low[128] -> [143]
   pclk to clk crossing           slack    778.5 ps
   clk to pclk crossing           slack    769.9 ps
   scan input in func             slack    104.3 ps
   scan output in func            slack     42.6 ps   u_lookup1 chain tail -> scan_out[19]

Only the top's counters (-112 ps) and the scan ports (-63 and -124 ps) fail at
0.833 ns; the partition keeps 3 to 8 ps. Both levels are therefore
synthesized again against 0.833 ns.

Trials at placement
-------------------

First trial, the released settings with the period alone changed. The
partition placed at +85.4 ps with ideal clocks and routed at +67.4 ps in its
own timing, with the same cell set (96% RVT). The top placed at -166.7 ps, and
all 96 failing endpoints were scan ports: a chain tail from ``u_lookup4``
reaches ``scan_out[69]`` on the east end of the spine through 318 ps of
buffered wire.

.. code-block:: text

   u_lookup4/scan_out[5] (atu_lookup)   445.56  251.77 v
   load_slew28825/Y (BUFx2_ASAP7_75t_SL) 109.41 361.18 v
   ...
   scan_out[69] (out)                     2.96  569.65 v
   data required time 403.00, slack -166.65 (VIOLATED)

The scan pins are frozen with the 1.0 pins, so the chains of the west
partitions must cross the die. The plan (section Speed grade 1.2 GHz, Scan
ports in ``func``) gives the scan ports 200 ps outside the unit in ``func``,
with the reason from the requirements. Second trial with that budget: the
scan ports met at placement (+26.9 ps at ``scan_out[8]``), the worst path was
a counter carry at -24.9 ps, -22.1 ps after the tree, and the routed top read
+44.6 ps (flow) with no router violation. Flat timing of that trial read
+86.8 ps on the scan outputs and +123.2 ps on the scan inputs.

Review and fixes
----------------

An independent reading of the plan section, with its budgets recomputed,
found nine cases (review cases C11 to C19 in ``doc/design_review.rst``). The
ones that changed the build:

- C11: the top's sign-off configuration passed only the period, so sign-off
  would have timed the scan ports at 350 and 400 ps. It now passes both scan
  budgets and lists ``scan_*`` at 200 ps.
- C13: the partition's scan ports sat in the 420 ps spine group, which let a
  chain tail use 383 ps where the top's wire leaves it 300 ps. They now have
  their own budget of 500 ps each way.
- C12: the core reset minimum becomes 73 ``clk`` cycles in the grade.

Two more faults came out of the first sign-off run of the top:

- ``frozen`` failed on 1,049 pins and 933 pin-order changes. The pin placer
  follows the netlist, and the grade's netlist differs from 1.0. The grade's
  floorplan now copies the 1.0 top's pins shape for shape from
  ``build/top/final.def`` (``TOP_PINS_DEF``); all 1,179 pins were copied and
  the frozen check passed.
- The first ``exceptions`` item of the partition failed once because the
  constraint file was edited while the run read it; a run on the unchanged
  file passed.

Power grid
----------

The 1.0 top dropped 1.48%, about 1% of it in the top's mesh before the
partition pins, mostly in the one-track M7 straps at 5.12 um pitch (run
record "DRC closure of both levels"). At 1.2 times the current that would
reach about 1.78%. The grade halves the M7 pitch to 2.56 um (both rails stay
on the middle free track of each group of four, so the reserved tracks stay
empty), with the bump array unchanged (``rebuilt`` passes on
``signoff/atu_top.power.toml``). The grade's top then drops 1.41% on VDD and
1.36% on VSS. No run of the grade with the 5.12 um pitch was made, so the
1.78% is an estimate.

Released levels
---------------

The constraints and the top grid take the grade's settings from the
environment with defaults that give the 1.0 values. After every change the
released levels were rebuilt, and the DEFs came out identical (sha256) to
those built from commit 89f2034, the 1.1 code:

.. code-block:: text

   6610f2a976d369c7  build/lookup/final.def   (atu_lookup)
   6ecaef1f69f99c96  build/top/final.def      (atu_top, 1.0)
   bada8caaf76e2209  build/eco/top/final.def  (atu_top_eco, 1.1)

Sign-off of the grade
---------------------

Both levels were signed off on the layouts of commit f13d52d (the
partition's layout is that of commit c2fea15 onwards). The partition passed
every check in one run (SIGNOFF PASS, 28 passed). The top's first full run
failed only ``levels`` (the partition's report had been emptied by a second
partition run that was stopped) and ``record`` (no rows yet); a run with
``--record`` then passed all other checks (30 passed), and its DRC had
passed in the first run.

.. code-block:: text

   SIGNOFF PASS atu_lookup_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed, 2485 s
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   SIGNOFF PARTIAL atu_top_fast (not signed off): 30 passed; not applicable: antenna, faults, record; not run: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2 GHz grade
   * - Setup slack at SS, partition and top
     - +186 ps, +63.0 ps
     - +81.1 ps, +97.6 ps
   * - Hold slack, worst corner (FF), partition and top
     - +14.7 ps, +12.5 ps
     - +14.7 ps, +12.5 ps
   * - Flat timing of the hierarchy (``make fast-own``), setup SS, hold FF
     - +42.6 ps, +15.1 ps
     - +71.5 ps, +15.1 ps
   * - Static IR drop, partition and top
     - 0.48%, 1.48%
     - 0.56%, 1.41% (VSS 1.36%)
   * - SLVT share: partition, top, unit
     - 0%, 1.1%, 0.2%
     - 0%, 8.3%, 1.2%
   * - LVT share: partition, top
     - 4.5%, 3.8%
     - 5.4%, 6.9%
   * - Placed cells (no fill, tap or decap), partition and top
     - 14,602, 18,943
     - 14,224, 18,881
   * - Cell area, partition and top
     - 2,526 um2, 3,025 um2
     - 2,490 um2, 3,200 um2
   * - Power at full rate, TT: partition, unit
     - 19.1 mW, 161.8 mW
     - 22.5 mW, 191.5 mW
   * - Clock insertion across the hierarchy, SS and FF
     - 419.8 ps, 258.1 ps
     - 397.1 ps, 258.0 ps
   * - Clock skew across the hierarchy, SS and FF
     - 53.7 ps, 35.8 ps
     - 40.8 ps, 48.6 ps

The worst flat setup path of the grade is inside a partition (+71.5 ps); the
scan ports meet with their 200 ps budgets. The same classes as for 1.1, on
the grade's flat routed unit (``func``, SS):

.. code-block:: text

   partition internal             slack     71.5 ps
   partition SRAM address         slack     74.9 ps
   fabric input to partition      slack     76.7 ps
   partition to fabric output     slack    127.9 ps
   top into partition (spine)     slack    275.5 ps
   partition out to top (spine)   slack    258.1 ps
   top internal                   slack    179.2 ps
   pclk to clk crossing           slack    608.0 ps
   clk to pclk crossing           slack    599.4 ps
   scan input in func             slack    112.4 ps
   scan output in func            slack    110.4 ps

Hold at FF is the flow's margin less what flat timing takes, as at 1.0 GHz.

Own checks of the grade (``make fast-checks fast-equiv``), all passing:

.. code-block:: text

   flat_timing func SS: pass     func SS setup worst 71.5 ps, hold worst 44.1 ps
   flat_timing func FF: pass     func FF hold worst 15.1 ps
   flat_timing shift SS/FF: pass
   clock_tree SS insertion 397.1 ps, skew 40.8 ps; FF insertion 258.0 ps, skew 48.6 ps
   XCHECK PASS (synthesized and routed netlists of both levels)
   SCAN SHIFT PASS: 16 chains (partition), 144 chains (top), routed netlists
   PASS manufacturability rules: 0 violations at both levels
   PASS utilization: 51.9%; check_top_floorplan: pass; check_gaps: pass (233 and 181 nets at the fullest cuts)
   PASS model comparison: the model is nowhere more than 5.0 ps optimistic
   PASS SLVT 1.2% of 132673 cells over the unit (eight partitions and the top)
   equivalence: EQUIVALENT for both levels against the 1.1 RTL

DRC draws: both levels passed the default draw and ``--seed 2``, ``3`` and
``4``, each with its own output folder (the top's draws took 37 to 41 minutes
each, on 314 of its 1,568 windows a draw; no deck violation, the stock
markers not judged).

Clean checkout
--------------

``make signoff`` on a fresh clone of commit c2144a9 beside the locked limits,
with an empty environment:

.. code-block:: text

   SIGNOFF PASS atu_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS atu_top_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS atu_lookup_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top_fast: 32 passed; not applicable: antenna, faults
   make[1]: *** No rule to make target '/place.odb', needed by 'build/own/top/atu_top.v'.  Stop.
   real	131m20.688s

The lock was judged at every level. The DEFs of ``atu_lookup``, ``atu_top``
and ``atu_top_eco`` were identical to those of 1.1 above, and those of the
grade identical to the signed-off ones (``65b02ad2f0bb67a0`` and
``10e0916fb956fb04``). The own checks stopped because their default top
database was built from a folder variable that the makefiles set only later;
commit a09bed1 names the released folders again. In the same clone at
a09bed1 the rest of the target (own checks of every level, scan shift,
equivalence, the C6 tests, both model comparisons and both hand-offs) passed
in 6 min 38 s, with the 1.1 figures unchanged (flat setup +42.6 ps, hold +15.1
ps) and the grade's as above.

``signoff run --release`` on both levels of the grade, in the same clone,
each with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS atu_lookup_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top_fast: 32 passed; not applicable: antenna, faults

CI (``.ci/run``, now with the grade's early sign-off and its placed partition
check) passed on a fresh clone of commit be284b4 in 19 min 21 s. Its first run
on fa938be failed: the grade's top synthesis depended on the 1.0 top, which
was then placed before the partition's views existed, so its placement
differed and the top's ECO stage found open nets. The grade's top synthesis
no longer depends on the 1.0 top (commit c2144a9).


Not checked
-----------

- No run of the grade's top with the 1.0 M7 pitch was made, so its drop
  without the denser straps (about 1.78%) is an estimate.
- The bench holds ``rst_n`` for 53.3 ns at 0.833 ns, under the grade's
  minimum of 73 cycles (tb/README.rst).
- Scan capture mode and fault coverage, as for 1.0.
