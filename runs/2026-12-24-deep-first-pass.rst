Derivative 1.3: first pass of the 1,023-segment unit
====================================================

The derivative is the 1.1 unit built at ``ATU_DEPTH=1023`` and 1.0 GHz, as
two more levels, ``atu_lookup_deep`` and ``atu_top_deep``. ``flow/deep.mk``
runs the released scripts into ``build/lookup_deep``, ``build/top_deep`` and
``build/synth/atu_*_deep`` with the derivative's settings in the environment.
The partition has a floorplan script of its own (``flow/deep/floorplan.tcl``),
and the top takes its outline from the partition's abstract. This record
covers the trial at placement, four routed passes, the sign-off runs and the
project's own checks. The plan's section Derivative 1.3 gives the design.

Commits 210f268, 5f06221, 7c67f6b, 8007cbb, adba5c7, f4b827c and fd66d3f
named below were made on working branches and reached main as cherry-picks
under other hashes. The layouts signed off here are therefore also named by
their DEF hashes: ``c29d8d8b25329aea`` for the partition and
``780057adb5c63534`` for the top.

Partition floorplan
-------------------

The trial synthesis (commit 210f268) gave 12,311 cells and 4,802 registers,
1,907 um2 of cells beside the 7,295.9 um2 of the eleven macros. Placed with
scan flops, taps and repair buffers the cells and taps take 2,669 um2, so 52%
utilization needs

    (2,669 + 7,296) / 0.52 = 19,163 um2 of core

The aspect is set by the top. With two rows of four partitions, 10.08 um
channels, 8.064 um margins and a spine of the keep-out plus two 10 um gaps,
the top is 2:1 when the partition is about 33 um wider than tall (spine/2 -
3.5 um). A flatter partition leaves spare height in the spine, a taller one
widens the margins. The outline is 157.248 x 124.2 um (364 steps of 0.432 um,
eight sites each, by 456 rows of core), 19,530 um2 of die and 19,254 um2 of core, and
the placed partition measures 51.8%.

The eleven macros are found by master and generate index. The four record
macros stand against the north edge, two at each side edge, turned upside
down so that their address pins lie at their foot (near the level 10 compare)
and their read data near the north edge and the response pins. The outer macro
of each pair keeps a 6 um pin channel. Turned over, a macro's M4 pins meet
their tracks only half a 2.16 um grid step off the grid, so the records stand
at y = 37.8 um. The bound macros follow the search order along the south edge
from the west: level 6, level 7 (two macros back to back), level 8 under the
west records, then level 9 and the two level 10 banks in the bay between the
pairs, with 8 um channels between facing pin edges. The fabric pins lie over
the bay on the north edge, and the 171 spine-side pins in the east 24 um of
the south edge.

Top floorplan and keep-out
--------------------------

At 6% of a 675 x 338 um die, a 44 um tall keep-out would be 311 um wide. It
is centred on the channel between the first two columns, so it would end 6.8
um short of the east edge of partition 1, whose spine-side pins need 24 um.
The derivative gives the keep-out a height of its own
(``TOP_KEEPOUT_HEIGHT``, 44 um unless set). At 52 um it is 263 um wide and
ends 30.8 um before that edge. The spine is then 73.2 um and the gaps 10.6 um,
with the 8.064 um margins of 1.0.

The first routed pass left three router violations, all at the keep-out's
lower corners on M2:

.. code-block:: text

   violation type: Corner Spacing
   	srcs: net:VDD obstruction:
   	bbox = (301.8520, 142.8390) - (301.8700, 142.8400) on Layer M2
   violation type: Lef58EolKeepOut
   	srcs: net:VDD obstruction:
   	bbox = (38.8260, 142.8390) - (38.8520, 142.8400) on Layer M2

The keep-out's lower edge lay 1 nm above an M2 rail of the rows beside it.
Both edges of the keep-out are symmetric about the spine centre (168.84 um),
so its height decides how close they come to the rails, which repeat every
0.27 um. A height that is a whole number of 0.54 um steps puts both edges
0.09 um from the nearest rail centre. The derivative takes 52.38 um, and the
keep-out is 261 x 52.38 um (13,671 um2, 5.99% of the die) at x 39.85 to
300.85 um and y 142.65 to 195.03 um, with 10.4 um gaps. The second pass had
no router violation at either level.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Partition
     - 157.248 x 124.2 um, 19,530 um2 (core 156.384 x 123.12 um, 19,254 um2)
   * - Top
     - 675.36 x 337.68 um, 228,056 um2, 2:1
   * - Keep-out
     - 261 x 52.38 um, 5.99%, centred on the channel between columns 1 and 2
   * - Spine, gaps
     - 73.152 um, 10.39 um above and below the keep-out
   * - Channels, margins
     - 10.08 um, 8.064 um
   * - Partition 1 spine pins past the keep-out's east end
     - 6.4 um

Trial at placement
------------------

The partition placed at +158.3 ps at SS with ideal clocks (commit 210f268),
TNS 0, no global route overflow. The worst paths by class on the placed
partition of commit 7c67f6b (``make deep-partition-classes``), level by level
up to the records, show each SRAM address step 176 to 215 ps inside the
period and the rank far inside it:

.. code-block:: text

   address of level 7     slack   195.9 ps  g_sram_level[6].u_level.data_stage[48] -> level 7 u_macro_low/addr_in[0]
   address of level 8     slack   176.5 ps  g_sram_level[7].u_level.data_stage[67] -> level 8 u_macro/addr_in[0]
   address of level 9     slack   205.0 ps  g_sram_level[8].u_level.data_stage[44] -> level 9 u_macro/addr_in[0]
   address of level 10    slack   214.5 ps  g_sram_level[9].u_level.level_bound[31] -> level 10 g_bank[1] u_macro/addr_in[0]
   address of records     slack   461.4 ps  g_sram_level[10].u_level.data_stage[8] -> u_record.g_macro[2] u_macro/addr_in[7]
   record read data       slack   420.6 ps  u_record.g_macro[0] rd_out[71] -> u_move_buffer.g_entry[4].upper_value[36]
   spine inputs           slack   211.0 ps  upd_data[30] -> u_ingress.data_q[30] (560 ps budget)
   spine outputs          slack   187.9 ps  u_level1.stage_out[79] -> evt_accept (560 ps budget)

The partition was routed on that result.

Spine budgets
-------------

Flat timing of the first routed pass (commit 5f06221, ``func``, SS, the
partitions with a 500 ps spine budget) gave the worst path of each class:

.. code-block:: text

   partition internal             slack    195.8 ps
   partition SRAM address         slack    199.9 ps   u_lookup3 level 8 address
   fabric input to partition      slack    156.2 ps
   partition to fabric output     slack    243.3 ps
   top into partition (spine)     slack    377.4 ps   broadcast -> u_lookup4 ingress
   partition out to top (spine)   slack    307.7 ps   fault record -> u_fault_log
   top internal                   slack     87.9 ps   u_update_engine segment end
   pclk to clk crossing           slack    764.3 ps
   clk to pclk crossing           slack    776.2 ps
   scan input in func             slack     32.8 ps
   scan output in func            slack    -16.8 ps   scan_out[13], with the fabric budgets

The routed partition used 218 ps from a spine pin to its register and 244 ps
from a register to a spine pin, so the top used 355 ps into the partitions
and 399 ps out of them (285 and 360 ps at 511 entries). With 500 ps the top's
side kept 81 ps on the outputs and the partition's 227 ps. A spine budget of
560 ps each way splits the margins about evenly (outputs 167 ps in the
partition, 141 ps at the top; inputs 193 ps and 205 ps). The die-edge budgets
stay at 430 and 480 ps, since the margins and port buffers are those of 1.0.
The scan ports take 200 ps outside the unit in ``func``, as in the 1.2 GHz
grade, because the west chains cross the 675 um die. The sign-off
configurations give each budget with its reason.

Sign-off of the partition
-------------------------

The first run (commit 8007cbb) failed only the bench and what rests on it
(coverage, mutants, gate simulation, power and drop), and the record, which
had no row yet. The 511-entry bench waits 600 cycles for the ports, and the
table clear takes 1,051. With the
benches of the derivative merged (commit adba5c7), on the layout of commit
7c67f6b:

.. code-block:: text

   SIGNOFF PASS atu_lookup_deep: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed

Setup +170.3 ps at SS, hold +15.4 ps at FF, drop 0.49%, 29.0 mW at full rate
(the eleven macros 19.7 mW with the plan's energy per access), no DRC
violation.

Sign-off of the top
-------------------

The second pass's top (layout of commit 7c67f6b, run at f4b827c) passed every
check but one:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst pclk_registers37435/A 0.3339 ns (at most 0.32)
   SIGNOFF FAIL atu_top_deep (not signed off): 28 passed; failed: electrical

The pclk pin is on the west edge and the APB registers east of the keep-out,
so the pclk trunk runs one wire of about 271 um across it, 54 um longer than
in 1.0, and the gaps hold no rows for a repeater. The clock tree script now
gives a trunk across a keep-out wider than 230 um a relay buffer in the
channel just north of the keep-out's centre (commit fd66d3f). The released
tops, with their 207 um keep-out, take no relay and rebuild unchanged.

Third pass and sign-off
-----------------------

The third pass (commit fd66d3f) rebuilt the top from its clock tree on. The
relay stands at (169.2, 209.3) um, and the pclk registers' insertion is 277.0
ps at SS with 2.7 ps of skew. The top's global route at the routing stage
showed an overflow of 32 (27 on M6) in 15 routing cells, all in a strip
along the north edge of the spine (y 199.5 to 206.3 um), seven of them around
the channel between the second and third columns, where the clk trunk comes
down beside the spine-side pins of partitions 1 and 2. None lies in a gap,
and detailed routing ended with no violation. Both levels then signed off:

.. code-block:: text

   SIGNOFF PASS atu_lookup_deep: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS atu_top_deep: 29 passed; not applicable: lock, frozen, antenna, faults, record
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3939 s
           note: the deck ran on 463 of the die's 2312 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (5f06221)
     - Second pass (7c67f6b)
     - Third pass (fd66d3f)
   * - Spine budget, keep-out height
     - 500 ps, 52 um
     - 560 ps, 52.38 um
     - 560 ps, 52.38 um
   * - Partition, routed (flow): setup SS, hold FF
     - +195.8, +16.4 ps
     - +168.9, +15.8 ps
     - as second pass
   * - Top, routed (flow): setup SS, hold FF
     - +87.9, +20.0 ps
     - +159.6, +20.0 ps
     - +134.2, +20.0 ps
   * - Router violations, partition and top
     - 0, 3
     - 0, 0
     - 0, 0
   * - Sign-off, partition
     - bench of 511 entries: FAIL
     - PASS: setup +170.3 ps, hold +15.4 ps, drop 0.49%, 29.0 mW
     - as second pass
   * - Sign-off, top
     - not run
     - FAIL electrical: pclk slew 333.9 ps (limit 320)
     - PASS: setup +140.7 ps, hold +4.0 ps (FF), drop 1.77% (VSS 1.73%), 241.8 mW
   * - Flat timing: setup SS, hold FF
     - top internal +87.9 ps, scan output -16.8 ps with the fabric budgets
     - not run
     - +134.2 ps, +16.3 ps

The drop limit of ``atu_top_deep`` is 3.0% on the total. The top's run reads
its mesh down to the partitions' pins (1.77%), and the partition's own grid
adds 0.49%, so the total is 2.26%. The unit draws 241.8 mW at full rate, of
which the eight partitions take 232.1 mW. The bench measured a
latency of 17 clocks, 100% lookup rate, 50% while an update runs and 2,204
cycles for the longest update.

Flat timing of the third pass by class (``make deep-flat-classes``,
``func``, SS):

.. code-block:: text

   partition internal             slack    168.9 ps  u_lookup6 level 7 data_stage[52] -> level 8 u_macro/addr_in[0]
   fabric input to partition      slack    184.1 ps  port3_req_addr[32] -> u_lookup3/u_ingress.stage_out[61]
   partition to fabric output     slack    207.2 ps  u_lookup0/u_translate.rsp_fault -> port0_rsp_fault
   top into partition (spine)     slack    386.5 ps  u_update_broadcast.stage2[2] -> u_lookup0/u_ingress.op_q[2]
   partition out to top (spine)   slack    241.9 ps  u_lookup4/u_events.flt_code[1] -> u_fault_log.in_code[9]
   top internal                   slack    134.2 ps  u_update_engine.insert -> u_update_engine.read_pos[9]
   pclk to clk crossing           slack    767.8 ps
   clk to pclk crossing           slack    775.2 ps
   scan input in func             slack    206.6 ps  scan_in[69] -> u_lookup4/u_ingress.slot_dst[0]
   scan output in func            slack    185.6 ps  u_lookup1/u_translate.host_addr[8] -> scan_out[18]

The worst top path is the update engine's 10-bit position arithmetic, which
at 511 entries was 9 bits.

Own checks of the third pass (``make deep-checks``), all passing:

.. code-block:: text

   FAIL outline: die 157.248 x 124.200 um, target 126.144 x 93.96 um   (bad case, as required)
   FAIL 88 SRAMs found, 56 expected                                     (bad case, as required)
   flat_timing func SS: pass     func SS setup worst 134.2 ps, hold worst 44.3 ps
   flat_timing func FF: pass     func FF hold worst 16.3 ps
   flat_timing shift SS/FF: pass
   clock_tree SS insertion 459.9 ps, skew 63.7 ps; FF insertion 286.6 ps, skew 39.8 ps
   XCHECK PASS (synthesized and routed netlists of both levels, ATU_DEPTH=1023)
   SCAN SHIFT PASS: 16 chains (partition), 144 chains (top), routed netlists
   PASS manufacturability rules: 0 violations at both levels
   PASS utilization: 51.8%; check_top_floorplan: pass
   check_gaps: pass (235 and 188 nets at the fullest cuts, limits 340 and 339)
   PASS SLVT 0.0% partition, 5.7% top, 0.7% of 158821 cells over the unit

Cells of the final layouts (without fill, tap and decap cells, synthesized
with the 560 ps spine budget) and area:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed
     - Routed
     - Cell area (um2)
   * - Partition
     - 12,430
     - 13,831
     - 17,410
     - 2,881
   * - Top
     - 14,145
     - 17,234
     - 19,541
     - 3,142

``make deep-handoff`` wrote the views of both levels to
``build/handoff_deep``.

Fourth pass: denser M7 straps, a trial
--------------------------------------

The top's reading is its own share of the drop (plan, section Power and IR
drop), and ``make deep-ir-share`` on the third pass fails:

.. code-block:: text

   FAIL IR share VDD: atu_lookup_deep 0.494 %, atu_top_deep 1.773 % (each at most 1.5), both 2.267 % (at most 3.0)
   FAIL IR share VSS: atu_lookup_deep 0.474 %, atu_top_deep 1.731 % (each at most 1.5), both 2.205 % (at most 3.0)

As in the 1.2 GHz grade, the drop is worst at the partition straps, so a
trial halved the top's M7 strap pitch to 2.56 um (``TOP_M7_PITCH``) in a
build of its own. The partition rebuilt to the same DEF (c29d8d8b25329aea).
The top's flow timing read +73.6 ps at SS and +20.0 ps hold at FF, and the
own checks passed: flat setup +79.2 ps (``scan_out[26]``) and hold +16.3 ps,
insertion 472.1 ps and skew 62.5 ps at SS (294.0 and 45.7 ps at FF), 144
scan chains, 0 rule violations, gaps 242 and 185 nets, SLVT 2.4% at the top
and 0.3% over the unit. Its whole sign-off run passed every check but three
that the trial's build folder could not serve: ``levels`` and the power it
feeds (the partition's report was copied in and not accepted, so the power
counted 9.7 mW without the partitions, and the drop of 0.37% is not a
measurement), ``rebuilt`` (the power sources were not written in that
folder) and ``record``. The released scripts stay at 5.12 um for the
derivative until a whole run of both levels measures the trial's drop, and
the miss is listed in ``signoff/pending``.

Released levels
---------------

Each change to a script of the released levels reads a setting whose default
keeps the released behaviour, or takes effect only beyond the released
keep-out. After each one, ``make THREADS=6 all eco-final fast-all`` rebuilt
the released levels. Only the stages whose script changed ran again (top
floorplan, top clock tree), and their databases and every DEF came out
identical:

.. code-block:: text

   6610f2a976d369c7  build/lookup/final.def
   6ecaef1f69f99c96  build/top/final.def
   bada8caaf76e2209  build/eco/top/final.def
   65b02ad2f0bb67a0  build/lookup_fast/final.def
   10e0916fb956fb04  build/top_fast/final.def

Not checked
-----------

- DRC ran on the default draw only: 42 of the partition's 208 windows and
  463 of the top's 2,312.
- The top's own IR share is over 1.5% (1.77%), and the trial with denser M7
  straps has no valid drop figure yet.
- Hold at the top is +4.0 ps at FF in sign-off, where the flow's two-corner
  session read +20.0 ps and flat timing +16.3 ps. It passes, but with less
  margin than 1.0 (+12.5 ps).
- The placed top read -196.9 ps (``scan_out[73]`` from ``u_lookup4``), with
  the partition view's clock latency against an ideal top clock. That path
  met once the tree stood: the top's worst path read +41.2 ps after the tree,
  and this class +185.6 ps in flat timing.
- The top's sign-off run lists four surviving mutants (9, 25, 102 and 109)
  within the check's bar; they need better tests.
- Scan capture mode and fault coverage, as for 1.0.
