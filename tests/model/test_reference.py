import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import reference  # noqa: E402


def colour_bits(c0, c1, indices):
    bits = c0 | c1 << 16
    for t, index in enumerate(indices):
        bits |= index << (32 + 2 * t)
    return bits


def alpha_bits(a0, a1, indices):
    bits = a0 | a1 << 8
    for t, index in enumerate(indices):
        bits |= index << (16 + 3 * t)
    return bits


RED = 0xF800
BLUE = 0x001F
RAMP = [0, 1, 2, 3] + [0] * 12
ALPHA_RAMP = list(range(8)) * 2


class Decoding(unittest.TestCase):
    # expected texels worked by hand from the rounding rules

    def test_bc1_four_colour(self):
        texels = reference.decode_block(1, colour_bits(RED, BLUE, RAMP))
        self.assertEqual(texels[:4], [0xFF0000FF, 0xFFFF0000, 0xFF5500AA, 0xFFAA0055])
        self.assertEqual(texels[15], 0xFF0000FF)

    def test_bc1_three_colour(self):
        texels = reference.decode_block(1, colour_bits(BLUE, RED, RAMP))
        self.assertEqual(texels[:4], [0xFFFF0000, 0xFF0000FF, 0xFF800080, 0x00000000])

    def test_bc1_equal_endpoints_are_three_colour(self):
        texels = reference.decode_block(1, colour_bits(RED, RED, [3] * 16))
        self.assertEqual(texels, [0] * 16)

    def test_channel_widening(self):
        c0 = 16 << 11 | 32 << 5 | 1
        texels = reference.decode_block(1, colour_bits(c0, 0, [0] * 16))
        self.assertEqual(texels[0], 0xFF << 24 | 8 << 16 | 130 << 8 | 132)

    def test_bc2_alpha_and_forced_four_colour(self):
        alpha = 0xF | 0x1 << 4 | 0x8 << 8
        raw = alpha | colour_bits(BLUE, RED, [3, 3, 3] + [0] * 13) << 64
        texels = reference.decode_block(2, raw)
        self.assertEqual(texels[:3], [0xFF5500AA, 0x115500AA, 0x885500AA])
        self.assertEqual(texels[3], 0x00FF0000)

    def test_bc4_eight_values(self):
        texels = reference.decode_block(4, alpha_bits(200, 10, ALPHA_RAMP))
        reds = [texel & 0xFF for texel in texels[:8]]
        self.assertEqual(reds, [200, 10, 173, 146, 119, 91, 64, 37])
        self.assertTrue(all(texel >> 8 == 0xFF0000 for texel in texels))

    def test_bc4_six_values(self):
        texels = reference.decode_block(4, alpha_bits(10, 200, ALPHA_RAMP))
        reds = [texel & 0xFF for texel in texels[:8]]
        self.assertEqual(reds, [10, 200, 48, 86, 124, 162, 0, 255])

    def test_bc3_alpha_block_with_colour(self):
        raw = alpha_bits(200, 10, ALPHA_RAMP) | colour_bits(RED, BLUE, RAMP) << 64
        texels = reference.decode_block(3, raw)
        self.assertEqual(texels[2], 173 << 24 | 0x5500AA)
        self.assertEqual(texels[7], 37 << 24 | 0x0000FF)

    def test_bc5_red_and_green(self):
        raw = alpha_bits(200, 10, ALPHA_RAMP) | alpha_bits(10, 200, ALPHA_RAMP) << 64
        texels = reference.decode_block(5, raw)
        self.assertEqual(texels[2], 0xFF000000 | 48 << 8 | 173)
        self.assertEqual(texels[6], 0xFF000000 | 0 << 8 | 64)

    def test_illegal_formats_give_zero(self):
        for fmt in (0, 6, 7):
            self.assertEqual(reference.decode_block(fmt, (1 << 128) - 1), [0] * 16)

    def test_beat_layout(self):
        texels = list(range(1, 17))
        beat0, beat1 = reference.beats(texels)
        self.assertEqual(beat0 & 0xFFFFFFFF, 1)
        self.assertEqual(beat1 >> 32 & 0xFFFFFFFF, 10)
        self.assertEqual(beat1 >> 224, 16)


def memory(fmt, addr):
    return colour_bits(RED, BLUE, [addr % 4] * 16) | alpha_bits(addr & 0xFF, 3, ALPHA_RAMP) << 64


def word(request_id, fmt, addr):
    return reference.pack_request(request_id, fmt, addr)


class Cache(unittest.TestCase):
    def setUp(self):
        self.cache = reference.TextureCache(memory)

    def test_request_fields(self):
        self.assertEqual(reference.unpack_request(word(0x5A5, 3, 0x2_1234_5678)), (0x5A5, 3, 0x2_1234_5678))
        self.assertEqual(reference.split_address(0b1_101010_011), (3, 42, 1))

    def test_miss_fill_then_hit(self):
        outcome = self.cache.request(2, word(7, 1, 0x1234))
        self.assertEqual(outcome.kind, "miss")
        returns = self.cache.service()
        self.assertEqual([(fill.sm, fill.request_id) for fill in returns], [(2, 7)])
        self.assertEqual(returns[0].texels, reference.expected_texels(word(7, 1, 0x1234), memory))
        hit = self.cache.request(5, word(8, 1, 0x1234))
        self.assertEqual(hit.kind, "hit")
        self.assertEqual(hit.texels, returns[0].texels)
        self.assertEqual(self.cache.stats["l2req"], 1)

    def test_two_sms_share_one_fetch(self):
        self.cache.request(0, word(1, 2, 0x40))
        merge = self.cache.request(6, word(2, 2, 0x40))
        self.assertEqual(merge.kind, "merge")
        returns = self.cache.service()
        self.assertEqual(sorted((fill.sm, fill.request_id) for fill in returns), [(0, 1), (6, 2)])
        self.assertEqual(self.cache.stats["l2req"], 1)

    def test_formats_are_separate_lines(self):
        self.cache.request(0, word(1, 1, 0x80))
        self.assertEqual(self.cache.request(0, word(2, 4, 0x80)).kind, "miss")

    def test_tag_hit_beats_draining_entry(self):
        bank = reference.Bank()
        bank.lookup(0, 1, 1, 5)
        bank.lookup(1, 2, 1, 5)
        bank.l2_sent(0)
        bank.fill(0, memory(1, 5 << 3))
        self.assertEqual(bank.lookup(2, 3, 1, 5).kind, "hit")
        self.assertEqual(len(bank.entries[0].waiters), 2)

    def test_filling_entry_still_merges(self):
        bank = reference.Bank()
        bank.lookup(0, 1, 1, 5)
        bank.l2_sent(0)
        bank.begin_fill(0, memory(1, 5 << 3))
        self.assertEqual(bank.lookup(1, 2, 1, 5).kind, "merge")

    def test_pinned_way_is_not_a_victim(self):
        bank = reference.Bank()
        first = bank.lookup(0, 1, 1, 0 << 6 | 9)
        second = bank.lookup(0, 2, 1, 1 << 6 | 9)
        self.assertEqual((first.way, second.way), (0, 1))

    def test_plru_after_fills(self):
        bank = reference.Bank()
        ways = []
        for tag in range(4):
            outcome = bank.lookup(0, tag, 1, tag << 6)
            bank.l2_sent(outcome.entry)
            bank.fill(outcome.entry, 0)
            bank.drain(outcome.entry)
            ways.append(outcome.way)
        self.assertEqual(ways, [0, 2, 1, 3])
        self.assertEqual(bank.lookup(0, 9, 1, 9 << 6).way, 0)

    def test_fully_pinned_set_waits_for_a_way(self):
        bank = reference.Bank()
        for tag in range(4):
            bank.lookup(0, tag, 1, tag << 6)
        waiting = bank.lookup(0, 4, 1, 4 << 6)
        self.assertEqual(bank.entries[waiting.entry].state, reference.WAIT_WAY)
        for index in range(4):
            bank.l2_sent(index)
        self.assertIsNone(bank.next_l2_request())
        bank.fill(2, 0)
        bank.drain(2)
        self.assertEqual(bank.entries[waiting.entry].state, reference.NEED_L2)
        self.assertEqual(bank.entries[waiting.entry].way, 2)

    def test_invalidate_marks_entries(self):
        self.cache.request(1, word(1, 1, 0x200))
        self.cache.invalidate()
        fresh = self.cache.request(1, word(2, 1, 0x200))
        self.assertEqual(fresh.kind, "miss")
        self.assertTrue(self.cache.banks[0].marked)
        returns = self.cache.service()
        self.assertEqual(sorted(fill.request_id for fill in returns), [1, 2])
        self.assertFalse(self.cache.banks[0].marked)
        self.assertEqual(self.cache.request(1, word(3, 1, 0x200)).kind, "hit")

    def test_marked_fill_leaves_line_invalid(self):
        bank = reference.Bank()
        bank.lookup(0, 1, 1, 3)
        bank.invalidate()
        bank.l2_sent(0)
        bank.fill(0, 0)
        self.assertEqual(len(bank.drain(0)), 1)
        self.assertEqual(bank.lookup(0, 2, 1, 3).kind, "miss")

    def test_illegal_format(self):
        outcome = self.cache.request(3, word(0x7FF, 6, 0x10))
        self.assertEqual((outcome.kind, outcome.texels), ("illegal", [0] * 16))
        self.assertEqual(self.cache.stats["hit"], 0)
        self.assertEqual(self.cache.error, (3, 6, 0x7FF))

    def test_hold_and_overflow(self):
        bank = reference.Bank()
        for index in range(10):
            self.assertFalse(bank.hold)
            bank.lookup(0, index, 1, index)
        self.assertTrue(bank.hold)
        for index in range(10, 16):
            bank.lookup(0, index, 1, index)
        with self.assertRaises(reference.TableOverflow):
            bank.lookup(0, 16, 1, 16)


if __name__ == "__main__":
    unittest.main()
