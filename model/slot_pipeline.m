const
  -- depth settings as at 511 (1,023: 17, 16, 10, 11 and 1)
  LATENCY: 15;                  -- edge of the response register
  LOAD_EDGE: 14;                -- a reading slot loads its buffer entry
  READ_AHEAD: 8;                -- moves between reading a source and writing it
  MOVE_TAGS: 9;                 -- buffer entries rotated by move index
  HALF_BANKS: 0;                -- leaf level and records also banked by the level-1 decision
  MAX_GAP: 2;                   -- longest spacing of slot-times once the update runs

  -- check settings, both 1 for a design run
  BUFFER_CHECKS: 1;             -- 0 writes whatever an entry holds, starting from stale entries
  LOOKUPS: 1;

  TREE_LEVELS: 5;               -- root in flops, the four lowest levels in macros
  DEPTH: 31;
  ROOT: 16;
  EMPTY_BOUND: 63;
  NEW_TAG: MOVE_TAGS;
  MAX_MOVES: DEPTH + 1;
  SCHEDULE: MAX_MOVES + READ_AHEAD;

  -- record macros sample their address, and a writing slot takes its record
  RECORD_EDGE: LATENCY - 2;

type
  Position: 0..DEPTH;
  Level: 1..TREE_LEVELS;
  BoundValue: 0..EMPTY_BOUND;
  RecordId: 0..DEPTH + 1;       -- 0 is an empty record, DEPTH + 1 the new segment
  Rank: 0..DEPTH;
  Stage: 0..LATENCY;
  MoveIndex: 0..MAX_MOVES - 1;
  SlotIndex: 0..SCHEDULE;
  Tag: 0..NEW_TAG;
  Half: 0..1;
  Answer: 0..(DEPTH + 2) * (EMPTY_BOUND + 1) + EMPTY_BOUND;
  Memory: enum { LEVEL2, LEVEL3, LEVEL4, LEAF_LOW, LEAF_HIGH,
                 RECORD_LOW_EVEN, RECORD_LOW_ODD, RECORD_HIGH_EVEN, RECORD_HIGH_ODD };
  Kind: enum { BUBBLE, LOOKUP, SLOT };
  Ingress: enum { OPEN, SLOT_NEXT, EMPTY_NEXT };
  Update: enum { INSERT, DELETE };
  BoundTable: array [Position] of BoundValue;
  RecordTable: array [Position] of RecordId;
  Usage: array [Memory] of 0..2;

  Item: record
    kind: Kind;
    rank: Rank;
    last: BoundValue;           -- bound of the last right turn
    data: BoundValue;           -- bound read for the next compare
    segment: RecordId;
    slot: SlotIndex;
    write_bound: BoundValue;    -- taken from the buffer one edge before E0
    read_bound: BoundValue;
    read_segment: RecordId;
  end;

  Entry: record
    bound: BoundValue;
    segment: RecordId;
    move: MoveIndex;            -- move whose source the entry holds
  end;
  Buffer: array [Tag] of Entry;

var
  update: Update;
  place: Position;              -- position inserted or deleted
  key: BoundValue;              -- page of the lookup in flight

  bounds: BoundTable;
  records: RecordTable;
  buffer: Buffer;
  pipe: array [Stage] of Item;
  next_slot: SlotIndex;
  ingress: Ingress;             -- what the next edge brings after a slot-time was announced
  waited: 0..MAX_GAP;           -- cycles beyond two since the last slot-time
  held_slot: SlotIndex;
  held_bound: BoundValue;

-- TABLES BEFORE AND AFTER

function table_size(): Position;
begin
  if update = INSERT then return DEPTH - 1; endif;
  return DEPTH;
end;

function bound_before(position: Position): BoundValue;
begin
  if position = 0 | position > table_size() then return EMPTY_BOUND; endif;
  return 2 * position;
end;

function record_before(position: Position): RecordId;
begin
  if position = 0 | position > table_size() then return 0; endif;
  return position;
end;

function bound_after(position: Position): BoundValue;
begin
  if update = INSERT then
    if position = place then return 2 * place - 1; endif;
    if position > place then return bound_before(position - 1); endif;
  elsif position = DEPTH then
    return EMPTY_BOUND;
  elsif position >= place then
    return bound_before(position + 1);
  endif;
  return bound_before(position);
end;

function record_after(position: Position): RecordId;
begin
  if update = INSERT then
    if position = place then return DEPTH + 1; endif;
    if position > place then return record_before(position - 1); endif;
  elsif position = DEPTH then
    return 0;
  elsif position >= place then
    return record_before(position + 1);
  endif;
  return record_before(position);
end;

function answer(rank: Rank; last: BoundValue; segment: RecordId): Answer;
begin
  if rank = 0 then return 0; endif;
  return (segment + 1) * (EMPTY_BOUND + 1) + last;
end;

-- Sorted-table answer: the entry at rank is the largest valid bound not above the key.
function answer_before(): Answer;
var rank: Rank;
begin
  rank := 0;
  for position: 1..DEPTH do
    if bound_before(position) != EMPTY_BOUND & bound_before(position) <= key then
      rank := position;
    endif;
  endfor;
  return answer(rank, bound_before(rank), record_before(rank));
end;

function answer_after(): Answer;
var rank: Rank;
begin
  rank := 0;
  for position: 1..DEPTH do
    if bound_after(position) != EMPTY_BOUND & bound_after(position) <= key then
      rank := position;
    endif;
  endfor;
  return answer(rank, bound_after(rank), record_after(rank));
end;

-- MOVE SEQUENCE

function move_count(): MoveIndex;
begin
  return DEPTH + 1 - place;
end;

function shift_count(): MoveIndex;
begin
  return move_count() - 1;
end;

function move_source(move: MoveIndex): Position;
begin
  if update = INSERT then
    return DEPTH - 1 - move;
  else
    return place + 1 + move;
  endif;
end;

function move_destination(move: MoveIndex): Position;
begin
  if move = move_count() - 1 then
    if update = INSERT then return place; else return DEPTH; endif;
  endif;
  if update = INSERT then
    return DEPTH - move;
  else
    return place + move;
  endif;
end;

function move_tag(move: MoveIndex): Tag;
begin
  if move = move_count() - 1 then return NEW_TAG; endif;
  return move % MOVE_TAGS;
end;

-- Slot-time i reads the source of move i and writes move i - READ_AHEAD. The
-- first READ_AHEAD slot-times only read, or stay empty past the last source.
-- An update with no shift sends its last slot at once.
function write_offset(): SlotIndex;
begin
  if shift_count() = 0 then return 0; endif;
  return READ_AHEAD;
end;

function schedule_length(): SlotIndex;
begin
  return write_offset() + move_count();
end;

function slot_reads(slot: SlotIndex): boolean;
begin
  return slot < shift_count();
end;

function slot_writes(slot: SlotIndex): boolean;
begin
  return slot >= write_offset() & slot - write_offset() < move_count();
end;

-- TABLE LAYOUT
-- Level 1 is the root flop bank at E1. Levels 2 to 5 are the macro levels
-- above the records, two edges apart, the leaf level last.

function level_of(position: Position): Level;
var level: Level;
    step: Position;
begin
  level := TREE_LEVELS;
  step := 1;
  while level > 1 & (position / step) % 2 = 0 do
    level := level - 1;
    step := step * 2;
  endwhile;
  return level;
end;

function access_edge(level: Level): Stage;
begin
  if level = 1 then return 1; endif;
  return RECORD_EDGE - 2 * (TREE_LEVELS + 1 - level);
end;

function half_of(position: Position): Half;
begin
  if HALF_BANKS = 1 & position >= ROOT then return 1; endif;
  return 0;
end;

function record_macro(half: Half; parity: 0..1): Memory;
begin
  if half = 0 then
    if parity = 0 then return RECORD_LOW_EVEN; else return RECORD_LOW_ODD; endif;
  endif;
  if parity = 0 then return RECORD_HIGH_EVEN; else return RECORD_HIGH_ODD; endif;
end;

-- CLOCK EDGE

procedure touch(var used: Usage; memory: Memory);
begin
  used[memory] := used[memory] + 1;
  assert used[memory] <= 1 "single-port macro accessed twice in one cycle";
end;

procedure touch_bound(var used: Usage; position: Position);
begin
  switch level_of(position)
  case 1:
  case 2: touch(used, LEVEL2);
  case 3: touch(used, LEVEL3);
  case 4: touch(used, LEVEL4);
  else
    if half_of(position) = 0 then touch(used, LEAF_LOW); else touch(used, LEAF_HIGH); endif;
  endswitch;
end;

procedure compare(var item: Item; bound: BoundValue);
begin
  if bound != EMPTY_BOUND & key >= bound then
    item.rank := item.rank * 2 + 1;
    item.last := bound;
  else
    item.rank := item.rank * 2;
  endif;
end;

-- A lookup enables both record macros of its half and selects by parity after the read.
procedure lookup_edge(var item: Item; edge: Stage;
                      old_bounds: BoundTable;
                      old_records: RecordTable;
                      var used: Usage);
var address: Position;
    half: Half;
    response: Answer;
begin
  if edge = 1 then
    compare(item, old_bounds[ROOT]);
  endif;

  for level: 2..TREE_LEVELS do
    if edge = access_edge(level) then
      if level > 2 then compare(item, item.data); endif;
      address := item.rank * 2 + 1;
      for step: 2..TREE_LEVELS - 1 do
        if step >= level then address := address * 2; endif;
      endfor;
      touch_bound(used, address);
      item.data := old_bounds[address];
    endif;
  endfor;

  if edge = RECORD_EDGE then
    compare(item, item.data);
    undefine item.data;
    half := half_of(item.rank);
    touch(used, record_macro(half, 0));
    touch(used, record_macro(half, 1));
    if item.rank = 0 then item.segment := 0; else item.segment := old_records[item.rank]; endif;
  endif;

  if edge = LATENCY then
    response := answer(item.rank, item.last, item.segment);
    assert response = answer_before() | response = answer_after() "lookup answered from a mixed table";
  endif;
end;

procedure slot_write_edge(var item: Item; edge: Stage; old_buffer: Buffer; var used: Usage);
var move: MoveIndex;
    position: Position;
    tag: Tag;
    emptying: boolean;
begin
  if slot_writes(item.slot) then
    move := item.slot - write_offset();
    position := move_destination(move);
    tag := move_tag(move);
    emptying := update = DELETE & move = move_count() - 1;
    if edge = access_edge(level_of(position)) then
      touch_bound(used, position);
      if emptying then
        bounds[position] := EMPTY_BOUND;
      else
        bounds[position] := item.write_bound;
      endif;
      undefine item.write_bound;
    endif;
    if edge = RECORD_EDGE then
      touch(used, record_macro(half_of(position), position % 2));
      if emptying then
        records[position] := 0;
      else
        assert BUFFER_CHECKS = 0 | !isundefined(old_buffer[tag].move) & old_buffer[tag].move = move
          "record written from a buffer entry not loaded for its move";
        records[position] := old_buffer[tag].segment;
        if tag != NEW_TAG & BUFFER_CHECKS = 1 then undefine buffer[tag]; endif;
      endif;
    endif;
  endif;
end;

-- Loads run after every write half of the edge, so a use and a reload of one entry
-- at the same edge leave the reload in place. The bound read at the source's
-- level travels with the slot and is loaded with the record.
procedure slot_read_edge(var item: Item; edge: Stage;
                         old_bounds: BoundTable;
                         old_records: RecordTable;
                         var used: Usage);
var move: MoveIndex;
    position: Position;
    tag: Tag;
begin
  if slot_reads(item.slot) then
    move := item.slot;
    position := move_source(move);
    tag := move_tag(move);
    if edge = access_edge(level_of(position)) then
      touch_bound(used, position);
      item.read_bound := old_bounds[position];
    endif;
    if edge = RECORD_EDGE then
      touch(used, record_macro(half_of(position), position % 2));
      item.read_segment := old_records[position];
    endif;
    if edge = LOAD_EDGE then
      buffer[tag].bound := item.read_bound;
      buffer[tag].segment := item.read_segment;
      buffer[tag].move := move;
      undefine item.read_bound;
      undefine item.read_segment;
    endif;
  endif;
end;

procedure clock(enter: Kind);
var old_bounds: BoundTable;
    old_records: RecordTable;
    old_buffer: Buffer;
    used: Usage;
    item: Item;
begin
  old_bounds := bounds;
  old_records := records;
  old_buffer := buffer;
  for memory: Memory do used[memory] := 0; endfor;

  for step: 1..LATENCY do
    pipe[LATENCY + 1 - step] := pipe[LATENCY - step];
  endfor;

  undefine item;
  item.kind := enter;
  if enter = LOOKUP then
    item.rank := 0;
  elsif enter = SLOT then
    item.slot := held_slot;
    if !isundefined(held_bound) then item.write_bound := held_bound; endif;
    undefine held_slot;
    undefine held_bound;
  endif;
  pipe[0] := item;

  for stage: Stage do
    if pipe[stage].kind = LOOKUP then
      lookup_edge(pipe[stage], stage, old_bounds, old_records, used);
    elsif pipe[stage].kind = SLOT then
      slot_write_edge(pipe[stage], stage, old_buffer, used);
    endif;
  endfor;
  for stage: Stage do
    if pipe[stage].kind = SLOT then
      slot_read_edge(pipe[stage], stage, old_bounds, old_records, used);
    endif;
  endfor;

  if pipe[LATENCY].kind = LOOKUP then undefine key; endif;
  if pipe[LATENCY].kind != BUBBLE then
    undefine pipe[LATENCY];
    pipe[LATENCY].kind := BUBBLE;
  endif;
end;

-- SLOT-TIMES

function running(): boolean;
begin
  return next_slot > 0 & next_slot < schedule_length();
end;

-- A writing slot takes its bound from the buffer one edge before it enters,
-- with the value held before that edge.
procedure announce();
var move: MoveIndex;
    tag: Tag;
begin
  if slot_writes(next_slot) then
    move := next_slot - write_offset();
    tag := move_tag(move);
    if !(update = DELETE & move = move_count() - 1) then
      assert BUFFER_CHECKS = 0 | !isundefined(buffer[tag].move) & buffer[tag].move = move
        "bound written from a buffer entry not loaded for its move";
      held_bound := buffer[tag].bound;
    endif;
  endif;
  if slot_reads(next_slot) | slot_writes(next_slot) then
    held_slot := next_slot;
    ingress := SLOT_NEXT;
  else
    ingress := EMPTY_NEXT;
  endif;
  next_slot := next_slot + 1;
  waited := 0;
end;

function may_wait(): boolean;
begin
  return ingress = EMPTY_NEXT | !running() | waited + 2 < MAX_GAP;
end;

procedure wait();
begin
  if ingress = OPEN & running() then waited := waited + 1; endif;
  ingress := OPEN;
end;

-- RULES
-- The edge that announces a slot-time and the edge that brings it in may each
-- carry a lookup, so slot-times are at least two cycles apart. Lookups do not
-- interact and each touches a macro only at that macro's own edge, so one
-- lookup in flight at a time covers every mix of lookups.

rule "slot-time announced"
  ingress = OPEN & next_slot < schedule_length()
==>
begin
  announce();
  clock(BUBBLE);
end;

rule "idle cycle"
  ingress != SLOT_NEXT & may_wait()
==>
begin
  wait();
  clock(BUBBLE);
end;

rule "slot enters"
  ingress = SLOT_NEXT
==>
begin
  ingress := OPEN;
  clock(SLOT);
end;

ruleset page: BoundValue do
rule "lookup with a slot-time announced"
  LOOKUPS = 1 & isundefined(key) & ingress = OPEN & next_slot < schedule_length()
==>
begin
  key := page;
  announce();
  clock(LOOKUP);
end;

rule "lookup enters"
  LOOKUPS = 1 & isundefined(key) & ingress != SLOT_NEXT & may_wait()
==>
begin
  key := page;
  wait();
  clock(LOOKUP);
end;
endruleset;

-- START

ruleset operation: Update; spot: 1..DEPTH do
startstate "update"
begin
  update := operation;
  place := spot;
  undefine key;

  for position: Position do
    bounds[position] := bound_before(position);
    records[position] := record_before(position);
  endfor;

  -- stale move entries, kept only when the buffer checks are off
  undefine buffer;
  if BUFFER_CHECKS = 0 then
    for tag: 0..MOVE_TAGS - 1 do
      buffer[tag].bound := 0;
      buffer[tag].segment := 0;
    endfor;
  endif;

  -- new segment loaded by LOAD beats before the first slot
  if update = INSERT then
    buffer[NEW_TAG].bound := 2 * place - 1;
    buffer[NEW_TAG].segment := DEPTH + 1;
    buffer[NEW_TAG].move := move_count() - 1;
  endif;

  for stage: Stage do
    undefine pipe[stage];
    pipe[stage].kind := BUBBLE;
  endfor;
  next_slot := 0;
  ingress := OPEN;
  waited := 0;
  undefine held_slot;
  undefine held_bound;
end;
endruleset;

-- CHECKS

invariant "table after the update is the new table"
  (next_slot = schedule_length() & ingress = OPEN
   & forall stage: Stage do pipe[stage].kind != SLOT endforall)
  -> forall position: 1..DEPTH do
       bounds[position] = bound_after(position) & records[position] = record_after(position)
     endforall;
