Interface
=========

The unit translates 46-bit host addresses from eight fabric ports into 48-bit
fabric addresses, and is programmed over APB. This note gives everything that
is seen at the ports of ``atu_top`` and of the lookup partition ``atu_lookup``,
with the outcome wherever two requests meet on one address or resource. A
number given here is given once, and the testbenches and the reference model
take it from here.

The 1,023-segment derivative is the same unit with a table of twice the size,
built from the same RTL with ``ATU_DEPTH`` set to 1023. It differs only in the
widths and figures that this note gives for it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 ns in ``func`` (0.833 ns in the 1.2 GHz grade), 10 ns
       in ``shift``
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous input
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous input

Both reset pins are synchronized in their own domain before they act, so every
port signal changes only on an edge of its own clock. Both clocks must run
while a reset pin is low. At power-up both pins are held low, at least for
their minimum times, in either order: ``presetn`` alone does not bring the
command crossing or ``FLT_*`` and ``CNT_*`` to a known state.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` periods; in the 1.2 GHz grade 73
       ``clk`` cycles and 4 ``pclk`` periods; in the 1,023-segment derivative
       66 ``clk`` cycles and 4 ``pclk`` periods
     - Closes every ``port<N>_req_ready`` within 8 ``clk`` cycles, answers
       every request accepted before that, then resets the core logic. An
       update in progress is abandoned, and the table, the fault log and the
       counters are cleared. The APB side sees the core in reset
       (``STATUS.core_reset``), aborts a pending command with result
       ``ABORTED``, clears ``FLT_*`` and ``CNT_*`` and refuses new commands
       until fresh core status has crossed.
   * - ``presetn``
     - 4 ``pclk`` periods
     - Holds ``apb_pready`` low from the third ``pclk`` edge after the pin
       falls, then resets the register file one edge later. The table, a
       running update, the counters, the fault log, the core-owned status and
       ``FLT_*`` and ``CNT_*`` are kept. A command whose write ended before
       the register file's reset is carried through it (section Commands).
       After the reset ends, commands are refused with ``apb_pslverr`` until
       fresh core status has crossed.

After ``rst_n`` rises, the core clears all 511 positions (511 clear slots at
one a cycle), then opens the ports. ``port<N>_req_ready`` rises at most 600
``clk`` cycles after ``rst_n`` rises. Until then no request is accepted and no
response is given. In the 1,023-segment derivative the core clears all 1,023
positions, and ``port<N>_req_ready`` rises at most 1,100 ``clk`` cycles after
``rst_n`` rises.

Fabric ports
------------

There are eight ports, ``N`` from 0 to 7. A request is accepted on a rising
``clk`` edge where ``port<N>_req_valid`` and ``port<N>_req_ready`` are both 1.
The response channel has no ready: the fabric port takes every response.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``port<N>_req_valid``
     - 1
     - in
     - Request valid
   * - ``port<N>_req_ready``
     - 1
     - out
     - Request ready, driven from a register
   * - ``port<N>_req_addr``
     - 46
     - in
     - Host address, bits 45 to 12 are the page, bits 11 to 0 the offset
   * - ``port<N>_req_write``
     - 1
     - in
     - 1 for a write request, 0 for a read request
   * - ``port<N>_rsp_valid``
     - 1
     - out
     - Response valid, one cycle for each accepted request
   * - ``port<N>_rsp_addr``
     - 48
     - out
     - Fabric address, zero when ``rsp_fault`` is 1
   * - ``port<N>_rsp_fault``
     - 1
     - out
     - 1 when the request faulted
   * - ``port<N>_rsp_code``
     - 2
     - out
     - Fault code (table below), zero without a fault

In a cycle without ``rsp_valid``, ``rsp_fault`` and ``rsp_code`` are 0.
Responses come back in request order, exactly 15 ``clk`` cycles after the edge
that accepted the request (17 in the 1,023-segment derivative). ``req_ready``
is 1 in every cycle except in the cycle in which an update slot enters the
pipeline, and during reset and the table clear. The ports are independent:
all eight can be accepted in one cycle.

Translation
-----------

The table holds up to 511 segments at positions 1 to 511, sorted by bound,
and in the 1,023-segment derivative up to 1,023 at positions 1 to 1,023.
Each segment has:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - bound
     - 34
     - First host page of the segment. The all-ones value marks an empty
       position and is never a segment bound.
   * - length
     - 35
     - Number of pages, 1 to 2\ :sup:`34`
   * - target
     - 36
     - First fabric page
   * - read
     - 1
     - Read requests are allowed
   * - write
     - 1
     - Write requests are allowed

A request with page ``P`` (``addr[45:12]``) selects the segment with the
largest bound not above ``P``. The rank ``r`` is the number of valid bounds
not above ``P``, and the candidate segment is at position ``r``. The result is
decided in this order:

.. list-table::
   :header-rows: 1

   * - Condition
     - ``rsp_fault``
     - ``rsp_code``
     - ``rsp_addr``
   * - ``r`` is 0, or ``P - bound >= length``
     - 1
     - 1 (``MISS``)
     - 0
   * - a read without the read permission, or a write without the write
       permission
     - 1
     - 2 (``PERM``)
     - 0
   * - ``target + (P - bound)`` is 2\ :sup:`36` or more
     - 1
     - 3 (``RANGE``)
     - 0
   * - otherwise
     - 0
     - 0
     - ``{target + (P - bound), addr[11:0]}``

Inserts refuse a segment whose target plus length exceeds 2\ :sup:`36`, so
code 3 is only seen if that check is bypassed. It is kept as a second guard.

Updates and lookups
-------------------

An insert or delete changes the table by a sequence of single-position moves,
each carried by an update slot that travels through every partition's
pipeline in place of a request. Every response equals the response of the
table as it stood either before or after the command, never a mix. Where a
request and a slot meet, the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Request accepted before the slot enters
     - Answered from the table as it stood before that slot's move
   * - Request accepted after the slot enters
     - Answered from the table as it stands after that slot's move
   * - Slot entering in a cycle with ``req_valid`` high
     - ``req_ready`` is 0 in that cycle, so the request waits one cycle and
       the stall counter of the port counts that cycle
   * - Search slot
     - Changes nothing seen by requests
   * - Clear slot
     - After reset, runs before the ports open. The clear that ends a delete
       empties the last position, which by then duplicates the one below it,
       so no response changes

Slots enter at most every other cycle, so each port keeps at least half its
rate while an update runs. An insert or delete ends within 2,500 ``clk``
cycles of the APB write that starts it.

APB port
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``apb_psel``
     - 1
     - in
     - Select
   * - ``apb_penable``
     - 1
     - in
     - Enable, second cycle of a transfer
   * - ``apb_pwrite``
     - 1
     - in
     - 1 for a write
   * - ``apb_paddr``
     - 8
     - in
     - Byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - 32
     - in
     - Write data
   * - ``apb_prdata``
     - 32
     - out
     - Read data, valid while ``apb_pready`` is 1
   * - ``apb_pready``
     - 1
     - out
     - Ready, driven from a register
   * - ``apb_pslverr``
     - 1
     - out
     - Error, valid while ``apb_pready`` is 1
   * - ``irq_fault``
     - 1
     - out
     - Fault log not empty, gated by ``CTRL.irq_enable``, from a ``pclk``
       register

Every transfer has one wait state: ``apb_pready`` rises in the second cycle of
the access phase and the transfer ends on that edge. A read of an unused
address returns 0 without an error, and ``apb_prdata`` is 0 at the end of a
write. A write to a read-only register is
ignored without an error.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - bits 3 to 0 ``revision`` (1), bits 7 to 4 ``depth`` (search levels
       above nine, in two's complement), bits 31 to 8 0x41_5455: 0x4154_5501 at 511 segments,
       0x4154_5511 in the 1,023-segment derivative from release 1.4
   * - 0x04
     - ``CTRL``
     - RW
     - bit 0 ``irq_enable`` (reset 0)
   * - 0x08
     - ``STATUS``
     - RO
     - bit 0 ``busy``, bit 1 ``ready``, bit 2 ``core_reset``, bit 3
       ``cleared``, bits 6 to 4 ``result``, bit 7 ``seq``, bits 24 to 16
       ``count`` (bits 25 to 16 in the 1,023-segment derivative)
   * - 0x0C
     - ``CMD``
     - WO
     - bits 2 to 0 ``op``: 1 insert, 2 delete, 3 fault-log pop, 4 counter
       snapshot; bits 6 to 4 ``port`` for a snapshot; writing any other op is
       refused
   * - 0x10
     - ``BOUND_LO``
     - RW
     - new bound, bits 31 to 0
   * - 0x14
     - ``BOUND_HI``
     - RW
     - new bound, bits 33 and 32 in bits 1 to 0
   * - 0x18
     - ``LENGTH_LO``
     - RW
     - new length, bits 31 to 0
   * - 0x1C
     - ``LENGTH_HI``
     - RW
     - new length, bits 34 to 32 in bits 2 to 0
   * - 0x20
     - ``TARGET_LO``
     - RW
     - new target, bits 31 to 0
   * - 0x24
     - ``TARGET_HI``
     - RW
     - new target, bits 35 to 32 in bits 3 to 0
   * - 0x28
     - ``PERM``
     - RW
     - bit 0 read, bit 1 write
   * - 0x30
     - ``FLT_ADDR_LO``
     - RO
     - host address of the popped record, bits 31 to 0
   * - 0x34
     - ``FLT_ADDR_HI``
     - RO
     - host address bits 45 to 32 in bits 13 to 0
   * - 0x38
     - ``FLT_INFO``
     - RO
     - bit 0 ``valid`` (the pop found a record), bit 1 ``write``, bits 3 to 2
       ``code``, bits 6 to 4 ``port``, bits 12 to 8 ``level`` (records left
       in the log after the pop, a record pushed in the same cycle included)
   * - 0x40
     - ``CNT_LOOKUPS``
     - RO
     - accepted requests of the snapshot port
   * - 0x44
     - ``CNT_FAULTS``
     - RO
     - faulted responses of the snapshot port
   * - 0x48
     - ``CNT_STALLS``
     - RO
     - cycles with ``req_valid`` 1 and ``req_ready`` 0 of the snapshot port
   * - 0x4C
     - ``CNT_DROPPED``
     - RO
     - fault records of the snapshot port not written into the log

Bits outside the fields read 0, and writes to them are ignored.

Software finds the table depth in ``ID.depth``: the table holds
2^(9 + ``depth``) - 1 segments. The field reads 0 in the 511-segment unit and
1 in the 1,023-segment derivative. A 255-segment build would read 0xF (-1). Release 1.3 of the derivative reads
0x4154_5501 like the 511-segment unit. ``ID`` is a constant, so it reads the same in the
first access after either reset.

The register file resets on ``presetn`` alone. The new-segment fields and
``CTRL`` reset to 0. ``FLT_*`` and ``CNT_*`` keep the record of the last pop
and the counters of the last snapshot through an APB reset, and read 0 after
a core reset until the next pop or snapshot ends.

Commands
--------

``CMD`` takes four operations. Only one command is outstanding at a time.
The write of ``CMD`` ends with ``apb_pslverr`` at 1, and nothing starts, when
``STATUS.ready`` is 0, when an earlier command has not finished, or for an
unknown op. Otherwise the command is sent to the core, and its end is seen in
``STATUS``.

.. list-table::
   :header-rows: 1

   * - Op
     - Command
     - Ends when
   * - 1
     - Insert the segment held in ``BOUND``, ``LENGTH``, ``TARGET`` and
       ``PERM``
     - ``STATUS.busy`` is 0 and ``STATUS.seq`` equals the command's sequence
       bit, or ``STATUS.result`` is ``ABORTED``
   * - 2
     - Delete the segment whose bound equals ``BOUND``
     - as for insert
   * - 3
     - Pop the oldest fault record into ``FLT_*``
     - as for insert, with ``FLT_*`` loaded unless ``ABORTED``
   * - 4
     - Copy the four counters of ``port`` into ``CNT_*``
     - as for a pop, with ``CNT_*`` loaded

Each accepted command toggles the APB side's sequence bit. After either reset,
the first command carries the complement of ``STATUS.seq`` as the core last
reported it, so a stale result can never match a new command.

A core reset ends a pending command as ``ABORTED``. ``STATUS.result`` then
reads ``ABORTED`` until the next command is accepted, while ``STATUS.seq``
reads 0, since the core resets its sequence bit. With no command pending, a core
reset sets ``STATUS.result`` to ``OK``, unless it still reads ``ABORTED``.

An APB reset does not end a pending command. The command is carried through
the reset and ends as usual once the reset is over: the core runs it, and a
pop or snapshot loads ``FLT_*`` or ``CNT_*``. ``STATUS.ready`` reads 0 until
it has ended. After an APB reset, software waits for ``STATUS.ready`` at 1.
Unless a core reset has come meanwhile, a ``STATUS.seq`` that differs from
the sequence bit of the last command that software saw end shows that the
command written before the reset has run, and ``STATUS`` or ``FLT_*`` and
``CNT_*`` show its outcome. Otherwise ``FLT_*`` and ``CNT_*`` still show the
outcome that software has already read.

A core reset seen on the APB side while the register file is in reset ends
the carried command without a result. It clears the table, the log and the
counters as always, ``STATUS.seq`` reads 0 as after every core reset, and
``STATUS.result`` does not read ``ABORTED``, since the APB reset clears it.
``STATUS.cleared`` then reads 1, which shows the core reset where the last
insert or delete that software saw end had left it at 0. A core reset seen
after the register file has left reset ends the command as ``ABORTED``, as
for any pending command. Releases 1.0 to 1.4 drop a pending command at an APB
reset instead.

``STATUS.result`` of the last command:

.. list-table::
   :header-rows: 1

   * - Value
     - Result
   * - 0
     - ``OK``
   * - 1
     - ``DUPLICATE``: insert of a bound already present
   * - 2
     - ``FULL``: insert into a full table of 511 segments (1,023 in the
       derivative)
   * - 3
     - ``ABSENT``: delete of a bound not present
   * - 4
     - ``BAD_SEGMENT``: insert with an all-ones bound, a length of 0 or above
       2\ :sup:`34`, or a target plus length above 2\ :sup:`36`
   * - 5
     - ``ABORTED``: a core reset ended the command

An insert is checked in this order: ``BAD_SEGMENT``, ``DUPLICATE``, ``FULL``.
A pop or a snapshot leaves ``STATUS.result`` as the last insert or delete set
it, unless it ends ``ABORTED``.

A refused insert or delete leaves the table as it was. ``STATUS.count`` is the
number of segments in the table. ``STATUS.cleared`` is set by a core reset and
cleared when the next insert or delete ends, refused or not.
``STATUS.core_reset`` is 1 while the core is in reset or clearing the table.
``STATUS.ready`` is 1 when the APB side has fresh core status and takes a
command.

``STATUS`` is a copy of a bundle that the core loads in one ``clk`` cycle and
that crosses to ``pclk`` whole, so the fields of one read always belong
together. The copy is refreshed every five to six ``pclk`` periods, also while
the core is in reset. During a core reset ``count`` can already read 0 and
``cleared`` 1 while ``core_reset`` is still 1. After either reset the fields
other than ``core_reset`` and ``ready`` describe the core only once ``ready``
is 1. After power-up, with both resets applied, ``STATUS`` is undefined until
the second bundle after the APB reset has crossed, about ten ``pclk``
periods, while ``ready`` reads 0.

This holds from release 1.1. In release 1.0 a core reset could clear the
offer of a bundle that the APB side was about to capture, and the bundle was
then reloaded while it was captured. ``STATUS`` could show a mix of old and
new fields until the next capture, about five ``pclk`` periods later (review
case C6). No command acted on such a bundle, because it never counted as
fresh.

Fault log and counters
----------------------

Every faulted response writes a record (port, host address, write, code) into
a 16-entry log, one record a cycle. When several ports fault in one cycle, the
winner is chosen round robin, starting after the port that won last. The
port that won last changes also when the log is full and the record is
dropped. After a core reset the round robin starts at port 0. Every record
that is not written, because it lost or because the log was full, counts as
dropped for its port. So for each port, records logged plus ``CNT_DROPPED``
equals ``CNT_FAULTS``. A pop in the same cycle as a push takes the oldest
record already in the log, and the push is written. ``irq_fault`` is 1 while
the log holds a record and ``CTRL.irq_enable`` is 1, seen through the clock
crossing.

The counters are 32 bits and wrap. A snapshot copies the four counters of one
port in one ``clk`` cycle, so an increment in that cycle is either in all
later snapshots or in this one, never lost.

The counters leave reset with the core logic. Counting as edge 1 the first
``clk`` edge that samples ``rst_n`` high, the first stall that ``CNT_STALLS``
counts is the one at edge 51. Every cycle of the table clear from edge 51 on
with ``req_valid`` at 1 counts as a stall, and the cycles before it do not.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable, 0 in ``func``
   * - ``scan_in``
     - 144 (top), 16 (partition)
     - in
     - Chain inputs. At the top, bits 16N to 16N+15 feed the chains of
       ``u_lookup<N>`` and bits 128 to 143 the top's own chains
   * - ``scan_out``
     - 144 (top), 16 (partition)
     - out
     - Chain outputs, numbered as ``scan_in``

Partition ports
---------------

``atu_lookup`` has the fabric port (``req_*``, ``rsp_*``, as above without the
``port<N>_`` prefix), the update broadcast, the search result, the fault
record and the event pulses. Every input is registered on entry and every
output leaves a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``
     - 1
     - in
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low, from the top's core reset sequencer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 16, 16
     - in, in, out
     - Scan, as in the table above
   * - ``upd_op``
     - 3
     - in
     - Slot opcode (table below)
   * - ``upd_wen``
     - 1
     - in
     - ``MOVE``: write ``upd_dst`` from move-buffer entry ``upd_wtag``
   * - ``upd_ren``
     - 1
     - in
     - ``MOVE``: read ``upd_src`` into move-buffer entry ``upd_rtag``
   * - ``upd_dst``
     - 9 (10 in the derivative)
     - in
     - Position written; for ``LOAD``, the beat number in bits 1 to 0
   * - ``upd_src``
     - 9 (10 in the derivative)
     - in
     - Position read
   * - ``upd_wtag``
     - 4
     - in
     - Move-buffer entry written into the table; for ``LOAD``, the entry
       loaded
   * - ``upd_rtag``
     - 4
     - in
     - Move-buffer entry that receives the read position
   * - ``upd_data``
     - 36
     - in
     - ``SEARCH`` key in bits 33 to 0; ``LOAD`` beat data
   * - ``upd_open``
     - 1
     - in
     - 1 lets ``req_ready`` rise
   * - ``upd_rank``
     - 9 (10 in the derivative)
     - out
     - Rank of the last search slot
   * - ``upd_found``
     - 1
     - out
     - The searched key equals the bound at ``upd_rank``
   * - ``upd_rank_valid``
     - 1
     - out
     - One-cycle pulse with each search result
   * - ``flt_valid``
     - 1
     - out
     - One-cycle pulse with each faulted response
   * - ``flt_addr``
     - 46
     - out
     - Host address of the faulted request
   * - ``flt_write``
     - 1
     - out
     - Write bit of the faulted request
   * - ``flt_code``
     - 2
     - out
     - Fault code
   * - ``evt_accept``
     - 1
     - out
     - A request was accepted
   * - ``evt_respond``
     - 1
     - out
     - A response was given
   * - ``evt_fault``
     - 1
     - out
     - A faulted response was given
   * - ``evt_stall``
     - 1
     - out
     - ``req_valid`` was 1 and ``req_ready`` 0

The ``flt_*`` and ``evt_*`` pulses leave their registers one cycle after the
response they describe (``evt_accept`` and ``evt_stall`` one cycle after the
edge that they describe).

Update slots
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``upd_op``
     - Name
     - Slot
     - Action
   * - 0
     - ``NONE``
     - no
     - nothing
   * - 1
     - ``SEARCH``
     - yes
     - Search the table for ``upd_data[33:0]`` as a lookup does, and report
       the rank and whether the bound at that rank equals the key
   * - 2
     - ``MOVE``
     - yes
     - With ``upd_wen``, write bound and record of position ``upd_dst`` from
       move-buffer entry ``upd_wtag``. With ``upd_ren``, read bound and record
       of position ``upd_src`` into entry ``upd_rtag``
   * - 3
     - ``CLEAR``
     - yes
     - Write position ``upd_dst`` empty: all-ones bound, record zero
   * - 4
     - ``LOAD``
     - no
     - Write beat ``upd_dst[1:0]`` (0 to 2) of move-buffer entry
       ``upd_wtag``: beat 0 is the bound, beat 1 the length, beat 2 the
       target in bits 35 to 0 with read and write permissions taken from
       ``upd_src[1:0]``
   * - 5 to 7
     - reserved
     - no
     - nothing

The move buffer has 10 entries (tags 0 to 9), each a bound and a record. In
the 1,023-segment derivative it has 12 (tags 0 to 11).
Each ``LOAD`` beat writes only its own field of the entry.

The partition's ``rst_n`` drops every request, search and slot in flight, and
none of them is answered. From the third edge that samples ``rst_n`` low, the
``rsp_*``, ``upd_rank*``, ``upd_found``, ``flt_*`` and ``evt_*`` outputs are 0,
and ``req_ready`` is 0 from the fifth. The table must be cleared again before
use. At the top, the core reset sequencer drains the pipeline before it
asserts the partitions' ``rst_n`` (section Clocks and resets).
Rules that the sender keeps, and that the partition asserts in simulation:

- While ``upd_open`` is 1, two slots are at least two cycles apart. With
  ``upd_open`` at 0 (the table clear after reset) slots may follow each other
  in every cycle.
- In a ``MOVE`` with both enables, ``upd_dst`` and ``upd_src`` differ by an
  odd number, so one is at level 9 and in record macro 1 and the other is not.
  In the 1,023-segment derivative the odd one is at level 10 and in an odd
  record macro.
- An entry is read by a slot only after the slot that loaded it has left the
  pipeline, and is reloaded only after the last slot that reads it has left.

A slot reaches the ingress register two cycles after its beat is taken by the
partition's input register, and ``req_ready`` is 0 in the cycle before that
edge. ``upd_rank_valid`` rises 17 cycles after the partition's input register
takes the search slot (19 in the 1,023-segment derivative).
