Integration notes
=================

The unit is delivered as one hard macro, ``atu_top``, routed on M1 to M7 with
its power mesh on M8 and M9. It holds eight copies of the lookup partition
``atu_lookup``, whose own views are delivered beside it, so that a chip team
can time or check a partition alone. ``make handoff`` builds every view from
the committed files into ``build/handoff/``. The figures below come from the
runs named in ``runs/README.rst``.

Release 1.1 changes only the top's logic, by an ECO on the routed 1.0 top that
removes one gate (review case C6). Its ports, pins, pin order, outline, clock
tree and placement are those of 1.0, and so are the LEF pins and the
partition's views. The top's Liberty, netlist, SPEF, SDC and GDS are rebuilt
from the ECO top, and ``build/handoff/RELEASE`` names the release and its
commit. A chip that integrated 1.0 takes 1.1 without a change to its
floorplan or pins.

The 1.2 GHz grade (release 1.2) is a second build of the 1.1 unit for a
``clk`` period of 0.833 ns. ``make fast-handoff`` writes its views into
``build/handoff_fast/`` under the same names. Section 1.2 GHz grade gives what
differs from 1.1.

The 1,023-segment derivative (release 1.4) is the 1.1 unit with a table of
twice the depth. ``make deep-eco-handoff`` writes its views into
``build/handoff_deep_eco/`` under the same names, and section 1,023-segment
derivative gives what differs. It has an outline, pins and bumps of its own,
so it does not go where the 1.0 top goes.

Release 1.5 changes the top of all three by one more ECO on its routed
database: a command pending at an APB reset is carried through it, and
``FLT_*`` and ``CNT_*`` keep their values until a core reset. Ports, pins,
outline, clock tree and placement are those of the release before, and the
partitions are unchanged, so each product goes where it went. ``make
carry-handoff``, ``make fast-carry-handoff`` and ``make deep-carry-handoff``
write the views of the 511-segment unit, the grade and the derivative into
``build/handoff_carry/``, ``build/handoff_fast_carry/`` and
``build/handoff_deep_carry/``. Driver software that resets the APB side alone
must follow the Interface document, section Commands: after the reset it
waits for ``STATUS.ready`` and compares ``STATUS.seq`` with the last command
it saw end.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - ``atu_top``
     - ``atu_lookup``
   * - GDS
     - ``atu_top.gds`` (cells and the partitions merged)
     - ``atu_lookup.gds``
   * - LEF
     - ``atu_top.lef``, an abstract of the routed top
     - ``atu_lookup.lef``
   * - Liberty
     - ``atu_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``atu_lookup_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - Netlist, SPEF
     - ``atu_top.v``, ``atu_top.spef``
     - ``atu_lookup.v``, ``atu_lookup.spef``
   * - Constraints
     - ``atu_top_func.sdc``, ``atu_top_shift.sdc``
     - ``atu_lookup_func.sdc``, ``atu_lookup_shift.sdc``
   * - Rule checks
     - ``rule_checks.txt``, ``drc_markers.txt``
     - ``rule_checks.txt``, ``drc_markers.txt``

The SRAM macros have no layout in the kit, so they are empty cells in the GDS
and are taken by their LEF pins in the decks. ``rule_checks.txt`` holds the
three manufacturability rules (clock trunk layers, cell padding, reserved M7
tracks) and the DRC and LVS items of the level's sign-off run.
``drc_markers.txt`` lists every marker of the deck, including those of the
rules that the kit's own blocks break and that sign-off does not judge.

Pins and floorplan
------------------

The outline is 550.944 x 275.472 um (151,770 um2). The fabric ports sit four
on the north edge and four on the south edge, west to east in port order, each
over its partition. APB, ``pclk``, ``rst_n``, ``presetn`` and ``irq_fault`` are
on the west edge at the spine, ``clk`` on the north edge over the channel
between columns 2 and 3, and the scan ports on the east edge at the spine.

- The TSV keep-out (207 x 44 um at x 35.7 to 242.7 um, y 115.7 to 159.7 um)
  holds no cells and no signal wires. The M7 straps stop 0.1 um outside it,
  and only the M8 and M9 mesh crosses it.
- Every fourth M7 track over the whole outline, from the first, is blocked
  for the chiplet's die-level routes. No wire or strap of the unit uses them.
- The partition outline is 126.144 x 93.96 um (11,852 um2). Its pins are on
  M4, M3 and M5 at its north (fabric) and south (spine) edges, and its supply
  pins are the M6 straps.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each other.
``clk`` enters on the north edge and its trunk runs on M6 and M7 down the
channel between columns 2 and 3 to a root at the spine. Insertion and skew
across both levels, from the ``clk`` pin to every register and macro clock
pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion
     - Skew
   * - ``clk``
     - SS
     - 419.8 ps
     - 53.7 ps
   * - ``clk``
     - FF
     - 258.1 ps
     - 35.8 ps
   * - ``pclk``
     - SS
     - 237.2 ps
     - 3.5 ps
   * - ``pclk``
     - FF
     - 156.2 ps
     - 3.9 ps

``clk`` must stay faster than ``pclk`` in functional mode, because the command
crossing relies on at least one ``clk`` edge between two ``pclk`` edges, and
the status crossing keeps its two-edge rule only with at least five ``clk``
edges in a ``pclk`` period. ``func`` has 9 or 10.

Both resets are asynchronous inputs, synchronized inside, and either may be
asserted alone, in any order or together. ``rst_n`` must stay low for at least
64 ``clk`` cycles and 4 ``pclk`` periods, ``presetn`` for at least 4 ``pclk``
periods, and both clocks must run while a reset is low. At power-up both are
held low together. After ``rst_n`` rises the core clears its table and the
ports open within 600 ``clk`` cycles. After either reset APB commands are
refused until fresh core status has crossed. From release 1.5 a command
written before an APB reset still runs and ends after it. After power-up ``STATUS`` is
undefined until the second status bundle after the APB reset has crossed,
while ``STATUS.ready`` reads 0. The interface specification (sections Clocks
and resets, and Commands) gives the effects in full.

Power
-----

The supplies are ``VDD`` and ``VSS`` at 0.7 V. The top's mesh has 1.6 um
straps at 8 um pitch on M8 and on M9, with one-track M7 straps at 5.12 um pitch
that reach the partitions' M6 supply pins and, through stacked vias, the top's
M1 and M2 rails. The mesh is fed from a bump array on M9, each rail's bumps
40 um apart, the two rails offset by half a step, and none over the keep-out.
The bump coordinates and feed points are in ``signoff/atu_top.power.toml``.

The static drop is shared 1.5% to each level. The partition alone, fed at its
M6 pins, drops 0.48%. The top drops 1.48% on VDD and 1.45% on VSS up to the
partitions' M6 pins, worst at ``u_lookup4``. The top's run holds none of the
partition's cells, so the drop through both levels is at most the sum, 1.96%.
The sign-off power uses the plan's SRAM power, 2 mW for each 256-word macro
and 1 mW for each smaller one at full rate, because the kit's SRAM views give
only a typical energy per edge. With the kit's figure, about
2.7 mW for each macro, the top's drop reads 2.25%.

Timing views
------------

Each Liberty view is written from the routed database and its SPEF in a
session with only its own corner loaded, so that the fast view does not take
the slow clock-to-output delays. The views are written from a copy of the
functional SDC without its ``set_driving_cell`` lines, since the model would
otherwise count the port driver into every arc. A view's arcs run from its
clock pin and carry the clock tree inside, so it must be timed with propagated
clocks.

``make model-compare`` times the top's view and the flat routed netlists of
both levels under one bare SDC (zero port delays against the clock ports, no
derate or uncertainty), port group by port group, at SS, TT and FF. At the
outputs the view is within 1 ps of flat timing. At the inputs it is 12 to
58 ps pessimistic, for setup and hold alike, and nowhere optimistic.

The hand-off SDCs stand alone. Their port budgets are the delays that the
timer resolved on the routed clock tree, each against the register clock pin
that ``-reference_pin`` names, and every exception keeps its reason as a
comment. Timed with them, each level gives the same worst setup and hold
slack at SS and FF as with the project's constraints. The budgets are 350 ps
in and 400 ps out on the fabric ports and 5 ns each way on APB, with a
``BUFx2_ASAP7_75t_R`` driver and 4 fF of load.

The SRAM views are typical only. The constraints derate the macros' cell
delays by 10% each way at every corner. Every setup and hold figure on a path
through a macro, the partition's Liberty arcs that pass through one, and the
power and IR drop figures rest on that typical model.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``atu_lookup``
     - ``atu_top``
   * - Setup slack at SS
     - +186 ps
     - +63.0 ps
   * - Hold slack, worst corner
     - +14.7 ps (FF)
     - +12.5 ps (FF)
   * - Static IR drop
     - 0.48%
     - 1.48%
   * - Utilization
     - 52.1%
     - channels of 10.08 um

Flat timing of both levels together (``make flat-timing``) reads hold
+15.1 ps at FF over the whole unit and +31.1 ps on the worst path across a
partition's boundary.

Test
----

In ``shift`` mode, with ``scan_en`` at 1 and both clocks at 10 ns, the 144
chains shift between ``scan_in`` and ``scan_out``. Bits 16N to 16N+15 pass
through ``u_lookup<N>``, bits 128 to 141 hold the top's ``clk`` flops and bits
142 and 143 its ``pclk`` flops. Every flop inverts once, so a chain of odd
length returns its input inverted. The longest chain has 272 flops. The
synchronizer flops are not scanned. Shift was simulated on the placed and on
the routed netlists of both levels. Capture mode and fault coverage have not
been checked.

1.2 GHz grade
-------------

The grade goes where the 1.0 and 1.1 tops go. Its outline, ports, pins and
pin order are those of the 1.0 top, copied shape for shape and confirmed by
sign-off's frozen check, and its bump array and feed points are the same
(``signoff/atu_top.power.toml``). The partition keeps its outline and pins.
Placement, the clock tree and the routing are new, and the function is that
of 1.1, proved equal to the 1.1 RTL at both levels.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1
     - 1.2 GHz grade
   * - ``clk`` period in ``func``
     - 1.0 ns
     - 0.833 ns
   * - ``rst_n`` minimum low time
     - 64 ``clk`` cycles and 4 ``pclk`` periods
     - 73 ``clk`` cycles and 4 ``pclk`` periods
   * - Fabric port budgets, APB and ``irq_fault``
     - 350 ps in, 400 ps out; 5 ns
     - the same
   * - Scan port budgets in ``func``
     - 350 ps in, 400 ps out
     - 200 ps each way (``shift`` unchanged)
   * - Partition spine budgets
     - 500 ps
     - 420 ps, scan chain ends 500 ps
   * - Top M7 supply straps
     - 5.12 um pitch
     - 2.56 um pitch
   * - Power at full rate, TT
     - 161.8 mW
     - 191.5 mW
   * - Static IR drop, top
     - 1.48%
     - 1.41%

The grade's Liberty views are written like those of 1.1, one corner a
session, with the grade's constraints, so their arcs carry the new clock tree
and cells. The hand-off SDCs hold the grade's period and budgets as plain
values. A chip that integrated 1.1 takes the grade with the same floorplan,
bumps and routing to the pins, and a ``clk`` of 1.2 GHz.

1,023-segment derivative
------------------------

The derivative is built from the 1.1 RTL with ``ATU_DEPTH=1023`` at 1.0 GHz,
so that each fabric port translates through up to 1,023 segments. Its ports
are those of 1.1 with the same names and widths. Release 1.4 is the 1.3 top
changed by an ECO stage on its routed database, with the 1.3 partition
(section Release 1.4 below). The figures below come from the layouts of
commit c2c7d62 (run record "Release 1.3: the 1,023-segment derivative"),
except where that section gives the ECO top's.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1
     - 1,023-segment derivative
   * - Table depth, latency
     - 511 segments, 15 ``clk`` cycles
     - 1,023 segments, 17 ``clk`` cycles
   * - Outline of ``atu_top``
     - 550.944 x 275.472 um (151,770 um2)
     - 675.36 x 337.68 um (228,056 um2)
   * - Outline of ``atu_lookup``
     - 126.144 x 93.96 um, 7 SRAM macros
     - 157.248 x 124.2 um (19,530 um2), 11 SRAM macros
   * - TSV keep-out
     - 207 x 44 um at x 35.7 to 242.7 um, y 115.7 to 159.7 um
     - 261 x 52.38 um at x 39.85 to 300.85 um, y 142.65 to 195.03 um
   * - ``rst_n`` minimum low time
     - 64 ``clk`` cycles and 4 ``pclk`` periods
     - 66 ``clk`` cycles and 4 ``pclk`` periods
   * - Ports open after ``rst_n`` rises
     - within 600 ``clk`` cycles
     - within 1,100 ``clk`` cycles
   * - Longest insert or delete, to ``STATUS`` read back
     - 1,242 ``clk`` cycles at most
     - 2,274 ``clk`` cycles at most (2,224 measured)
   * - ``STATUS.count``
     - bits 24 to 16
     - bits 25 to 16
   * - Scan port budgets in ``func``
     - 350 ps in, 400 ps out
     - 200 ps each way
   * - Top M7 supply straps
     - 5.12 um pitch
     - 2.56 um pitch
   * - Power at full rate, TT
     - 161.8 mW
     - 242.2 mW (each partition 29.0 mW)
   * - Static IR drop, top and partition
     - 1.48% and 0.48%
     - 1.47% on VDD (1.45% on VSS) and 0.49%

Pins follow the rules of 1.0 at the larger size. The fabric ports sit four on
the north edge and four on the south edge, each over its partition (x 88.2 to
623.5 um). APB, ``pclk``, ``rst_n``, ``presetn`` and ``irq_fault`` are on the
west edge at the spine (y 132.3 to 202.9 um), ``clk`` on the north edge at x
342.0 um over the channel between columns 2 and 3, and the scan ports on the
east edge at the spine (y 132.3 to 205.4 um). Every fourth M7 track is kept
free for the chiplet, as in 1.0. The keep-out is taller than in 1.0 so that it
ends west of the spine-side pins of partitions 1 and 5, and it holds no cells
and no signal wires.

The bumps follow the 1.0 rule: each rail's bumps 40 um apart on its own M9
straps, the two rails offset by half a step, none over the keep-out. There are
129 ``VDD`` and 116 ``VSS`` bumps, listed with their feed points in
``signoff/atu_top_deep.power.toml``. The top drops 1.47% on ``VDD`` and
1.45% on ``VSS`` up to the partitions' M6 supply pins, worst at
``u_lookup3`` and ``u_lookup5``, and the partition drops 0.49% alone, so the
unit drops at most 1.96% through both levels. Each share is within 1.5%.

Insertion and skew across both levels, from the clock pin to every register
and macro clock pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion
     - Skew
   * - ``clk``
     - SS
     - 472.1 ps
     - 62.5 ps
   * - ``clk``
     - FF
     - 294.0 ps
     - 45.7 ps

``pclk`` reaches only the top's registers: 285.1 ps of insertion with 3.2 ps
of skew at SS, 187.1 ps and 3.9 ps at FF (the top's final clock report,
``build/top_deep/final_clock.txt``). Its trunk runs past the keep-out to the
north in one wire, with a relay buffer in the channel north of the keep-out's
centre, since the gaps beside the keep-out hold no rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``atu_lookup``
     - ``atu_top``
   * - Setup slack at SS
     - +170.3 ps
     - +89.2 ps
   * - Hold slack, worst corner
     - +15.4 ps (FF)
     - +18.8 ps (FF)
   * - Utilization
     - 51.8%
     - channels of 10.08 um

Flat timing of both levels (``make deep-own``) reads setup +80.3 ps at SS and
hold +16.3 ps at FF over the whole unit. It uses the flow's extraction, which
splits the long clock wires from the column buffers to the partition clock
pins into short pieces where sign-off's keeps each as one resistor, so across
those pins flat timing reads up to about 14 ps more hold than sign-off would.
The top's own layout therefore keeps 14 ps more hold on every path into a
partition (run record "Release 1.3: the 1,023-segment derivative",
section Hold of the top).

The top's Liberty views are compared with flat timing as for 1.1 (``make
deep-model-compare`` on the layouts of c2c7d62). At the outputs they are within
1.3 ps of it, and at the inputs 14.9 to 59.4 ps pessimistic, for setup and
hold alike; they are nowhere optimistic.

In release 1.3 the scan-out wires from the west partitions to the scan pins on
the east edge ran up to 415 um with no repeater, and the flow's own timing read
a slew of about 1.1 ns at ``scan_out[26]``. Release 1.4 buffers them (section
Release 1.4 below). In ``shift`` mode the 144 chains run as in 1.0, and the
longest has 301 flops.

The partition's own views differ from 1.1 in more than size. Its update ports
``upd_dst``, ``upd_src`` and ``upd_rank`` are 10 bits wide, its spine budgets
are 560 ps each way (500 ps at 511), and its 171 spine-side pins take the east
24 um of its spine-side edge. In release 1.3 the ``ID`` register read the same
value at both depths. From release 1.4 it reads 0x4154_5511, whose field
``depth`` (bits 7 to 4) gives the table's size.

As for 1.1, the power and drop figures rest on the plan's SRAM power, and
every slack on a path through a macro on the kit's typical-only SRAM views.
The derivative's drop with the kit's SRAM figure has not been run.

Release 1.4
~~~~~~~~~~~

Release 1.4 changes only the derivative's top, by an ECO stage on the routed
1.3 top (plan, section Release 1.4). The pins, their order and shapes, the
outline, the bumps, the clock tree and every 1.3 cell's place are those of
1.3, as sign-off's frozen check shows, so the top drops into a 1.3 floorplan
unchanged. The partition and its views are those of 1.3.

* ``ID`` reads 0x4154_5511: ``depth`` is 1, so the table holds 1,023
  segments. The 511-segment unit reads 0x4154_5501 as before. The value is a
  constant, the same in the first access after either reset.
* Every output port's slew at SS is within 320 ps in both modes, held by the
  top's SDC (``set_max_transition 320`` in ``atu_top_func.sdc`` and
  ``atu_top_shift.sdc`` of the hand-off) and read by sign-off. The worst is
  245.4 ps at ``scan_out[43]``, an output that was under 250 ps in 1.3 and
  takes no repeater. The 80 outputs over 250 ps in 1.3 (45 scan outputs and
  the 35 west-edge outputs of the register file) now read 28 to 164 ps.
* 148 repeaters stand on those nets, 76 cells of the ``ID`` change beside the
  register file, and six gates are gone. The 35 west-edge outputs cross the
  keep-out's gaps on M6 alone at twice the M6 spacing, so no wire of the unit
  uses a reserved M7 track.
* The top's sign-off figures: setup +89.1 ps at SS, hold +18.8 ps at FF,
  static drop 1.47% on ``VDD`` and 1.45% on ``VSS``, 242.2 mW at full rate
  (run record "Release 1.4: ECO of the derivative's top"). Flat timing of
  both levels reads setup +80.0 ps and hold +16.3 ps, insertion 474.6 ps and
  skew 65.1 ps at SS.

The released 511-segment tops (1.0, 1.1 and the 1.2 GHz grade) are frozen.
Their port slews are not bound by any limit and reach 674 to 688 ps at the
worst scan outputs (run record "Release 1.4: ECO of the derivative's top",
section Slew at the output ports), so a chiplet that takes their pins should
allow for it.
