import json
import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import atu_model as atu
from atu_model import EMPTY, NEW, Fault, Result, Segment, Table

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
PAGE = 1 << atu.OFFSET_BITS


def spaced_table(count, spacing=0x1000, length=0x800, depth=atu.DEPTH):
    table = Table(depth)
    for position in range(1, count + 1):
        table.entries[position] = Segment(spacing * position, length, 0x100000 + 0x1000 * position)
    return table


def probe_pages(*tables):
    pages = {0, atu.EMPTY_BOUND}
    for table in tables:
        for segment in table.segments():
            for page in (segment.bound - 1, segment.bound, segment.bound + segment.length - 1,
                         segment.bound + segment.length):
                if 0 <= page <= atu.EMPTY_BOUND:
                    pages.add(page)
    return sorted(pages)


def count_rank(table, page):
    return sum(1 for position in range(1, table.depth + 1)
               if table.bound(position) != atu.EMPTY_BOUND and table.bound(position) <= page)


class SizesTest(unittest.TestCase):
    def test_release_depth(self):
        settings = atu.sizes(511)
        self.assertEqual(settings, atu.DEFAULT)
        self.assertEqual((settings.levels, settings.latency, settings.record_edge, settings.load_edge), (9, 15, 13, 14))
        self.assertEqual((settings.read_ahead, settings.move_tags, settings.buffer_entries), (8, 9, 10))
        self.assertFalse(settings.half_banks)

    def test_derivative_depth(self):
        settings = atu.sizes(1023)
        self.assertEqual((settings.levels, settings.latency, settings.record_edge, settings.load_edge), (10, 17, 15, 16))
        self.assertEqual((settings.read_ahead, settings.move_tags, settings.buffer_entries), (10, 11, 12))
        self.assertTrue(settings.half_banks)

    def test_other_depths_refused(self):
        for depth in (255, 512, 2047):
            with self.assertRaises(ValueError):
                atu.sizes(depth)

    def test_derivative_banks(self):
        settings = atu.sizes(1023)
        self.assertEqual(atu.bound_memory(512, settings), "flops1")
        self.assertEqual(atu.bound_memory(511, settings), "level10_0")
        self.assertEqual(atu.bound_memory(513, settings), "level10_1")
        self.assertEqual(atu.bound_memory(514, settings), "level9")
        self.assertEqual([atu.record_memory(position, settings) for position in (2, 3, 512, 1023)],
                         ["record00", "record01", "record10", "record11"])
        self.assertEqual(atu.bound_memory(511), "level9")
        self.assertEqual(atu.record_memory(511), "record1")


class DepthCase(unittest.TestCase):
    depth = atu.DEPTH

    def spaced(self, count=0, **spacing):
        return spaced_table(count, depth=self.depth, **spacing)


class RefusalTest(DepthCase):
    def test_duplicate(self):
        table = self.spaced(5)
        self.assertEqual(table.insert(Segment(0x3000, 1, 0)), Result.DUPLICATE)
        self.assertEqual(table.entries, self.spaced(5).entries)

    def test_full(self):
        table = self.spaced(self.depth)
        self.assertEqual(table.count, self.depth)
        self.assertEqual(len(table.entries), self.depth + 1)
        self.assertEqual(table.insert(Segment(0x10, 1, 0)), Result.FULL)
        self.assertEqual(table.insert(Segment(0x3000, 1, 0)), Result.DUPLICATE)
        self.assertEqual(table.insert(Segment(0x3000, 0, 0)), Result.BAD_SEGMENT)
        self.assertEqual(table.insert(Segment(atu.EMPTY_BOUND, 1, 0)), Result.BAD_SEGMENT)
        self.assertEqual(table.entries, self.spaced(self.depth).entries)

    def test_one_short_of_full(self):
        table = self.spaced(self.depth - 1)
        self.assertEqual(table.insert(Segment(0x10, 1, 0)), Result.OK)
        self.assertEqual(table.count, self.depth)
        self.assertEqual(table.search(0x1000 * (self.depth - 1)), (self.depth, True))

    def test_absent(self):
        table = self.spaced(5)
        self.assertEqual(table.delete(0x3001), Result.ABSENT)
        self.assertEqual(table.delete(atu.EMPTY_BOUND), Result.ABSENT)
        self.assertEqual(Table(self.depth).delete(0), Result.ABSENT)
        self.assertEqual(table.entries, self.spaced(5).entries)

    def test_bad_segment(self):
        bad = [
            Segment(atu.EMPTY_BOUND, 1, 0),
            Segment(0x10, 0, 0),
            Segment(0x10, atu.MAX_LENGTH + 1, 0),
            Segment(0x10, 2, atu.TARGET_LIMIT - 1),
            Segment(0x10, atu.MAX_LENGTH, atu.TARGET_LIMIT - atu.MAX_LENGTH + 1),
        ]
        for segment in bad:
            table = self.spaced(3)
            self.assertEqual(table.insert(segment), Result.BAD_SEGMENT, segment)
            self.assertEqual(table.count, 3)

    def test_target_ends_at_limit(self):
        table = Table(self.depth)
        self.assertEqual(table.insert(Segment(0x10, 2, atu.TARGET_LIMIT - 2)), Result.OK)
        self.assertEqual(table.insert(Segment(atu.EMPTY_BOUND - 1, 1, 0)), Result.OK)
        self.assertEqual(table.count, 2)

    def test_clear(self):
        table = self.spaced(100)
        table.clear()
        self.assertEqual(table.count, 0)
        self.assertEqual(table.translate(0x1000 * PAGE, False), (True, Fault.MISS, 0))


class TranslationTest(DepthCase):
    def setUp(self):
        self.table = Table(self.depth)
        self.table.insert(Segment(0x100, 0x10, 0x9000, read=True, write=False))
        self.table.insert(Segment(0x200, 0x1, 0x20, read=False, write=True))

    def test_boundary_pages(self):
        translate = self.table.translate
        self.assertEqual(translate(0xFF * PAGE, False).code, Fault.MISS)
        self.assertEqual(translate(0x100 * PAGE + 0x7, False), (False, Fault.NONE, 0x9000 * PAGE + 0x7))
        self.assertEqual(translate(0x10F * PAGE + 0xFFF, False), (False, Fault.NONE, 0x900F * PAGE + 0xFFF))
        self.assertEqual(translate(0x110 * PAGE, False).code, Fault.MISS)
        self.assertEqual(translate(0x1FF * PAGE, False).code, Fault.MISS)
        self.assertEqual(translate(0x200 * PAGE, True), (False, Fault.NONE, 0x20 * PAGE))
        self.assertEqual(translate(0x201 * PAGE, True).code, Fault.MISS)
        self.assertEqual(translate(atu.EMPTY_BOUND * PAGE + 0xFFF, False).code, Fault.MISS)

    def test_permission_after_limit(self):
        translate = self.table.translate
        self.assertEqual(translate(0x105 * PAGE, True), (True, Fault.PERM, 0))
        self.assertEqual(translate(0x200 * PAGE, False), (True, Fault.PERM, 0))
        self.assertEqual(translate(0x110 * PAGE, True).code, Fault.MISS)

    def test_empty_table(self):
        for page in (0, 1, 0x1000, atu.EMPTY_BOUND):
            self.assertEqual(Table(self.depth).rank(page), 0)
            self.assertEqual(Table(self.depth).translate(page * PAGE, False), (True, Fault.MISS, 0))

    def test_last_page(self):
        table = Table(self.depth)
        table.insert(Segment(atu.EMPTY_BOUND - 1, 1, 0x77))
        self.assertEqual(table.translate((atu.EMPTY_BOUND - 1) * PAGE, False), (False, Fault.NONE, 0x77 * PAGE))
        self.assertEqual(table.translate(atu.EMPTY_BOUND * PAGE, False).code, Fault.MISS)

    def test_tree_walk_counts_bounds(self):
        for count in (self.depth * 3 // 5, self.depth):
            table = self.spaced(count, spacing=0x300)
            for page in probe_pages(table):
                self.assertEqual(table.rank(page), count_rank(table, page))

    def test_search(self):
        table = self.spaced(10)
        self.assertEqual(table.search(0x5000), (5, True))
        self.assertEqual(table.search(0x5001), (5, False))
        self.assertEqual(table.search(0xFFF), (0, False))


class VectorTest(DepthCase):
    def test_r5_vectors(self):
        cases = json.loads((CASES / "translate_r5.json").read_text())["cases"]
        self.assertEqual(len(cases), 3)
        for case in cases:
            table = Table(self.depth)
            for number, step in enumerate(case["steps"]):
                where = f"{case['name']} step {number}"
                value = {key: int(field, 0) if isinstance(field, str) and field.startswith("0x") else field
                         for key, field in step.items()}
                segment = None
                if "length" in value:
                    segment = Segment(value["bound"], value["length"], value["target"],
                                      bool(value["read"]), bool(value["write"]))
                if step["op"] == "insert":
                    self.assertEqual(table.insert(segment), Result[step["result"]], where)
                elif step["op"] == "delete":
                    self.assertEqual(table.delete(value["bound"]), Result[step["result"]], where)
                elif step["op"] == "write_position":
                    table.entries[value["position"]] = segment
                elif step["op"] == "lookup":
                    response = table.translate(value["addr"], bool(value["write"]))
                    expected = (bool(value["fault"]), Fault[step["code"]], value["rsp_addr"])
                    self.assertEqual(response, expected, where)
                else:
                    self.fail(f"{where}: unknown op {step['op']}")


class UpdateTest(DepthCase):
    def check_every_step(self, before, moves, new_segment=None):
        after = before.copy()
        for move in moves:
            after.apply_move(move, new_segment)
        pages = probe_pages(before, after)
        expected = {page: (before.translate(page * PAGE, False), after.translate(page * PAGE, False))
                    for page in pages}
        table = before.copy()
        for number, move in enumerate(moves):
            table.apply_move(move, new_segment)
            bounds = [table.bound(position) for position in range(1, self.depth + 1)]
            self.assertEqual(bounds, sorted(bounds), f"unsorted after move {number}")
            for page in pages:
                self.assertIn(table.translate(page * PAGE, False), expected[page],
                              f"page {page:#x} after move {number} {move}")
        return table

    def test_insert_at_1_into_one_short_of_full(self):
        depth = self.depth
        before = self.spaced(depth - 1)
        segment = Segment(0x10, 0x20, 0x4000)
        result, moves = before.plan_insert(segment)
        self.assertEqual(result, Result.OK)
        self.assertEqual(len(moves), depth)
        self.assertEqual(moves[0], (depth, depth - 1))
        self.assertEqual(moves[-2], (2, 1))
        self.assertEqual(moves[-1], (1, NEW))
        after = self.check_every_step(before, moves, segment)
        self.assertEqual(after.count, depth)
        self.assertEqual(after.entries[1], segment)
        self.assertEqual(after.entries[depth], before.entries[depth - 1])

    def test_delete_at_1_from_full(self):
        depth = self.depth
        before = self.spaced(depth)
        result, moves = before.plan_delete(0x1000)
        self.assertEqual(result, Result.OK)
        self.assertEqual(len(moves), depth)
        self.assertEqual(moves[0], (1, 2))
        self.assertEqual(moves[-1], (depth, EMPTY))
        after = self.check_every_step(before, moves)
        self.assertEqual(after.count, depth - 1)
        self.assertEqual(after.entries[1:depth], before.entries[2:depth + 1])

    def test_append_and_delete_last(self):
        before = self.spaced(20)
        segment = Segment(0x100000, 1, 0)
        result, moves = before.plan_insert(segment)
        self.assertEqual(moves, [(21, NEW)])
        result, moves = before.plan_delete(0x14000)
        self.assertEqual(moves, [(20, EMPTY)])


class SlotScheduleTest(DepthCase):
    def setUp(self):
        self.settings = atu.sizes(self.depth)

    def schedule(self, moves, **changes):
        return atu.slot_schedule(moves, depth=self.depth, **changes)

    def faults(self, slots, **changes):
        return atu.check_slot_timing(slots, depth=self.depth, **changes)

    def schedules(self):
        depth = self.depth
        for position in range(1, depth + 1):
            yield self.schedule(self.spaced(depth - 1).plan_insert(Segment(0x1000 * position - 0x10, 1, 0))[1])
            yield self.schedule(self.spaced(depth).plan_delete(0x1000 * position)[1])

    def short_schedules(self):
        for count in range(1, self.depth):
            table = self.spaced(count)
            for shifts in range(min(count, self.settings.read_ahead + 1)):
                position = count - shifts
                yield self.schedule(table.plan_insert(Segment(0x1000 * position + 0x10, 1, 0))[1])
                yield self.schedule(table.plan_delete(0x1000 * position)[1])

    def check_clean(self, slots):
        self.assertEqual(self.faults(slots), [])
        self.assertEqual(self.faults(slots, spacing=3), [])
        self.assertTrue(all(slot.wtag <= self.settings.new_tag and slot.rtag <= self.settings.new_tag
                            for slot in slots))
        self.assertTrue(all((slot.dst - slot.src) % 2 for slot in slots if slot.wen and slot.ren))
        self.assertTrue(all(slot.wtag != slot.rtag for slot in slots if slot.wen and slot.ren))

    def test_every_position_is_clean(self):
        for slots in self.schedules():
            self.check_clean(slots)

    def test_short_updates_are_clean(self):
        for slots in self.short_schedules():
            self.check_clean(slots)

    def test_slot_count(self):
        read_ahead = self.settings.read_ahead
        slots = self.schedule(self.spaced(self.depth - 1).plan_insert(Segment(0x10, 1, 0))[1])
        self.assertEqual(len(slots), self.depth + read_ahead)
        self.assertEqual(sum(slot.op == atu.SlotOp.MOVE and not slot.wen for slot in slots), read_ahead)
        slots = self.schedule(self.spaced(20).plan_insert(Segment(0x100000, 1, 0))[1])
        self.assertEqual(slots, [atu.Slot(atu.SlotOp.MOVE, wen=True, dst=21, wtag=self.settings.new_tag, move=0)])

    def test_odd_read_ahead_collides(self):
        moves = self.spaced(self.depth - 1).plan_insert(Segment(0x10, 1, 0))[1]
        faults = self.faults(self.schedule(moves, read_ahead=self.settings.read_ahead - 1))
        self.assertTrue(any("accessed twice" in fault for fault in faults))

    def test_short_read_ahead_and_small_buffer_fail(self):
        read_ahead = self.settings.read_ahead
        moves = self.spaced(self.depth).plan_delete(0x1000)[1]
        self.assertTrue(self.faults(self.schedule(moves, read_ahead=read_ahead - 2)))
        self.assertTrue(self.faults(self.schedule(moves, move_tags=read_ahead - 1)))
        short = self.spaced(self.depth).plan_delete(0x1000 * (self.depth - 6))[1]
        self.assertTrue(self.faults(self.schedule(short, read_ahead=read_ahead - 2)))

    # The writing slot takes its record at the record edge and the same slot
    # reloads the entry one edge later, so one rotating tag fewer would still
    # hold. The engine keeps the extra one so that wtag and rtag of one slot
    # always differ.
    def test_tag_margin(self):
        moves = self.spaced(self.depth).plan_delete(0x1000)[1]
        self.assertEqual(self.faults(self.schedule(moves, move_tags=self.settings.read_ahead)), [])


class UpdateTestDeep(UpdateTest):
    depth = 1023


class RefusalTestDeep(RefusalTest):
    depth = 1023


class TranslationTestDeep(TranslationTest):
    depth = 1023


class VectorTestDeep(VectorTest):
    depth = 1023


class SlotScheduleTestDeep(SlotScheduleTest):
    depth = 1023

    # With the release read-ahead of 8 the slot that writes move 0 enters 16
    # cycles after the slot that reads its source, and takes the bound at its
    # E-1, one edge before the entry is loaded at E16.
    def test_release_read_ahead_fails(self):
        moves = self.spaced(self.depth).plan_delete(0x1000)[1]
        faults = self.faults(self.schedule(moves, read_ahead=8))
        self.assertEqual(faults[0], "slot 8 writes 1 from tag 0 bound at edge 15 holding move None, not move 0")
        self.assertEqual(self.faults(self.schedule(moves, read_ahead=8), load_edge=14), [])


if __name__ == "__main__":
    unittest.main()
