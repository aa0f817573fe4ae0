import bisect
from dataclasses import dataclass
from enum import IntEnum
from typing import NamedTuple

# SIZES
DEPTH = 511  # 1,023 for the derivative
PAGE_BITS = 34
TARGET_BITS = 36
OFFSET_BITS = 12
EMPTY_BOUND = (1 << PAGE_BITS) - 1
MAX_LENGTH = 1 << PAGE_BITS
TARGET_LIMIT = 1 << TARGET_BITS

SLOT_SPACING = 2


class Sizes(NamedTuple):
    depth: int
    levels: int
    read_ahead: int
    move_tags: int
    latency: int

    @property
    def new_tag(self):
        return self.move_tags

    @property
    def buffer_entries(self):
        return self.move_tags + 1

    # Edges after E0 at which the record macros sample the address and a
    # reading slot loads its move-buffer entry.
    @property
    def record_edge(self):
        return self.latency - 2

    @property
    def load_edge(self):
        return self.latency - 1

    # At 1,023 the leaf level and the records are also banked by the level 1
    # decision, the top position bit.
    @property
    def half_banks(self):
        return self.levels > 9


def sizes(depth=DEPTH):
    """Settings that follow from the table depth.

    The read-ahead is the smallest even D for which a writing slot, entering 2D
    cycles after the slot that reads its source, takes the bound at its E-1 after
    the entry was loaded."""
    if depth not in (511, 1023):
        raise ValueError(f"table depth {depth} is not built")
    levels = depth.bit_length()
    latency = 2 * levels - 3
    read_ahead = latency // 2 + 1
    read_ahead += read_ahead % 2
    return Sizes(depth, levels, read_ahead, read_ahead + 1, latency)


DEFAULT = sizes()
LEVELS = DEFAULT.levels
READ_AHEAD = DEFAULT.read_ahead
MOVE_TAGS = DEFAULT.move_tags
NEW_TAG = DEFAULT.new_tag


class Result(IntEnum):
    OK = 0
    DUPLICATE = 1
    FULL = 2
    ABSENT = 3
    BAD_SEGMENT = 4
    ABORTED = 5


class Fault(IntEnum):
    NONE = 0
    MISS = 1
    PERM = 2
    RANGE = 3


class SlotOp(IntEnum):
    NONE = 0
    SEARCH = 1
    MOVE = 2
    CLEAR = 3
    LOAD = 4


@dataclass(frozen=True)
class Segment:
    bound: int
    length: int
    target: int
    read: bool = True
    write: bool = True


class Response(NamedTuple):
    fault: bool
    code: Fault
    addr: int


# A move writes position dst from a table position, from the new segment, or empty.
NEW = "new"
EMPTY = "empty"


class Move(NamedTuple):
    dst: int
    source: object


class Slot(NamedTuple):
    op: SlotOp
    wen: bool = False
    ren: bool = False
    dst: int = 0
    src: int = 0
    wtag: int = 0
    rtag: int = 0
    move: int = -1  # index of the move written, -1 for a read-only slot
    read_move: int = -1  # index of the move whose source is read


def level_of(position, levels=LEVELS):
    """Search level (1 to levels) that holds a position's bound."""
    trailing = (position & -position).bit_length() - 1
    return levels - trailing


def segment_error(segment):
    if not 0 <= segment.bound < EMPTY_BOUND:
        return True
    if not 1 <= segment.length <= MAX_LENGTH:
        return True
    if not 0 <= segment.target < TARGET_LIMIT:
        return True
    return segment.target + segment.length > TARGET_LIMIT


class Table:
    def __init__(self, depth=DEPTH):
        self.sizes = sizes(depth)
        self.entries = [None] * (depth + 1)

    @property
    def depth(self):
        return self.sizes.depth

    def copy(self):
        other = Table(self.depth)
        other.entries = list(self.entries)
        return other

    def bound(self, position):
        segment = self.entries[position]
        return EMPTY_BOUND if segment is None else segment.bound

    @property
    def count(self):
        return sum(segment is not None for segment in self.entries[1:])

    def segments(self):
        return [segment for segment in self.entries[1:] if segment is not None]

    def clear(self):
        self.entries = [None] * (self.depth + 1)

    # SEARCH

    def rank(self, page):
        """Walk the implicit tree; on a sorted table this counts the valid bounds not above page."""
        levels = self.sizes.levels
        rank = 0
        for level in range(1, levels + 1):
            position = (rank << (levels + 1 - level)) + (1 << (levels - level))
            bound = self.bound(position)
            right = bound != EMPTY_BOUND and page >= bound
            rank = (rank << 1) | right
        return rank

    def search(self, key):
        rank = self.rank(key)
        found = rank > 0 and self.bound(rank) == key
        return rank, found

    # TRANSLATION

    def translate(self, addr, write):
        page = addr >> OFFSET_BITS
        offset = addr & ((1 << OFFSET_BITS) - 1)
        rank = self.rank(page)
        segment = self.entries[rank] if rank else None
        if segment is None or page - segment.bound >= segment.length:
            return Response(True, Fault.MISS, 0)
        allowed = segment.write if write else segment.read
        if not allowed:
            return Response(True, Fault.PERM, 0)
        fabric_page = segment.target + (page - segment.bound)
        if fabric_page >= TARGET_LIMIT:
            return Response(True, Fault.RANGE, 0)
        return Response(False, Fault.NONE, (fabric_page << OFFSET_BITS) | offset)

    # COMMANDS

    def plan_insert(self, segment):
        """Result of an insert and the moves that carry it out, without changing the table."""
        if segment_error(segment):
            return Result.BAD_SEGMENT, []
        rank, found = self.search(segment.bound)
        if found:
            return Result.DUPLICATE, []
        count = self.count
        if count == self.depth:
            return Result.FULL, []
        position = rank + 1
        moves = [Move(source + 1, source) for source in range(count, position - 1, -1)]
        moves.append(Move(position, NEW))
        return Result.OK, moves

    def plan_delete(self, bound):
        rank, found = self.search(bound)
        if not found:
            return Result.ABSENT, []
        count = self.count
        moves = [Move(source - 1, source) for source in range(rank + 1, count + 1)]
        moves.append(Move(count, EMPTY))
        return Result.OK, moves

    def apply_move(self, move, new_segment=None):
        if move.source == NEW:
            self.entries[move.dst] = new_segment
        elif move.source == EMPTY:
            self.entries[move.dst] = None
        else:
            self.entries[move.dst] = self.entries[move.source]

    def insert(self, segment):
        result, moves = self.plan_insert(segment)
        for move in moves:
            self.apply_move(move, segment)
        return result

    def delete(self, bound):
        result, moves = self.plan_delete(bound)
        for move in moves:
            self.apply_move(move)
        return result


# SLOT SCHEDULE


def slot_schedule(moves, depth=DEPTH, read_ahead=None, move_tags=None):
    """Slots of one update after its search: read-only slots prime the buffer, then one slot a move."""
    settings = sizes(depth)
    read_ahead = settings.read_ahead if read_ahead is None else read_ahead
    move_tags = settings.move_tags if move_tags is None else move_tags
    new_tag = settings.new_tag
    reads = [index for index, move in enumerate(moves) if isinstance(move.source, int)]

    def read_fields(index):
        if index in reads:
            return {"ren": True, "src": moves[index].source, "rtag": index % move_tags, "read_move": index}
        return {}

    # A short update still waits out the read-ahead, so every source is loaded
    # before its write. An update without a shift sends its last slot at once.
    slots = []
    if reads:
        for index in range(read_ahead):
            slots.append(Slot(SlotOp.MOVE, **read_fields(index)) if index in reads else Slot(SlotOp.NONE))

    for index, move in enumerate(moves):
        ahead = read_fields(index + read_ahead)
        if move.source == EMPTY:
            slots.append(Slot(SlotOp.CLEAR, dst=move.dst, move=index))
        elif move.source == NEW:
            slots.append(Slot(SlotOp.MOVE, wen=True, dst=move.dst, wtag=new_tag, move=index, **ahead))
        else:
            slots.append(Slot(SlotOp.MOVE, wen=True, dst=move.dst, wtag=index % move_tags, move=index, **ahead))
    return slots


# PARTITION TIMING
#
# Edges after the slot enters the ingress register (E0) at which a slot touches
# each memory. A reading slot carries the source bound down the pipeline and
# loads bound and record into its entry together at the load edge (E14 at 511,
# E16 at 1,023). A writing slot takes the bound of its entry at E-1 and the
# record at the record edge (E13 or E15).


def access_edge(level):
    return level if level <= 5 else 2 * level - 7


BOUND_USE_EDGE = -1


def bound_memory(position, settings=DEFAULT):
    level = level_of(position, settings.levels)
    if level <= 5:
        return f"flops{level}"
    if level == settings.levels and settings.half_banks:
        return f"level{level}_{position >> (settings.levels - 1)}"
    return f"level{level}"


def record_memory(position, settings=DEFAULT):
    if settings.half_banks:
        return f"record{position >> (settings.levels - 1)}{position & 1}"
    return f"record{position & 1}"


def check_slot_timing(slots, spacing=SLOT_SPACING, depth=DEPTH, load_edge=None):
    """Faults of a slot sequence entering every spacing cycles: two accesses to one memory in one
    edge, or a write from a buffer entry that does not hold the move's value at that edge."""
    settings = sizes(depth)
    load_edge = settings.load_edge if load_edge is None else load_edge
    faults = []
    accesses = {}
    loads = {}  # tag -> ([edge], [move]), in edge order

    def access(memory, edge, what):
        if memory.startswith("flops"):
            return
        if (memory, edge) in accesses:
            faults.append(f"{memory} accessed twice at edge {edge}: {accesses[(memory, edge)]} and {what}")
        accesses[(memory, edge)] = what

    for number, slot in enumerate(slots):
        start = number * spacing
        if slot.ren:
            level = level_of(slot.src, settings.levels)
            access(bound_memory(slot.src, settings), start + access_edge(level), f"slot {number} read {slot.src}")
            access(record_memory(slot.src, settings), start + settings.record_edge, f"slot {number} read {slot.src}")
            edges, moves = loads.setdefault(slot.rtag, ([], []))
            edges.append(start + load_edge)
            moves.append(slot.read_move)
        if slot.wen or slot.op == SlotOp.CLEAR:
            level = level_of(slot.dst, settings.levels)
            access(bound_memory(slot.dst, settings), start + access_edge(level), f"slot {number} write {slot.dst}")
            access(record_memory(slot.dst, settings), start + settings.record_edge, f"slot {number} write {slot.dst}")

    # An entry read at the edge that reloads it still gives the old value.
    for number, slot in enumerate(slots):
        if not slot.wen or slot.wtag == settings.new_tag:
            continue
        start = number * spacing
        edges, moves = loads.get(slot.wtag, ([], []))
        for half, edge in (("bound", start + BOUND_USE_EDGE), ("record", start + settings.record_edge)):
            earlier = bisect.bisect_left(edges, edge)
            holder = moves[earlier - 1] if earlier else None
            if holder != slot.move:
                faults.append(f"slot {number} writes {slot.dst} from tag {slot.wtag} {half} at edge {edge} "
                              f"holding move {holder}, not move {slot.move}")
    return faults
