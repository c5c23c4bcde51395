import unittest

from dve_model import Block, Layer, Row, Slot, update, tile_end, pack_beat, sample_number
from dve_model import COMMAND_READ, COMMAND_WRITE, COMMAND_DONE, IDENTIFIER, engine_hop, ring_header


def translucent(row, depth, prim, coverage, less_equal=False):
    return update(row, depth, prim, coverage, True, less_equal)


def opaque(row, depth, prim, coverage=255, less_equal=False):
    return update(row, depth, prim, coverage, False, less_equal)


class UpdateRule(unittest.TestCase):

    def test_partial_opaque_is_a_layer(self):
        row = Row()
        self.assertIsNone(opaque(row, 100, 1))
        self.assertIsNone(opaque(row, 10, 2, coverage=128))
        self.assertTrue(row.opaque_valid)
        self.assertEqual((row.opaque_depth, row.opaque_prim), (100, 1))
        self.assertEqual(row.layers, [Layer(10, 2, 128)])

    def test_insert_then_merge_rear_two(self):
        row = Row()
        for prim, depth in enumerate((10, 20, 30, 40), start=1):
            self.assertIsNone(translucent(row, depth, prim, 20))
        self.assertEqual(translucent(row, 50, 5, 200), "merge")
        self.assertEqual(row.layers, [Layer(10, 1, 20), Layer(20, 2, 20), Layer(30, 3, 20), Layer(40, 4, 220)])

        # 20 + 20 + 20 + 220 lie in front of 45
        self.assertEqual(translucent(row, 45, 6, 10), "discard_covered")
        self.assertEqual(len(row.layers), 4)

    def test_equal_depth_goes_behind(self):
        row = Row()
        translucent(row, 30, 1, 40)
        translucent(row, 30, 2, 40)
        self.assertEqual([layer.prim for layer in row.layers], [1, 2])

        row = Row()
        translucent(row, 30, 1, 40, less_equal=True)
        translucent(row, 30, 2, 40, less_equal=True)
        self.assertEqual([layer.prim for layer in row.layers], [2, 1])

        row = Row()
        opaque(row, 50, 1)
        self.assertEqual(translucent(row, 50, 2, 40), "discard_opaque")
        self.assertIsNone(translucent(row, 50, 2, 40, less_equal=True))

    def test_opaque_discard_has_priority(self):
        row = Row()
        opaque(row, 30, 3)
        translucent(row, 10, 1, 200)
        translucent(row, 20, 2, 100)
        self.assertEqual(translucent(row, 40, 4, 10), "discard_opaque")
        self.assertEqual(translucent(row, 25, 5, 10), "discard_covered")

    def test_full_opaque_removes_layers_behind(self):
        row = Row()
        translucent(row, 10, 1, 20)
        translucent(row, 40, 2, 20)
        translucent(row, 60, 3, 20)
        self.assertIsNone(opaque(row, 30, 4))
        self.assertEqual(row.layers, [Layer(10, 1, 20)])
        self.assertEqual(row.opaque_depth, 30)

    def test_merge_saturates(self):
        row = Row()
        for depth in (10, 20, 30, 40):
            translucent(row, depth, depth, 100 if depth == 40 else 1)
        self.assertEqual(translucent(row, 50, 50, 200), "merge")
        self.assertEqual(row.layers[3], Layer(40, 40, 255))

    def test_uncovered_sample_is_skipped(self):
        row = Row()
        self.assertIsNone(opaque(row, 10, 1, coverage=0))
        self.assertFalse(row.opaque_valid)


class Formats(unittest.TestCase):

    def test_row_fields(self):
        row = Row()
        opaque(row, 0xABCDEF, 0x12345)
        translucent(row, 5, 0xFFFFF, 7)
        value = row.pack()
        self.assertEqual(value >> 253, 1)
        self.assertEqual((value >> 252) & 1, 1)
        self.assertEqual((value >> 228) & 0xFFFFFF, 0xABCDEF)
        self.assertEqual((value >> 208) & 0xFFFFF, 0x12345)
        self.assertEqual((value >> 156) & ((1 << 52) - 1), (5 << 28) | (0xFFFFF << 8) | 7)
        self.assertEqual(Row.unpack(value).pack(), value)

    def test_slot_fields(self):
        slot = Slot(6, tile_x=0x81, tile_y=0x42, quad_x=5, quad_y=3, prim=0xABCDE, translucent=True,
                    samples=((0x112233, 1), (0, 0), (0, 0), (0xFFFFFF, 255)))
        value = slot.pack()
        self.assertEqual(value & 0xFFFFFFFF, 0x11223301)
        self.assertEqual((value >> 96) & 0xFFFFFFFF, 0xFFFFFFFF)
        self.assertEqual((value >> 128) & 0xFFFFF, 0xABCDE)
        self.assertEqual((value >> 148) & 1, 1)
        self.assertEqual((value >> 149) & 7, 3)
        self.assertEqual((value >> 152) & 7, 5)
        self.assertEqual((value >> 155) & 0xFF, 0x42)
        self.assertEqual((value >> 163) & 0xFF, 0x81)
        self.assertEqual((value >> 171) & 7, 6)
        self.assertEqual(value >> 174, 0b10)
        self.assertEqual(sample_number(5, 3, 3), 16 * 7 + 11)
        self.assertEqual(pack_beat(None, tile_end(1)) >> 350, 0b11)


class BlockLevel(unittest.TestCase):

    def test_drain_order_and_clear(self):
        block = Block()
        block.beat(Slot(2, quad_x=0, quad_y=0, samples=((5, 255),) * 4), tile_end(2, 3, 4))
        self.assertEqual(len(block.drained), 256)
        self.assertEqual([entry[3] for entry in block.drained], list(range(256)))
        self.assertTrue(block.drained[-1][5])
        self.assertEqual(block.drained[17][4] >> 252, 0b0001)
        self.assertEqual(block.drained[2][4], 0)
        block.beat(tile_end(2, 3, 4), None)
        self.assertTrue(all(entry[4] == 0 for entry in block.drained[256:]))

    def test_ring_registers(self):
        block = Block()
        self.assertEqual(block.ring(COMMAND_READ, 0, 0, 0), (ring_header(COMMAND_DONE, 0, 0), IDENTIFIER))
        hop = engine_hop(4)
        self.assertEqual(hop, 8)
        block.ring(COMMAND_WRITE, hop, 0, 3)
        self.assertEqual(block.ring(COMMAND_READ, hop, 0, 0)[1], 3)
        self.assertEqual(block.ring(COMMAND_READ, 9, 0, 0x55), (ring_header(COMMAND_READ, 0, 0), 0x55))

        block.slot(Slot(4, samples=((10, 255), (0, 0), (0, 0), (0, 0))))
        block.slot(Slot(4, samples=((20, 255), (0, 0), (0, 0), (0, 0))))
        block.ring(COMMAND_WRITE, hop, 1, 0)
        self.assertEqual(block.ring(COMMAND_READ, hop, 2, 0)[1], 1)
        self.assertEqual(block.ring(COMMAND_READ, hop, 3, 0)[1], 0)


if __name__ == "__main__":
    unittest.main()
