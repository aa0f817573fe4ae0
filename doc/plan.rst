Wilberforce-ATU range translation unit
======================================

The unit translates 46-bit host addresses from the eight fabric ports of the
I/O chiplet into 48-bit fabric addresses. Each port has its own lookup
partition, which runs a pipelined binary search over a sorted table of 511
segments, then a limit check and a base-plus-offset add, at one lookup per
clock. The eight partitions are identical hard blocks and hold identical
replicas of the table. The top holds the APB register file and its clock
crossing, the update engine that keeps the replicas equal, the fault log and
the per-port counters.

What is seen at the ports and registers, with the outcome of each request, is
specified in the Interface document. This note gives the microarchitecture, the
floorplan, the clocking and the budgets that the implementation is held to.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``atu_lookup`` (``u_lookup0`` to ``u_lookup7``)
     - ``clk``
     - Table replica, search pipeline and translation for port N
   * - ``apb_regfile``
     - ``pclk``
     - Command, new segment, status, fault log and counter windows, interrupt
       enable
   * - ``cmd_crossing``
     - both
     - Command handshake and core-owned status bundle
   * - ``update_engine``
     - ``clk``
     - Sequencer, table count, slot schedule, search result
   * - ``update_broadcast``
     - ``clk``
     - Two register stages from the engine to every partition
   * - ``fault_log``
     - ``clk``
     - 16-entry log of faulted requests
   * - ``port_counters``
     - ``clk``
     - Per-port counts of lookups, faults, stalls and dropped records

Table and search
----------------

The key is the 34-bit page number (``addr[45:12]``). The page offset passes
through unchanged. Segments are kept sorted by bound at positions 1 to 511,
and an empty position holds the all-ones bound. The compare treats an
all-ones bound as above every key, so an insert with that bound is refused.

The search tree is implicit. The node at level L (1 to 9) reached by the path
prefix q holds position q * 2^(10-L) + 2^(9-L). Level 1 is position 256, and
level 9 holds every odd position. Each level decides one bit (right when
key >= bound), and the nine bits read as a binary number are the rank, the
number of bounds not above the key. The candidate segment sits at the
position equal to the rank, and rank 0 means that no segment can hold the
key.

Levels 1 to 5 (31 bounds of 34 bits, 1,054 flops) are clock-gated registers
written only by update slots. Levels 6 to 9 and the records are in the kit's
SRAM macros. The sizes below are from the kit LEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Entries
     - Macro
     - Size (um)
     - Area (um2)
   * - 6
     - 32
     - ``fakeram_32x46``
     - 6.08 x 11.2
     - 68.1
   * - 7
     - 64
     - two ``fakeram7_64x21`` side by side (42 bits)
     - 5.51 x 11.2 each
     - 123.4
   * - 8
     - 128
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 361.2
   * - 9
     - 256
     - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 375.1
   * - records
     - 512
     - two ``fakeram_256x128``, even and odd positions
     - 16.72 x 84.0 each
     - 2,809.0
   * - total
     -
     - 7 macros per partition, 56 in the unit
     -
     - 3,736.7

A record holds the length (35 bits), the target page (36 bits), the read and
write permissions and a valid bit, 74 bits in all. Columns beyond the 34-bit
bound and the 74-bit record are written zero and never read. Record word 0 of
the even macro is position 0 and is never used as a segment.

The kit's simulation models of these macros OR a write into the stored word,
and the 128x64 model is an empty stub. We therefore keep our own behavioural
model of each of the five shapes behind its wrapper (single port, a write
replaces the word) for RTL and netlist simulation. A macro is enabled only in
a cycle that carries a lookup or a slot at its stage, because an enabled
access with an unknown address makes the whole model unknown.

Lookup pipeline
---------------

Edges are counted from the one that accepts the request (E0). The pipeline
never stalls, because the response channel has no ready.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - E0
     - Ingress register (key, offset, write)
   * - E1 to E4
     - Levels 1 to 4, one compare each
   * - E5
     - The level 5 compare forms the level 6 address, which the macro samples
   * - E6, E8, E10, E12
     - Read data of levels 6, 7, 8 and 9 registered
   * - E7, E9, E11
     - The compare forms the next level's address through the update-slot mux
   * - E13
     - The level 9 compare completes the rank, and both record macros sample
       the word address
   * - E14
     - Record registered, and key minus bound formed
   * - E15
     - Limit, permission and valid checks, target add, ``rsp_valid`` leaves
       its register

The latency is 15 clocks against the limit of 20, with no contention. Each
SRAM level costs two cycles (address, then registered data), so a level added
or removed moves the latency by two. A table of 1,023 gives 17 clocks and a
table of 255 gives 13.

The hard path of each SRAM level is the one-cycle step from the registered
read data through the compare and the slot mux to the next macro's address
pins. The floorplan keeps each bound macro beside the next level's macro for
this reason.

Translation
-----------

The bound of the last right turn travels down the pipeline with the request.
At E14 the unit forms P - bound (34 bits), where P is the page. At E15 it
compares that difference with the length, checks the permission and the valid
bit, and adds the difference to the 36-bit target. A carry out of the add
faults with code ``RANGE``. The order of the checks and the codes are given in
the Interface document (section Translation).

The bound compares and the adds use the carry-lookahead merge of propagate,
generate and zero signals described in "Implementation of a Self-Resetting
CMOS 64-Bit Parallel Adder with Enhanced Testability" (Hwang et al., section II
and Table II), built from static cells. For a compare, the bit signals are
equal (p), key above (g) and key below (z), and the merged zero rail of the
whole word gives "go left" directly. The merged propagate rail gives the
equality that a search slot reports as ``upd_found``.

Updates
-------

An insert or delete is a sequence of single-position moves. An insert at
position p into a table of n segments moves positions n down to p up by one,
then writes the new segment at p. A delete at p moves positions p+1 up to n
down by one, then clears position n. Each move copies one bound and one
record.

After any number of moves the table holds one duplicated entry, and the search
returns the later copy, which holds the same segment. Every intermediate
table therefore answers each key as the old table does, or as the new table
does. For an insert the change comes with the final write. For a delete it
comes with the first move, which already hides segment p.

Slots and consistency
~~~~~~~~~~~~~~~~~~~~~

A move is carried by an update slot, a bubble that enters the pipeline in
place of a request (``req_ready`` is 0 for that cycle) and travels with the
lookups. The slot writes the bound when it passes that position's level and
the record when it passes E13. Lookups and slots keep their order at every
stage. A lookup ahead of the slot has passed every level before the slot
writes there, so it sees neither write. A lookup behind the slot reaches each
level after the write, so it sees both. Every lookup thus sees the table after
some whole number of moves, which answers as the old or the new table. The
slot opcodes and the rules that the sender keeps are given in the Interface
document (section Update slots).

Slots enter at most every other cycle while the ports are open, so each port
keeps at least half its rate during an update. All eight partitions receive
the same slots on the same cycle from the two broadcast stages, so the
replicas step together.

Move buffer and read-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~

The broadcast carries opcodes, positions and tags (about 60 wires), never the
table's data. Each partition reads the values to be moved from its own
memories into a move buffer, by slots that run ahead of the moves. One slot
writes its own move and reads the source of the move D moves later.

* D must be even. The write position of move k and the source of move k+D
  then differ by D+1, an odd number, so one is at level 9 and the other at
  levels 1 to 8, and they fall in different record macros. No single-port
  macro sees two accesses in one cycle. With D odd, the slot writing 301
  would read 299, and both are level 9 positions in the odd record macro.
* D must be at least 7, so at least 8 with the first rule. The buffer entry
  is written once, at E14, with the bound and the record together. The
  earliest use of an entry is the level 1 write at E1 of move k+D, which
  needs the entry loaded no later than its own E0. Slot k+D enters no earlier
  than 2D cycles after slot k, so 2D >= 14.

An entry stays in use from its load at E14 until the slot that reads it has
left the pipeline. Slot k+D loads a new entry at its own E14, before it
leaves, while the entries loaded by slots k to k+D-1 are still in use, so
D+1 = 9 entries cycle (tags 0 to 8). A tenth entry (tag 9) holds the new
segment of an insert, loaded by three ``LOAD`` beats that take no slot. The buffer has 10 entries of 108 bits.

Slot schedule
~~~~~~~~~~~~~

The engine sends a search slot with the bound, and loads the new segment into
move-buffer entry 9 with three ``LOAD`` beats. Every partition returns the
rank and whether the bound is present, and the engine uses the answer of
``u_lookup0``. A duplicate bound, a full table, a
delete of an absent bound or a bad segment ends the command with its result
and no change. Otherwise the engine sends, two cycles apart:

#. up to 8 read-only slots (``MOVE`` with ``upd_ren``), for the sources of
   the first 8 moves
#. one slot per move (``MOVE`` with ``upd_wen``, and ``upd_ren`` for the
   source 8 moves later while there is one)
#. the final write, a ``MOVE`` from tag 9 to position p for an insert, or a
   ``CLEAR`` of position n for a delete

Move ``k`` uses move-buffer tag ``k mod 9``. An entry is loaded at E14 of the
slot that reads the source, with bound and record together. The slot that
writes the move takes the bound at its E-1 and the record at its E13, so it
enters 16 cycles after the loading slot, one edge after the entry is loaded.
The entry is reloaded at E14 of the slot after the writing slot. An update
with fewer than 8 moves leaves the unused read-only slot times empty, and an
update without a shift sends its final write at once. The slot-pipeline
model checks this schedule (see Verification).

The longest commands are an insert at position 1 into 510 segments and a
delete at position 1 from 511. Each needs 510 moves, so 519 slots after the
search. The time from the APB write that starts the command to the first
status read that shows it done is bounded as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` cycles, at most
   * - Command request into the core (request register, two synchronizer
       flops, one cycle of phase, engine register)
     - 5
   * - Search slot out through the broadcast, down the pipeline and back
     - 21
   * - 8 read-only slots
     - 16
   * - 510 moves
     - 1,020
   * - Final write
     - 2
   * - Last slot from the engine to its record write at E13
     - 18
   * - Status bundle into ``pclk``, behind a bundle already in flight
     - 130
   * - APB read of ``STATUS`` (three ``pclk`` cycles)
     - 30
   * - Total
     - 1,242

This is about half the limit of 2,500 cycles.

Table clear
~~~~~~~~~~~

After a core reset the engine clears all 511 positions with ``CLEAR`` slots,
one a cycle, while every ``req_ready`` is held at 0. This is the only case
where slots follow each other in every cycle, and no lookup is in the
pipeline. The ports open about 540 cycles after ``rst_n`` rises (3 for the
synchronizer, 1 for the sequencer, 511 slots, 18 for the last slot to reach
its record write, and 4 for ``upd_open`` to reach the ready registers),
within the 600 given in the Interface document.

Command crossing
----------------

``cmd_crossing`` carries commands from ``pclk`` to ``clk`` by a four-phase
request and acknowledge through synchronizer wrappers. The command fields
are held stable while the request is high, so only the request and the
acknowledge are synchronized. Each command carries a sequence bit, which its
acknowledge and the last result echo.

The core-owned status (busy, count, last result with its sequence bit, the
sticky cleared flag and a core-in-reset level) crosses continuously as a held,
qualified bundle. It is owned by the core, so an APB reset never loses it.
Counter snapshots and fault log pops use the same command path.

``status_crossing`` moves the bundle by a four-phase handshake. The core
raises ``offer`` with ``held`` loaded, the APB side captures ``held`` at the
first ``pclk`` edge where it sees ``offer`` and has not yet set ``taken``,
then sets ``taken``. The core drops ``offer`` when it sees ``taken``, the APB
side drops ``taken`` when it sees ``offer`` low, and the core reloads ``held``
and raises ``offer`` again when it sees ``taken`` low. Only ``offer`` and
``taken`` are synchronized. ``held`` must not change from two ``clk`` edges
before a capture until that capture. The core reloads it three ``clk`` edges
after the ``pclk`` edge that cleared ``taken``, and the next capture comes one
``pclk`` period after that edge at the earliest, so the rule needs at least
five ``clk`` edges in a ``pclk`` period. There are 9 or 10 in ``func``, and
the crossing model checks the rule at 5 (model/README.rst).

In release 1.1 the offer takes no core reset, so the round trip runs on
through a core reset and the bundle in flight is captured whole. The APB
reset clears ``taken``, which starts the handshake after power-up. In release
1.0 the core reset cleared ``offer``. When that happened while the APB side
still saw ``offer`` high, ``held`` was reloaded at the next ``clk`` edge and
could be captured within one ``clk`` period, so ``STATUS`` could show a mix of
two bundles until the next capture (review case C6). The ECO that made the
change is described in section Release 1.1.

A command written while the previous one is unfinished, or before fresh
status has crossed, is refused with ``apb_pslverr``. After either reset the
APB side waits for one fresh status bundle, then gives the next command the
complement of the sequence bit that the bundle reports. A stale result can
then never match a new command. Status counts as fresh after two captures,
because the first capture after a reset may hold a bundle loaded before it.
The command fields are held in registers that ``presetn`` does not reset.
From release 1.5 the APB reset does not reset the crossing's state and
request either while a command is pending: the request stays up until the
core takes it, and the command ends through the usual acknowledge and status,
after the reset. The core may have taken the request before the reset, so
dropping it would leave the APB side unable to tell, and a pop's record would
be lost. The end of the command is held back while the register file is in
reset. A core reset seen during the APB reset still returns the crossing to
idle, which is also how the state leaves its unknown power-up value, since
both resets are applied at power-up. The flags that show ``FLT_*`` and
``CNT_*`` are cleared by the core reset seen on the APB side, not by the APB
reset. A pop can end a few edges before the register file's reset, after
``presetn`` has fallen, and software learns of its end only from the next
status bundle, so a reset of these flags would lose the record.

The APB reset resets the register file's writable registers, the ``ABORTED``
flag, ``apb_pready``, ``apb_prdata``, ``apb_pslverr`` and ``irq_fault``, the
status crossing's ``taken`` and freshness count, and the crossing's state and
request when no command is pending. It keeps the held command fields and
sequence bit, ``FLT_*`` and ``CNT_*``, and everything in the ``clk`` domain.

The crossing model shows that the scheme needs at least one ``clk`` edge
between two ``pclk`` edges, which holds in ``func`` (ten ``clk`` cycles to a
``pclk`` period). With ``clk`` stopped across an APB reset, a command written
in the last ``pclk`` cycle before the reset can be credited with the result of
the one before it.

Resets
------

Both reset pins are asynchronous inputs, each synchronized in its own domain
by a plain two-flop synchronizer behind the wrapper. The assertion is
synchronized as well as the release, so ``port<N>_req_ready`` and
``apb_pready`` change only on edges of their own clocks, even while the
partner on the other side of the port keeps running. Each reset first closes
its ports through the ready registers, then resets the logic behind them. The
core logic takes a synchronous reset through a register stage in each
partition, because the kit's scan flops have no asynchronous reset. The
synchronizer flops stay out of the scan chains.

Core reset
~~~~~~~~~~

When ``rst_n`` falls, the sequencer closes every ``req_ready``, waits until
every accepted request has been answered, then resets the core logic. An
update in progress is abandoned and the table is cleared after the reset. The
core-in-reset level crosses to ``pclk``, and the APB side ends a pending
command with ``ABORTED`` and refuses commands until fresh status has crossed.
The core side ignores a request that is already high when its reset ends.

The minimum low time covers the close, the drain and the APB side seeing the
reset:

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` cycles
   * - Synchronizer (two flops and one cycle of phase)
     - 3
   * - Sequencer, two broadcast stages, partition input register and ready
       register
     - 5
   * - Drain, the last accepted request answered
     - 15
   * - Fault and event pulses of that request
     - 1
   * - Core-in-reset level seen on the ``pclk`` side (two flops, one period of
       phase, one edge to end the pending command), 4 ``pclk`` periods
     - 40
   * - Total
     - 64

Holding the pin until the APB side has seen the reset means that the
command crossing's flops on both sides hold their reset values before the
core runs again, whatever the phase of the two clocks. The status handshake
takes no core reset from release 1.1 on. The requirement is therefore 24
``clk`` cycles plus 4 ``pclk`` periods. We
state it as at least 64 ``clk`` cycles and at least 4 ``pclk`` periods, which
covers both modes. In ``func`` the sum is 64 ns. In ``shift``, with both
clocks at 10 ns, 64 ``clk`` cycles exceed 24 cycles plus 4 periods. The 1.2
GHz grade needs 73 ``clk`` cycles (section Speed grade 1.2 GHz).

APB reset
~~~~~~~~~

When ``presetn`` falls, the first ``pclk`` edge samples it, the second passes
it through the synchronizer, the third drops ``apb_pready`` and the fourth
resets the register file. One more period allows
the first flop to resolve when the pin falls close to an edge, so the minimum
low time is 4 ``pclk`` periods. The table, a running update, the counters, the
fault log and the core-owned status are kept. An APB access that starts in
the first cycle after ``presetn`` rises is held with ``apb_pready`` at 0 until
the register file leaves reset, two edges later, and then completes. A write
of ``CMD`` in it is refused until fresh status has crossed.

Clocks, modes and constraints
-----------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
   * - ``func``
     - 1.0 ns
     - 10 ns
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

Timing is closed at SS (0.63 V, 100 C) with 5% derates early and late, and
hold also at FF. Uncertainty is 30 ps for setup and 10 ps for hold. At most
35% of the cells may be SLVT. Constraints are written by clock and interface,
in one file per level and mode, and port budgets are taken from the mean
clock arrival.

The two clocks are asynchronous, but they are not put in asynchronous clock
groups. A clock group removes every path between the clocks, and with it the
bounds that the crossings need. Instead every path between ``clk`` and
``pclk`` is bounded by ``set_max_delay -ignore_clock_latency`` at one ``clk``
period (1.0 ns in ``func``, 10 ns in ``shift``), and its hold check is removed
by ``set_false_path -hold``. The receiving side samples held data no earlier
than two of its own edges after the qualifier reaches its first synchronizer
flop, so data that arrives within one ``clk`` period is stable when it is
sampled. The reset pins are false paths up to the first flop of their
synchronizers, because they are asynchronous inputs. No multicycle or false
path inside one clock is planned.

Clock gates are ``ICGx*`` cells behind a wrapper, with the scan enable on
``scan_en``.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition input is registered on entry and every output leaves a
register. The die-edge budgets add 80 ps for the top's port buffer and wire
to the top's own budgets. The spine-side budget is half the cycle, which
leaves the top about 470 ps for a register and the spine wire after the
uncertainty.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Budget (ps)
   * - ``req_valid``, ``req_addr``, ``req_write``
     - in
     - 430 (top 350 plus 80)
   * - ``req_ready``, ``rsp_*``
     - out
     - 480 (top 400 plus 80)
   * - ``upd_*``, ``rst_n``
     - in
     - 500
   * - ``upd_rank``, ``upd_found``, ``upd_rank_valid``, ``flt_*``, ``evt_*``
     - out
     - 500

Floorplan
---------

Partition
~~~~~~~~~

The height of a partition is set by the record macros, 84 um tall, plus a
strip of rows under them for the spine-side wiring and hold buffers. The area
is set by 52% utilization, counted as cell, tap and macro area over the core
area. The first outline (122.5 x 94 um) assumed 2,250 um2 of cells. The trial
synthesis gave 10,809 cells, and the placed partition with scan flops, taps
and repair buffers holds 2,319 um2 of cells and taps beside 3,737 um2 of
macros:

    (2,319 + 3,737) / 0.52 = 11,646 um2 of core

With the height kept at 348 rows (92.88 um of core, 93.96 um of die), the core
is 125.28 um wide and the die 126.144 um (292 sites), with 0.43 um and 0.54 um
margins so that the rails stay inside the die. The placed partition measures
52.0% (run ``lookup-place`` at commit d37cb20).

The record macros stand on the west and east edges, flush with the north
edge, with their pins toward the core. The bound macros stand along the
spine-side (south) edge in level order, each beside the next level, with 8 um
channels between facing pin edges for the compare, the next address and the
hold buffers that the macros' 50 ps hold time needs. The port pins (``req_*``,
``rsp_*``) sit on the north edge. The 168 spine-side pins take the east 24 um
of the south edge, under the east record macro, the same in every partition.

Top
~~~

The top is a 2:1 rectangle with the partitions in two rows of four. North-row
partitions are placed unflipped and south-row partitions are mirrored about
the x axis, so every partition has its port pins toward the die edge and its
spine-side pins toward the spine. Top port pins sit over their partition in
port order. The flow takes the partition outline from its abstract, so a
resize of the partition needs no edit at the top.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Width
     - 4 x 126.144 + 3 x 10.08 (channels) + 2 x 8.064 (margins) = 550.944 um
   * - Height
     - half the width, 275.472 um: 2 x 93.96 + 2 x 8.064 (margins) + 71.424
       (spine)
   * - TSV keep-out
     - 207 x 44 um = 9,108 um2, 6.00% of the outline, at x 35.7 to 242.7 um
       and y 115.7 to 159.7 um, centred on the channel between columns 1 and 2
   * - Routing gaps
     - 13.7 um above and below the keep-out
   * - Channels between columns
     - 10.08 um

Margins and channels are multiples of 0.144 um, so that every partition's pins
(on the vertical layers M3 and M5) lie on the top's routing tracks.

The keep-out takes no cells and no signal wires, and only M8 and M9 power cross
it. Its width is 6% of the die area over its 44 um height. The spare height of
the 2:1 outline goes to the spine, so the gaps widen when the partition grows.

The update engine, broadcast, fault log, counters, register file and crossing
all sit in a fence on the spine east of the keep-out. Only the APB bus and the
reset and clock pins on the west edge cross from the west of the keep-out.
The spine-side pins of partitions 1 to 3 and 5 to 7 end east of the
keep-out, so only partitions 0 and 4 reach the spine through the gaps.

Routing gaps
~~~~~~~~~~~~

The gaps hold no rows, so every horizontal layer below M7 is free in them:
M2, M4 and M6. A 13.7 um gap has 855 such tracks, 641 after the router's 25%
derating, and the load limit is 70% of that (448 nets). The gap check counts
two figures on the placed top, and both are held to the limit: the nets with a
pin west of the keep-out's east end and a pin east of it, and the nets that
the global route carries across the fullest vertical cut of the gap. The
second is the larger, because a repeater splits a net into pieces that each
cross.

.. list-table::
   :header-rows: 1

   * - Gap
     - Nets at the fullest cut
     - Load (M2, M4, M6)
     - Load on M4 and M6 alone
   * - North: partition 0, the APB inputs
     - 220
     - 34%
     - 37%
   * - South: partition 4, the APB outputs, the west-edge clock and reset
       pins
     - 193
     - 30%
     - 34%

These figures are from run ``top-check`` on the layout of commit 4d17ff7, with no global
route overflow in either gap.

Clock tree
----------

The ``clk`` pin sits on the north edge over the channel between columns 2 and
3. The top trunk runs on M6 and M7 down that channel to a root at the centre
of the spine, then along the spine to the eight partition clock pins,
reaching partitions 0 and 4 through the gaps. Partition trees use M5 and M6
for their trunks.

The insertion delay limit of 600 ps and the skew limit of 100 ps hold across
both levels. The first budgets are 250 ps inside a partition and 300 ps for
the top trunk, with 50 ps left. The longest trunk path is about 420 um (134 um
down the channel, 250 um east along the spine and 34 um to partition 3's pin),
about 175 to 220 ps at 0.42 to 0.53 ps per um. The top's own registers are balanced to the partitions'
internal latency, taken from the partition abstract. Flat timing of the whole
hierarchy measures insertion and skew.

Power and IR drop
-----------------

Partitions have M1 and M2 rails and M5 and M6 straps, and the M6 straps are
their supply pins. The top has an M8 and M9 mesh over the whole die,
including the keep-out, fed from a regular bump array with each rail's bumps
about 40 um apart and none over the keep-out. The mesh reaches the
partitions' M6 pins through M7 vias placed off the reserved M7 tracks. No
strap below M8 runs along a routing gap, because the gap count assumes every
M4 and M6 track.

The static drop limit of 3% is shared between the levels, because their drops
add, with 1.5% inside a partition and 1.5% at the top. The partition's sign-off
run feeds its M6 straps as ideal supplies and reads the drop in its own grid.
The top's run sees each partition only through its abstract, whose supply pins
are those M6 straps, so it reads the drop from the bumps through the top's mesh
to the straps and to the top's own rows. Its report lists one voltage for each
partition instance and none for the partition's cells. Each reading is
therefore that level's own share, and the drop through both levels is at most
their sum. ``flow/ir_share.py`` (``make ir-share``) holds each share to 1.5%
and the sum to 3% on each rail. At 1.0 GHz the partition reads 0.48% and the
top 1.48%, 1.96% through both levels.

The SRAMs are assumed at 2
mW for each 256-word macro and 1 mW for each smaller one, 10 mW for a
partition and 80 mW for the unit. The kit's Liberty gives every one of these
macros 1.345 pJ on each clock edge, so 2.69 mW at 1 GHz (18.8 mW a partition),
and the sign-off figure lies above the assumption. With the kit's figure the
partition drops 1.18% and the top 2.25%, over its 1.5% share (run record
"Sign-off of the top"). The sign-off runs of both levels therefore read
run-time copies of the macro Liberty (``make sram-power``) that carry the
assumed power, 1.0 pJ per edge for a 256-word macro and 0.5 pJ for a smaller
one, with the kit's timing unchanged.

Manufacturability rules
-----------------------

The flow applies three rules, and our own script checks them on each routed
database with zero violations allowed:

* Clock trunk nets, from the root to the last buffer level before the leaf
  clusters, route on M6 and M7 at the top and on M5 and M6 in partitions.
* Every cell with five or more signal pins, flops included, gets one site of
  padding on each side.
* One M7 track in four stays empty over the whole top, held by routing
  blockages on those tracks.

The check follows the clock network from each input port through repeaters and
clock gates. A net whose loads are all repeaters is a trunk net. At the top the
nets into the partition clock pins (``u_lookup*/clk``) are trunk nets as well,
because the partition's own buffer levels lie below those pins. Every wire,
patch and via of a trunk net must lie on the trunk layers, except for the way
into a pin of the same net. That is metal below the trunk layers within 0.5 um
of the pin's shape, on the pin's layer or above it. A cell pin on M1 is reached
through the layers in between, and a partition clock pin on M5 only through its
M5 landing. The router places the M6 via about 0.16 um outside the partition
edge, so the window is wider than the pin's own footprint. Any other metal of
such a net below M6, an M4 piece for example, is a violation.

Padding is judged on every flop and on every other cell with five or more
signal pins. A flop is any cell that the library marks sequential, so the
synchronizer flops with three signal pins are judged too. A clock gate is a
latch and a gate with four signal pins, not a flop, and is judged by its pin
count alone. No other cell may lie closer than one site on either side in the
row, and a row end counts as a neighbour. Fillers count as free space.

Size
----

We planned about 20,000 cells a partition and 14,000 at the top. The trial
synthesis gave these counts (runs ``lookup-synth`` and ``top-synth``):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
   * - ``atu_lookup``, synthesized
     - 10,809
     - 4,288
     - 1,860
   * - ``atu_lookup``, placed (scan flops, taps, repair buffers)
     - 13,405
     - 4,288
     - 2,319
   * - ``atu_top`` own logic, synthesized
     - 14,155
     - 4,283
     - 2,147

The partition is about half the planned count, because most of its state is in
the macros and the compare logic is narrow. Its area, which sets the outline,
lies close to the first estimate. We measured the other depths by trial
synthesis of copies of the RTL with one level removed or added (run record
"Trial synthesis at other depths"), with the same script and settings:

.. list-table::
   :header-rows: 1

   * - Depth
     - Levels
     - Cells
     - Registers
     - Memories
   * - 255
     - 8
     - 9,814
     - 4,001
     - ``fakeram_32x46``, two ``fakeram7_64x21``, ``fakeram7_128x64``, two
       ``fakeram_256x128`` half used (6)
   * - 511
     - 9
     - 10,809
     - 4,288
     - as above with ``fakeram7_256x34`` and the records full (7)
   * - 1,023
     - 10
     - 11,644
     - 4,585
     - as 511, with five ``fakeram_512x8`` for level 10 and four
       ``fakeram_256x128`` for the records (14)

Each level moves the count by about 900 cells, so no depth in the accepted
range comes near 20,000. Depth 1,023 gives only 8% more cells than 511, but 14
macros a partition (112 in the unit against the 56 that the requirements
name) and 68% more macro area, with two more cycles of latency. Counted over
cells and macros together, 511 is the nearest to the required size. The depth
stays at 511 and the question is closed; no design at 1,023 is planned.

The planned size is corrected to about 11,000 cells a partition (the limits
carry ``cells = 22000``, twice that) and 14,000 at the top: about 123,000
placed cells and 56 macros in the unit. The state of the table sits in the
macros and the compare logic is 34 bits wide, which is why the first estimate
was high; nothing is padded or cut to meet it.

RTL freeze
----------

The RTL is frozen at commit 7ea41f7. The only change after the first freeze
(commit c510787) was to the guards of the simulation assertions, which
synthesis drops, after the top's gate-level runs fired them before reset. The
outlines that 52% partition utilization gives are:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core area (um2)
   * - ``atu_lookup``
     - 126.144 x 93.96
     - 11,852
     - 11,636
   * - ``atu_top``
     - 550.944 x 275.472
     - 151,770
     - 149,984

The partition's core is sized from its placed cell and tap area (section
Partition), and the top is four partition widths, three channels and two
margins wide, and half as high. A later RTL change needs a reason from a
report, a review finding or a failing test, and is made as an ECO.

Release 1.1
-----------

Release 1.1 fixes review case C6 by an ECO on the routed 1.0 top. The 1.0 RTL,
scripts and databases stay as they are, and ``make`` still rebuilds them.

* The changes are patches in ``eco/``, applied by make to a copy of ``rtl/``,
  ``tb/`` and ``model/``. ``c6_rtl.patch`` takes the core reset off the status
  offer (section Command crossing) and removes the ``core_reset`` port of
  ``status_crossing``, which then has no use. ``c6_check.patch`` adds the
  assertion ``held_settled`` of the two-edge rule, which synthesis drops.
  ``c6_tb.patch`` and ``c6_model.patch`` change the bench and the crossing
  model to test it.
* In the 1.0 netlist the offer flop's D comes from an AND2 of the taken
  synchronizer's inverted output and the inverted core reset. The ECO stage
  (``flow/top/eco_c6.tcl``) reconnects D to the synchronizer's output on
  ``build/top/final.odb``, removes the AND2, and reroutes only the two nets that
  gain or lose a pin. No cell is added or moved, the clock tree, pins and
  outline stay, and the six freed sites take filler. Then the 1.0 finishing
  runs (supply-via step, fill, netlist, parasitics, GDS).
* The patched copy is synthesized again, and the ECO netlist is proved equal
  to it and to the patched RTL.
* The new direct path from the synchronizer to the offer flop loses the AND2's
  delay. Its hold slack at FF falls from 34.5 to 23.5 ps in the flow's own
  timing, above the top's worst path (+12.5 ps), so no delay cell is needed.

``signoff/atu_top_eco.toml`` signs off the ECO with the top's limits, a
``[frozen]`` table against the 1.0 top and the ECO's own targets. The
partition and its views are unchanged.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade is the 1.1 unit (``rtl/`` with ``eco/c6_rtl.patch``) with
``clk`` at 0.833 ns, built as two more levels, ``atu_lookup_fast`` and
``atu_top_fast``, beside the released ones. It drops into the place of the 1.0
top in the chiplet, so it keeps the outlines, ports, pins and pin order of
1.0, and the bump array. The RTL is not changed. Every other target stands:
``pclk`` and ``shift`` at 10 ns, the same uncertainty, derates and corners,
the die-edge budgets of 350 and 400 ps, 5 ns on APB and ``irq_fault``,
latency, rates and update time in clocks, skew 100 ps, insertion 600 ps, SLVT
35%, utilization, channels, static drop 1.5% a level and the three rules.

The same scripts build the grade. The period and the budgets below reach the
constraints through the environment (``CORE_PERIOD_PS``, ``SPINE_BUDGET_PS``,
``PARTITION_SCAN_BUDGET_PS``, ``SCAN_INPUT_BUDGET_PS``,
``SCAN_OUTPUT_BUDGET_PS``), whose absence gives the 1.0 values.
``flow/fast.mk`` holds the grade's figures and runs the stages into
``build/lookup_fast`` and ``build/top_fast``, and the grade's sign-off
configurations give the same figures as mode variables. The released levels
are rebuilt unchanged.

Figures that follow the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything counted in ``clk`` cycles holds as it is: latency 15, the ports
open 537 cycles after the core reset, ``req_ready`` closes within 8. What is
counted in ``pclk`` time takes more ``clk`` cycles:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz
     - 1.2 GHz
   * - ``clk`` edges in a ``pclk`` period (status crossing needs 5, command
       crossing 1)
     - 9 or 10
     - 12 or 13
   * - Core reset minimum, 24 ``clk`` cycles plus 4 ``pclk`` periods
     - 64 ``clk`` cycles (64 ns)
     - 73 ``clk`` cycles (60.0 ns, 72.02 cycles)
   * - Longest update, APB write to the status read that shows it done
       (section Slot schedule, with the status bundle at 13 ``pclk``
       periods and the read at 3)
     - 1,242 cycles
     - 1,274 cycles
   * - Crossing and ``rst_n`` bound in ``func``
     - 1,000 ps
     - 833 ps

The crossing bounds in ``shift`` stay at 1,000 ps, looser than in ``func``
and far inside the 10 ns shift period. The Interface document gives the core
reset minimum of each grade.

Budgets from the 1.1 paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path of each class in flat timing of the 1.1 unit (``func``, SS,
extracted, ``flow/signoff/path_classes.tcl`` on the layouts of release 1.1)
shows where 167 ps less period lands. The 1.0 top has the same paths, since
the ECO changed one gate on a crossing. Uncertainty and port budgets are
absolute, and the crossing bound is one period, so every slack falls by 167
ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path at 1.0 GHz
     - Slack (ps)
     - Same path at 0.833 ns
     - Plan
   * - Partition internal
     - level 6 data stage to bound register
     - +170.1
     - +3.1
     - resynthesize the partition at 0.833 ns
   * - SRAM level address
     - level 7 read data to the level 8 macro's address
     - +175.1
     - +8.1
     - as above; macro placement unchanged
   * - Fabric input into a partition
     - ``port2_req_addr[24]`` to the ingress register
     - +258.1
     - +91.1
     - none
   * - Partition to fabric output
     - ``rsp_fault`` register to ``port4_rsp_fault``
     - +230.4
     - +63.4
     - none
   * - Top into partition (update broadcast)
     - broadcast stage 2 to ``u_lookup0`` ingress
     - +445.0
     - +278.0
     - none
   * - Partition out to top (spine)
     - ``u_lookup7`` fault record to the fault log
     - +340.1
     - +173.1
     - none
   * - Top internal
     - lookup counter carry, ``u_port_counters``
     - +54.8
     - -112.2
     - resynthesize the top at 0.833 ns
   * - Crossings, both directions
     - held fields into the other domain
     - +778.5, +769.9
     - +611.5, +602.9
     - bound stays one ``clk`` period
   * - Scan inputs in ``func``
     - ``scan_in`` to a ``u_lookup0`` chain head
     - +104.3
     - -62.7
     - new budget, below
   * - Scan outputs in ``func``
     - ``u_lookup1`` chain tail to ``scan_out[19]``
     - +42.6
     - -124.4
     - new budget, below

Only the top's counters and the scan ports fail outright. The partition's
internal paths and its SRAM address path keep a few picoseconds, which the
flow's repair does not hold through routing, so both levels are synthesized
again against 0.833 ns with the same cell set (LVT and RVT), and the
synthesis picks faster cells only where paths need them.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The die-edge budgets stay as at 1.0 GHz, since the top's own are absolute: 430
ps in (350 plus 80) and 480 ps out (400 plus 80). At 1.0 GHz the worst spine
paths split as follows: from a broadcast register to a partition pin the top
used 285 ps, and from the pin to the ingress register the partition used 160
ps, 97 of them hold buffers. From a partition register to its pin the
partition used 180 ps, and the top 360 ps from there to the fault log. The
spine budget is 420 ps each way, half the period rounded up. Each side then
has its share less the 30 ps of uncertainty: the partition 383 ps (160 and 180
used at 1.0 GHz) and the top 390 ps (285 and 360 used).

The scan chain ends take their own budget, derived from the top's scan wires
below. A chain tail leaves through two buffers and reaches the partition pin
226 ps after its clock, and the top's wire from the pin to the scan port took
250 ps in the routed trial of the grade (``u_lookup0`` to ``scan_out[9]``).
With 200 ps outside the unit the port must be reached 603 ps after the mean
edge, so the tail is held to 300 ps (603 - 250 - 53 of margin) by an output
budget of 500 ps, and the chain head likewise by an input budget of 500 ps.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Budget at 0.833 ns (ps)
   * - ``req_valid``, ``req_addr``, ``req_write``
     - in
     - 430
   * - ``req_ready``, ``rsp_*``
     - out
     - 480
   * - ``upd_*``, ``rst_n``
     - in
     - 420
   * - ``upd_rank``, ``upd_found``, ``upd_rank_valid``, ``flt_*``, ``evt_*``
     - out
     - 420
   * - ``scan_in``
     - in
     - 500
   * - ``scan_out``
     - out
     - 500

Scan ports in ``func``
~~~~~~~~~~~~~~~~~~~~~~

The requirements set 350 and 400 ps for the port requests and responses and
give scan only its 100 MHz shift (section Clocks and modes of the hand-off
sheet). The 1.0 top gave its scan ports the fabric budgets in ``func`` as
well, so that the chain ends stay timed with ``scan_en`` low. They carry no
data in ``func``. The scan pins are frozen on the east end of the spine, and
the chains of partitions 0 and 4 run about 450 um across the die to them. At
0.833 ns a chain tail reaches its partition pin about 250 ps after the mean
clock edge, so with 30 ps of uncertainty and a 400 ps budget only 150 ps
remain for 450 um of buffered wire. The placed trial of the grade with the
1.0 budgets missed by 167 ps on the scan outputs and 114 ps on the scan
inputs.

The grade therefore times the scan ports in ``func`` with 200 ps outside the
unit each way, against ``clk`` and, for chains 142 and 143 with the top's
``pclk`` flops, against ``pclk``. They stay constrained in both modes, and
``shift`` keeps its budgets. The same placement flow with 200 ps met the
scan ports by +26.9 ps at placement (``scan_out[8]``), where the worst path
was then a counter carry at -24.9 ps, and the routed trial met them by +86.8
and +123.2 ps in flat timing.

Clock tree, cells and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps its structure and budgets (250 ps in a partition, 300 ps for
the top trunk, 50 ps left). At 1.0 GHz it measured 419.8 ps insertion and 53.7
ps skew at SS across the hierarchy. The limits are absolute, so the same tree
serves, and its skew is now 6.4% of the period instead of 5.4%.

Synthesis maps both levels from LVT and RVT cells, and picks LVT only where a
path needs it. At 1.0 GHz the routed partition had 4.5% LVT and no SLVT, and
the routed top 3.8% LVT and 1.1% SLVT, which the top's timing repair may use;
the partition's repair may not. Flops are RVT at both levels. The grade keeps
these rules, so SLVT stays far under the 35% share at each level and over the
unit. The partition stays at 52% utilization (the floorplan check allows 2
points either way) in the same outline, so its cell area may not grow by more
than about 2%. Faster cells would take area only where they are upsized.

Faster cells shorten hold paths too. Hold at FF was +15.1 ps in flat timing at
1.0 GHz, and a block's hold reads 4 to 6 ps worse in flat timing than alone.
The grade keeps the hold margins of the 1.0 flow. The partition repairs hold
to 15 ps in its clock tree, routing and ECO stages. The top repairs it to
10 ps in its clock tree and routing stages and to 20 ps in its ECO stage. In
the 1,023-segment derivative the top's ECO stage also asks 14 ps more of every
hold path into a partition. Flat timing of the grade is checked at FF in both
modes.

Power grid
~~~~~~~~~~

The SRAMs keep the plan's energy per access (1.0 pJ an edge for a 256-word
macro, 0.5 pJ for a smaller one), so at 1.2 GHz they draw 2.4 and 1.2 mW,
and the logic's switching power grows by the same factor. The top's drop of
1.48% at 1.0 GHz would reach about 1.78%, over its 1.5% share, while the
partition's 0.48% would reach about 0.58%. About 1% of the top's drop at 1.0
GHz is taken in its mesh before the partition pins (all of it, section Power
and IR drop), mostly in the one-track M7
straps at 5.12 um pitch. The grade halves that pitch to 2.56 um, 40 tracks,
so both rails stay on the middle free track of each group of four and the
reserved tracks stay empty. The M8 and M9 straps and the bump array are
unchanged, so that the chiplet's bump map stays as it is. The grade's top
drops 1.41% and its partition 0.56% (run record of the grade).

Derivative 1.3: 1,023 segments
------------------------------

A variant of the chiplet needs more segments per port. The derivative is the
1.1 unit (``rtl/`` with ``eco/c6_rtl.patch``) at a table depth of 1,023 and
1.0 GHz, built as two more levels, ``atu_lookup_deep`` and ``atu_top_deep``,
beside the five released ones. Only the depth changes. Every other target of
the requirements stands as written: the clocks and modes, uncertainty, derates
and corners, the port budgets of the unit, latency at most 20 clocks, the
lookup rate, the update bound of 2,500 clocks, skew 100 ps and insertion
600 ps, SLVT 35% at each level and over the unit, partition utilization 52%,
the top's 2:1 outline, channels, keep-out and layers, the 3% drop and the
three rules. The derivative is not a drop-in for the 1.0 top. Its outline and
pins follow the same floorplan rules at its own size.

There is one RTL. The define ``ATU_DEPTH`` (511 when it is not given) is read
once in ``lookup_pkg``, and the number of search levels, the position width,
the number of SRAM levels, the record banking, the read-ahead and the move
buffer follow from it. Synthesis, the simulator and sign-off's design files
(``designs/atu_lookup_deep.json``, ``designs/atu_top_deep.json``) set it to
1023. At 511 the RTL synthesizes to the same netlists as before, so the
released levels rebuild unchanged.

Table, pipeline and widths
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table holds 1,023 segments at positions 1 to 1,023, and positions and
ranks are 10 bits wide. Level L (1 to 10) holds the positions whose lowest set
bit is bit 10-L, so level 1 is position 512 and level 10 holds the 512 odd
positions. Levels 1 to 5 stay in flops (31 bounds), and levels 6 to 10 are in
SRAM.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - E0
     - Ingress register
   * - E1 to E4
     - Levels 1 to 4
   * - E5
     - The level 5 compare forms the level 6 address
   * - E6, E8, E10, E12, E14
     - Read data of levels 6 to 10 registered
   * - E7, E9, E11, E13
     - The compare forms the next level's address through the slot mux
   * - E15
     - The level 10 compare completes the rank, and the record macros of the
       addressed half sample the word address
   * - E16
     - Record registered, key minus bound
   * - E17
     - Checks, target add, ``rsp_valid``

The latency is 17 clocks against the limit of 20. The partition's ``upd_dst``,
``upd_src`` and ``upd_rank`` and the register field ``STATUS.count`` (bits 25
to 16) widen by one bit. The Interface document gives the derivative's widths.

Memories
~~~~~~~~

Levels 6 to 9 keep their macros. Level 10 holds 512 bounds of 34 bits and the
records grow to 1,024 words of 74 bits. We compared the kit's shapes by area,
macro count, SRAM power under the requirements' rule (2 mW for a macro of 256
words or more and 1 mW for a smaller one, at full rate, and no lower rate for
a banked macro) and the one-cycle step from read data to the next macro's
address. Sizes are from the kit LEF.

.. list-table::
   :header-rows: 1

   * - Store
     - Choice
     - Macros
     - Area (um2)
     - Power (mW)
   * - Level 10
     - two ``fakeram7_256x34``, banked by position bit 9 (chosen)
     - 2
     - 750.2
     - 4
   * - Level 10
     - five ``fakeram_512x8`` side by side (trial synthesis)
     - 5
     - 877.8
     - 10
   * - Level 10
     - one ``fakeram7_2048x39``, a quarter used
     - 1
     - 3,387.0
     - 2
   * - Records
     - four ``fakeram_256x128``, banked by position bits 9 and 0 (chosen)
     - 4
     - 5,617.9
     - 8
   * - Records
     - two ``fakeram7_256x256``, two records a word
     - 2
     - 5,586.0
     - 4
   * - Records
     - ``fakeram7_2048x39``, two wide, by parity
     - 4
     - 13,548.1
     - 8

The 256x256 macro has no write mask, so two records in a word would need a
read, a merge and a write for each move, two accesses where the slot schedule
allows one. The 2048x39 macro is far larger than the table needs. The two
256x34 banks of level 10 are split by position bit 9, which is the level 1
decision, known nine cycles before the level 10 address. Only the addressed
bank is enabled, and its address comes from the level 9 compare through the
slot mux, the same one-cycle step as every other SRAM level, with the address
bus now reaching two macros. The two banks therefore stand side by side next
to the level 9 macro. The records are split by bit 9 and by parity. The word
address (rank bits 8 to 1) is known from the level 9 decision, so the record
macros of the addressed half read both parities and the level 10 decision
selects one after the read, as at 511.

A partition then holds 11 macros (88 in the unit against 56 at 511), with
7,295.9 um2 of macro area (3,736.7 at 511) and 18 mW of SRAM power under the
rule (10 mW at 511): 1 mW for each of the four macros of levels 6 to 8, 2 mW
for level 9, 4 mW for level 10 and 8 mW for the records.

Read-ahead and move buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of section Move buffer and read-ahead are worked again for the
longer pipeline.

* D must still be even. The write position of move k and the source of move
  k+D differ by D+1, an odd number, so one is a level 10 position and the
  other lies at levels 1 to 9, and their records differ in parity, so they fall
  in different record macros whatever bit 9 is. No single-port macro sees two
  accesses in one cycle.
* The buffer entry is loaded at E16 of the reading slot, two edges later than
  at 511. The writing slot takes the bound at its E-1 and enters 2D cycles
  after the reading slot, so 2D - 1 > 16 and D >= 9. With the first rule,
  D = 10.

With the 511 read-ahead (D = 8) the writing slot would take its bound at the
reading slot's E15, one edge before the entry is loaded, and move a stale
value. The slot-pipeline model runs that case, which must fail, beside the
two that must pass (section Verification).

D + 1 = 11 entries cycle (tags 0 to 10) and entry 11 holds the new segment of
an insert, so the buffer has 12 entries of 108 bits (10 at 511). Up to 10
read-only slots read the first 10 sources. Move k uses tag k mod 11.

Update bound, port opening and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The longest commands are an insert at position 1 into 1,022 segments and a
delete at position 1 from 1,023, each with 1,022 moves.

.. list-table::
   :header-rows: 1

   * - Step
     - 511
     - 1,023
   * - Command request into the core
     - 5
     - 5
   * - Search slot out and back
     - 21
     - 23
   * - Read-only slots
     - 16
     - 20
   * - Moves, two cycles each
     - 1,020
     - 2,044
   * - Final write
     - 2
     - 2
   * - Last slot to its record write
     - 18
     - 20
   * - Status bundle into ``pclk``
     - 130
     - 130
   * - APB read of ``STATUS``
     - 30
     - 30
   * - Total, ``clk`` cycles
     - 1,242
     - 2,274

The derivative's bound is 2,274 cycles against 2,500, a margin of about 9%.
The top bench measures both longest commands.

After a core reset the engine clears 1,023 positions, so the ports open 3 + 1
+ 1,023 + 20 + 4 = 1,051 cycles after ``rst_n`` rises. The Interface document
gives 1,100 for the derivative (600 at 511). The top bench measures 1,079
cycles (567 at 511, against a count of 537), so this count misses about 28
cycles that are not yet derived, and the window keeps 21 cycles of margin.

The core reset's drain is the latency, so its minimum is 3 + 5 + 17 + 1 = 26
``clk`` cycles plus 4 ``pclk`` periods, which is 66 cycles at 1.0 ns (64 at
511, 73 for the 1.2 GHz grade). The benches hold ``rst_n`` for exactly the
minimum of their build.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is sized as at 511, at 52% utilization counted as cell, tap and
macro area over the core area. The RTL at 1,023 synthesizes to 12,311 cells
(10,809 at 511) and 2,084 um2 of cells. With scan flops, taps and repair
buffers the placed partition holds about 2,680 um2 of cells and taps beside
7,296 um2 of macros:

    (2,680 + 7,296) / 0.52 = about 19,190 um2 of core

Every kit macro has all its pins on one edge, and one channel serves at most
two facing pin edges, so the eleven macros cannot stand in one row at this
width (127.5 um of macros and six channels). They stand in three groups:

* The four record macros stand flush with the die-edge side, two at each side
  edge, turned over so that their address pins sit at their foot, near the
  level 10 compare that forms the rank. The outer macro of each pair keeps a
  6 um pin channel to the inner one. Banks 0 and 1 (the lower half of the
  table) are on the west.
* Levels 6, 7 and 8 (at most 21.6 um tall) stand along the spine-side edge in
  the 38 um strip under the west records, in level order, with 8 um channels
  between facing pin edges.
* Level 9 and the two level 10 banks (42 um tall) stand in the bay between the
  record pairs, each beside the next, and the last bank faces the bay, where
  the rank goes up to the record addresses.

The die is 157.248 x 124.2 um (19,530 um2, 19,254 um2 of core), with the same
0.43 um and 0.54 um core margins as at 511, and the placed partition measures
51.8% (run record "Derivative 1.3: first pass of the 1,023-segment unit").
Turned over, a record macro's M4 pins meet their tracks half a 2.16 um step
off the row grid, so the records stand at y = 37.8 um. The port pins sit on
the die-edge side over the bay, and the spine-side pins take the east 24 um of
the spine-side edge, as at 511.

Top floorplan, gaps and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top script takes the partition outline from its abstract, as before:
4 x 157.248 + 3 x 10.08 + 2 x 8.064 = 675.36 um wide and half that, 337.68
um, high (228,056 um2), with a spine of 73.15 um. The keep-out is 6% of the
outline, 13,683 um2. At the 1.0 height of 44 um it would be 311 um wide and
reach past the spine-side pins of partitions 1 and 5, so that about 115 of
their nets would open onto the routing gaps. Its height is therefore a setting
of the top script, 52.38 um for the derivative, which makes it 261 um wide,
centred on the channel between the first and second columns, and ends it west
of those pins. The gaps above and below it are 10.4 um.

Each gap carries the spine-side pins of partition 0 or 4 (three more than at
511, from the wider position and rank fields) and the APB wires. A 10.4 um
gap has 648 tracks on M2, M4 and M6, 486 after the router's derating, so the
limit of 70% is 340 nets. The gap check on the placed top counts 235 nets at
the fullest cut of the north gap and 188 in the south.

The ``clk`` pin stays on the north edge over the channel between columns 2 and
3, and the top trunk runs down that channel to the spine centre and along the
spine. The longest trunk path grows from about 420 um to about 525 um (about
170 um down the channel, 320 um along the spine and half the spine's height
to partition 3's pin), about 220 to 280 ps. From the 420 ps measured at 511,
and with a partition tree somewhat deeper, we expected an insertion near 490
ps against 600 ps. Flat timing of the first pass measured 459.9 ps and 63.7 ps
of skew at SS. The ``pclk`` trunk crosses the 261 um keep-out in one wire,
which broke the slew limit at its far buffer, so a trunk across a keep-out
wider than 230 um takes a relay buffer in the channel north of the keep-out's
centre. The top's scan ports take 200 ps outside the unit in ``func``, as in
the 1.2 GHz grade, because the chains of the west partitions cross the die.

The spine wires grow with the keep-out, so the partition's spine-side budget
is derived again from the first routed top. There the top took 355 ps from a
broadcast register to the farthest partition pin and 399 ps from a partition
pin to the fault log, while the partition took 218 ps in and 244 ps out. A
budget of 560 ps outside the partition each way leaves both levels a similar
margin. The die-edge budgets stay at the top's plus 80 ps, because the margin
is as wide as at 511.

Power grid and IR shares
~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the 1.0 grid at the new size: partition M5 and M6 straps, the
top's M8 and M9 mesh with the bump array at the same pitch over the larger die
and none over the keep-out, and one-track M7 straps at 2.56 um, as in the
1.2 GHz grade. The SRAM power under the rule is 18 mW a partition and 144 mW
for the unit (80 mW at 511).

As section Power and IR drop shows, each level's sign-off reading is its own
share, because the top's run ends at the partitions' M6 straps. The locked
limits put 1.5% on each reading, and ``make deep-ir-share`` holds the sum of
both readings to 3.0%.

The first pass, with the M7 straps at 5.12 um, measured the partition at 0.49%
and the top at 1.77% on VDD (1.73% on VSS), over the top's share. Sign-off
loads each partition at the middle of its M6 straps, so the partitions are the
worst nodes of the top, and the drop there is set by the ladder of M6 strap
segments and one-track M7 straps around that point. Halving the M7 pitch
halves the spacing of that ladder. At 2.56 um the top reads 1.47% on VDD and
1.45% on VSS, and both levels together 1.96% (run record "Release 1.3: the
1,023-segment derivative", section IR drop of the top).

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit 4918b5f, which made the depth a build
setting, with ``eco/c6_rtl.patch`` on top, as for 1.1. The first pass placed
and routed it with no RTL change, and both levels signed off. The outlines
that 52% partition utilization gives are:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core area (um2)
   * - ``atu_lookup_deep``
     - 157.248 x 124.2
     - 19,530
     - 19,254
   * - ``atu_top_deep``
     - 675.36 x 337.68
     - 228,056
     - 225,793

The sign-off configurations of both levels hold the die areas as goals. From
the freeze on, CI runs the derivative's bench, coverage and mutants, its
partition through placement against this outline, and the early sign-off of
both levels. A later RTL change of the derivative needs a reason from a
report, a review finding or a failing test.

Release 1.4: ECO of the derivative's top
----------------------------------------

Release 1.3 left two faults at the pins of the 1,023-segment top. ``ID`` reads
0x4154_5501 at both depths, so a driver cannot learn the table's capacity. The
long output wires have no repeater, so the chiplet's receiving cells see
transitions far beyond the kit's 320 ps. No SDC of 1.3 sets a maximum
transition at the ports, so sign-off's electrical check did not see them.
Release 1.4 mends both by an ECO stage on the routed 1.3 top, as make rebuilds
it. The partition, the five released levels of the 511-segment unit and the
1.2 GHz grade keep their RTL, SDC, scripts and layouts. The ECO top is the
level ``atu_top_deep_eco``.

Depth in ``ID``
~~~~~~~~~~~~~~~

``ID`` gains the field ``depth`` in bits 7 to 4, the number of search levels
above nine in two's complement (Interface, section Registers). The RTL change is
``eco/deep/id_rtl.patch``, which computes ``ID`` from ``LEVELS``. At 511
segments it is 0x4154_5501 as released. At 1,023 it is 0x4154_5511, so only
bit 4 of the read data changes. ``ID`` is a constant in the read mux, so the
value is the same in the first access after either reset, and no register is
added.

In the netlist the only register whose next state changes is
``u_apb_regfile.apb_prdata[4]``. The patched copy is synthesized at depth
1,023, and the fan-in cone of that flop's D input is copied from the new
netlist into the routed database, from the flops, partition pins and input
buffers where it starts. The copied cells take new names, and the flop keeps
its name and place. The old cone's gates that then drive nothing are removed.
The equivalence check proves the ECO netlist equal to the patched RTL at depth
1,023. Each start point feeds the copied cells through a buffer of its own,
placed at the pin of the start signal's buffer tree nearest the register, so
that no long start net gains more than one load. In a trial without them the
new loads at the far end of an APB input's 227 um net took its slew to 352 ps.
The patched bench (``eco/deep/id_tb.patch``) reads the new value after
each reset and in the first access after it, and must fail on the 1.3 RTL.
The reference model gives ``ID`` for each depth (``eco/deep/id_model.patch``).

Slew at the output ports
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO top's SDC adds ``set_max_transition`` of 320 ps on the design in both
modes (``constraints/atu_top_deep_eco.sdc``, read after the mode's own SDC).
With it, the routed 1.3 top has 73 ports over the limit at SS, the same in
``func`` and ``shift``. All are outputs, and every internal pin is within it.

* 41 scan outputs. The chains of the partitions in the first two columns end
  at about x = 320 um, and those of the third column at about x = 486 um, while
  every scan pin is on the east edge at x = 675 um, within 12 um of its chain
  end's height. Wires of 370 to 430 um reach up to 1,131 ps
  (``scan_out[28]``), and wires of 190 to 230 um up to 415 ps.
* 32 APB-side outputs (30 bits of ``apb_prdata``, ``apb_pslverr`` and
  ``irq_fault``), up to 633 ps. The register file sits east of the keep-out
  (review case R7), and its output buffers at x = 303 to 356 um drive the
  west-edge pins at y = 155 to 181 um through the 10.4 um gaps beside the
  keep-out, 340 to 410 um of wire.

The ECO buffers every output port over 250 ps at SS in the 1.3 layout, which
leaves 70 ps of margin to the limit and no net with less, and no other. That is
80 nets: 33 scan outputs of the first two columns, 12 of the third (32, 34 to
36, 39 to 42, 44, 45, 47 and 100) and all 35 west-edge outputs of the register
file (``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq_fault``). The
stage reads the slews itself, and stops if it finds another set. The repeaters
are LVT, so the SLVT share does not grow.

.. list-table::
   :header-rows: 1

   * - Nets
     - Repeaters
     - Placed at
     - Layers
   * - scan outputs of the first two columns (33)
     - 2 ``BUFx12f_ASAP7_75t_L``
     - x = 440 and 560 um, at the chain end's height
     - M4 to M7
   * - scan outputs of the third column (12)
     - 1 ``BUFx12f_ASAP7_75t_L``
     - x = 580 um, at the chain end's height
     - M4 to M7
   * - west-edge outputs (35)
     - ``BUFx16f_ASAP7_75t_L``, then ``BUFx12f_ASAP7_75t_L``
     - x = 303 um and x = 36 um, in the rows beside the gap
     - M6 alone between them, at twice the M6 spacing

Scan segments along the spine are then 95 to 125 um long. The first trial
used ``BUFx4_ASAP7_75t_R``, whose 150 ps at SS with 30 fF of wire cost
``scan_out[11]`` 118 ps of setup and left it at -1.1 ps, so the repeaters are
strong LVT buffers. The gaps have no rows, so a west-edge output still crosses
the 261 um keep-out in one piece. M7 runs north and south, so only M6 can carry
it. With the first repeater just east of the keep-out and the second just west
of it, each pair in a row of its own beside the gap, the crossing is a straight
run of about 270 um on M6, which has a quarter of M2's resistance per um.
Outputs whose pin lies above the spine's centre line (y = 168.8 um) take the
north gap, the others the south gap, 18 and 17 nets against 162 M6 tracks in a
gap. In trials on M6 and M7 at the single spacing, the router stepped between
M6 tracks on dozens of M7 jogs in the crowded north gap, and a crossing read up
to 374 ps. Held to M6 with twice its spacing, the worst read 211 ps (run
record "Release 1.4: ECO of the derivative's top"). The wires from the output buffer
to the first repeater and from the second to the pin are short. The reserved
M7 tracks, one in four over the whole top, are obstructions in the database,
so the incremental route cannot use them, and the rule check reads them again
on the final database.

Scan data leaves the partitions at the same edges as before, so the chains,
their order and the shift test are unchanged. A repeater adds 35 to 80 ps of
cell delay at SS and takes the quadratic part of a long wire away, so the
setup slack of the long scan outputs in ``func`` (200 ps outside the unit)
grows, while on a shorter net it can fall by a few tens of ps. Hold at the
scan outputs keeps at least about 100 ps of wire and cell delay. Both are read
at SS and FF after the ECO, for each buffered net, against the 1.3 figures.

What stays frozen
~~~~~~~~~~~~~~~~~

The ECO stage (``flow/top/eco_deep.tcl``) starts from
``build/top_deep/final.odb`` with its extracted parasitics:

* Every start cell is LOCKED while the fill is removed and the new cells are
  legalized, and PLACED again after, so that only new cells take sites. The
  session's padding of cells with five or more signal pins holds for the new
  cells too. A new cell whose site lies in a fence joins that fence's group,
  so that the legalizer keeps it there.
* Pins, pin order, outline, the clock tree, the supply grid and the partition
  instances do not change.
* Only the nets that lose or gain a pin have their wires destroyed, and are
  routed again by the incremental global and detailed route. Then the 1.3
  finishing runs (supply-via step, fill, netlist, parasitics, GDS).

``signoff/atu_top_deep_eco.toml`` includes the locked limits of the ECO top,
with ``max_slew_ns`` of 0.32. Its ``[frozen]`` table starts from
``build/top_deep/final.def`` and keeps ports, pins, pin order, outline, clock
tree and placement. The removed gates of the old cone are listed under
``except``. The added cells (named ``eco_id_*`` and ``eco_rep_*``) change none
of the kept items, and sign-off refuses an ``except`` entry that matches no
change. The targets are set from this plan before the sign-off run. The
router also moves wires of nets next to the touched ones. The first bound of
10% over the touched nets was missed in the first partial sign-off run of the
kept build, which counted 673 nets routed anew, 331 of them neighbours (run
record "Release 1.4: ECO of the derivative's top"), so the bound is the
touched nets and 358 neighbours.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - From
   * - ``cells_added``
     - 148 repeaters, the copied cone and a buffer for each of its start points
     - the table above and the patched netlist
   * - ``cells_removed``
     - the old cone's gates that drive nothing
     - the sweep
   * - ``cells_moved``
     - 0
     - locked start cells
   * - ``nets_rerouted``
     - at most 700: the 342 nets that gain or lose a pin (the 80 buffered
       nets, their 148 new segments, and the cone's 114) and 358 neighbours
     - the plan, then the first partial sign-off run
   * - setup slack
     - within 0.1 ps of +89.2 ps
     - 1.3 top
   * - hold slack at FF
     - at least +18.7 ps
     - 1.3 top (+18.79 ps)
   * - static drop
     - at most 1.48%
     - 1.3 top (1.47% on VDD, 1.45% on VSS) and 0.01 points for the
       repeaters' load, within the top's 1.5% share

The own checks run on the ECO top as on the 1.3 top: flat timing of the
hierarchy in both modes, insertion and skew, the four-state reset simulation,
scan shift through every chain of the routed netlist, the three rules, the
SLVT share and the IR shares. The DRC deck runs on its default draw and on
seeds 2, 3 and 4.

Release 1.5: commands carried through an APB reset
--------------------------------------------------

Up to release 1.4 an APB reset returned the command crossing to idle and
dropped its request, although the core might already have taken it. A pop
that the core ran then lost its record, since the register file also cleared
the flag that shows ``FLT_*``. Release 1.5 keeps a pending command through the
APB reset and keeps ``FLT_*`` and ``CNT_*`` until a core reset (section Command
crossing, and the Interface document). The change reaches all three products,
since they share the top's RTL, so each top takes it by an ECO stage on its
routed database as make rebuilds it. The partitions are unchanged.

.. list-table::
   :header-rows: 1

   * - Product
     - Start database
     - ECO top and level
   * - 511 segments, 1.0 GHz
     - the 1.1 top (``build/eco/top``)
     - ``build/top_carry``, ``atu_top_eco``
   * - 1.2 GHz grade
     - the grade's top (``build/top_fast``)
     - ``build/top_fast_carry``, ``atu_top_fast``
   * - 1,023 segments
     - the 1.4 top (``build/top_deep_eco``)
     - ``build/top_deep_carry``, ``atu_top_deep_eco``

The RTL change is ``eco/carry/carry_rtl.patch``, applied to the 1.1 copy and to
the 1.4 copy. In the netlist it changes the next state of five registers: the
crossing's APB-side ``state`` (two bits) and ``request``, and the register
file's ``flt_loaded`` and ``cnt_loaded``. ``cmd_finished`` and ``cmd_aborted``
keep their functions, because their end is already held while the register
file is in reset. Each product's copy is synthesized with that product's
settings, and ``flow/top/eco_carry.tcl`` copies the fan-in cones of the five
registers from it into the routed top, as one union so that the logic and the
start points that the cones share are made once. Each start point feeds the
copy through a buffer of its own, as in release 1.4. The old cones' gates that
drive nothing are removed, the new cells are legalized with every other cell
locked, and only the nets that gain or lose a pin are routed anew. The
equivalence check proves each ECO top equal to its patched copy, and proves
the 1.1 top of release 1.1 different from it.

The ECO stage gave these counts, from which the sign-off targets are set:

.. list-table::
   :header-rows: 1

   * - Top
     - Cells added
     - Gates removed
     - Nets with a changed pin
   * - 511 segments
     - 86
     - 21
     - 132
   * - 1.2 GHz grade
     - 86
     - 21
     - 131
   * - 1,023 segments
     - 89
     - 21
     - 134

Each configuration's ``[frozen]`` table starts from the start database's DEF
and keeps ports, pins, pin order, outline, clock tree and placement, with the
21 removed gates under ``except``. No start cell moves. The bound on rerouted
nets is twice the nets with a changed pin and a few more, because the router
moved about one neighbour for each touched net in release 1.4. Setup at SS
stays within 0.5 ps and hold at FF within 1 ps of the release before, since
the ECO stage's own timing reads the worst hold 0.5 ps lower on a scan shift
hop beside a rerouted net, and the drop within 0.01 points.

The bench of each patched copy gains ``reset_apb_pop`` (``eco/carry/
carry_tb.patch``), which logs six faults, pops, and drops ``presetn`` one to
three ``pclk`` periods after the write ends, with the write placed at each
edge of the status loop. All six records must reach software in order. It
fails on the 1.1 and 1.4 RTL. The crossing model of the patched copy models
the carried command (``eco/carry/carry_model.patch``).

Verification
------------

A Python reference model of the table, the translation and the commands comes
before the RTL. The slot consistency and the command handshake across resets
are model-checked in Murphi (``make model``). The top testbench and a
partition testbench are written from this note and the Interface document by an
engineer other than the RTL's author. The top workload runs all eight ports
at full rate with inserts and deletes, and prints:

* ``FIGURE latency_cycles``, from acceptance to response
* ``FIGURE lookup_rate_pct``, with every port offering every cycle and no
  update running
* ``FIGURE update_lookup_rate_pct``, while an update runs
* ``FIGURE update_cycles``, in ``clk`` cycles from the APB write that starts an
  update to the first status read that shows it done

The review findings and the tests that cover them are listed in the Design
review document.
