DRC closure of both levels
==========================

The first sign-off of the top failed ``drc`` on two rules (run record "Sign-off
of the top"). Both come from supply vias that the grid generator places by the
technology LEF, whose rules are looser than the deck's. Both are fixed by one
step after ``pdngen`` at each level (``flow/supply_vias.tcl``), which takes the
offending vias out, checks that none is left and that every SRAM keeps vias on
both rails. ``make lookup-supply-vias-bad`` and ``make top-supply-vias-bad``
add one bad via of each kind to a copy of the grid, and the step refuses it.

M4.S.2 at the SRAM pin edges
----------------------------

The 62 markers stood in pairs of edges 37 nm apart, overlapping by 12 nm in y,
at the west pin edge of the east record macro of every partition (partition
x 108.888 and 108.925 um). A clipped run of the deck on the partition's GDS
(x 104 to 114 um, all rows) gave 52 M4.S.2 and 52 M4.S.3 markers there, and
the shapes at one of them were:

.. code-block:: text

   M4    atu_lookup   (106.593,72.048;108.888,72.072)   router's wire over the pin
   M4    VIA_VIA45    (108.925,72.036;108.971,72.060)   grid via's M4 enclosure
   V4    VIA_VIA45    (108.936,72.036;108.960,72.060)
   M5    atu_lookup   (108.864,0.787;108.984,93.381)    core grid strap

The SRAM's signal pins are 24 nm squares at x 0 to 0.024 um of the macro, and
its M4 supply bars start at x 0.048 um in line with some of them, so a grid
via on a bar next to the pin edge stands 37 nm from the end of the wire that
the router lays over the pin. The deck wants 40 nm tip to tip, the LEF's M4
spacing is 24 nm. The east record macro's pin edge (x 108.864 um) happens to
lie under an M5 strap of the core grid (offset 0.3 um, pitch 5.4 um), so its
109 vias there all broke the rule. On the other six macros the nearest grid
via was 136 nm or more from the pin end.

The step takes out every supply via with M4 in it that lies within 50 nm of
any SRAM's pin column, on all seven macros. It removed the 109 vias of the
east record macro. Every SRAM keeps vias on both rails:

.. list-table::
   :header-rows: 1

   * - Macro
     - VDD vias
     - VSS vias
   * - ``fakeram_32x46`` (level 6)
     - 14
     - 15
   * - ``fakeram7_64x21`` (level 7, each)
     - 14
     - 15
   * - ``fakeram7_128x64`` (level 8)
     - 84
     - 84
   * - ``fakeram7_256x34`` (level 9)
     - 110
     - 110
   * - ``fakeram_256x128`` (records, west and east)
     - 327 and 327
     - 440 and 330

The router's signal wiring did not move (the partition's wire length and
slacks read the same in sign-off), and the clipped deck run on the new GDS
shows no M4.S.2 or M4.S.3 marker.

V7.M7.EN.1 at the keep-out
--------------------------

The two markers were the last cuts of two M7-M8 via arrays at the keep-out's
south edge, 6 nm from the end of their M7 strap against 11 nm. The M7 straps
stop 0.1 um short of the keep-out, and where such an end lies inside an M8
strap of the same net, ``pdngen`` cuts the via array down to the overlap
(1.324 um of the 1.6 um strap). That happened at all 41 VDD strap ends along
the south edge. The VSS straps that start at the north edge overlap their M8
strap by 12 nm and got no via, and the east and west edges run parallel to the
straps. The step takes out every M7-M8 via shorter than its M8 strap, wherever
it stands. It removed the 41 at the south edge; only M8 and M9 cross the
keep-out, as before.

Draws of the DRC
----------------

The deck runs on a sample of windows (36 of the partition's 130, 314 of the
top's 1,568). After the fixes, the ``drc`` group ran on the default draw and on
three other seeds at each level, each with its own output folder.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Result
   * - partition
     - default (sign-off run)
     - 36 of 130
     - pass
   * - partition
     - ``--seed 2``, ``3``, ``4``
     - 36 of 130 each
     - pass, pass, pass
   * - top
     - default (sign-off run)
     - 314 of 1,568
     - pass
   * - top
     - ``--seed 2``, ``3``, ``4``
     - 314 of 1,568 each
     - pass, pass, pass (38 min each at 5 cores)

No draw found a marker in a rule that the kit's own blocks do not break, so no
third class was found. The eight draws cover at most 1,400 of the top's
windows with overlaps, so the die is not checked whole. The top's sign-off
run on the fixed layout failed only because the two rows of
``signoff/pending`` had nothing left under them; the rows were removed:

.. code-block:: text

   pass deck ran 258 rules; markers in .../signoff/atu_top/drc/violations.txt
   fail pending/rule/M4.S.2 nothing fails under the pending row atu_top:drc:rule/M4.S.2: remove the row
   fail pending/rule/V7.M7.EN.1 nothing fails under the pending row atu_top:drc:rule/V7.M7.EN.1: remove the row

Margins
-------

Hold. The top's worst hold at sign-off was +3.2 ps at FF, from
``port4_req_addr[36]`` into ``u_lookup4``, while the layout flow read +10.2 ps.
Both time the same port budget (0 ps minimum input delay against the mean clock
arrival), but sign-off loads one corner a run and takes the reference register
closest to that corner's mean (``u_port_counters.count_low[12]``), while the
layout sessions load SS and FF together and take the one closest to both
(``u_fault_log.entry_addr[0][38]``). At FF the two clock pins differ by about
7 ps. The top's ECO now repairs hold to 20 ps in place of 10 ps. It took two
rounds, and a timing-only sign-off run of that layout read hold +12.5 ps at FF
(``port4_req_addr[43]``) and setup +63.0 ps at SS.

IR drop. The drop of the top, 1.48% on VDD and 1.45% on VSS, is worst inside
the partitions at their rows farthest from the M6 pins (0.6896 V against
0.700 V in ``u_lookup4``). The partition's own run with ideal M6 pins reads
0.48%, and the top's own rows read about 0.86%, so about 1% is spent in the
top's mesh before the partition pins, mostly in the one-track M7 straps
(5.12 um pitch) that keep the reserved M7 tracks free. Wider M7 straps would
take signal tracks over the partitions, and a denser partition grid needs the
partition rebuilt and signed off again, so neither was done in this pass. The
SRAM power of the plan and the bump model are unchanged.

Correction, made with the 1,023-segment derivative: the top's run holds no
cell of a partition. Its voltage file lists one entry for each partition
instance, at the instance's centre, and the partition's
abstract has only its M6 straps as supply pins. The 1.48% is therefore taken
in the top's mesh up to the partition straps, not inside the partitions, and
the drop through both levels is at most 0.48% + 1.48% = 1.96% (plan, section
Power and IR drop).
