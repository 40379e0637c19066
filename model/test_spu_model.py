import random
import unittest

from spu_model import (
    BANKS, ENTRIES, OP_LOWER, OP_PREFIX_UPPER, OP_UPPER, REG_BIND_ERROR, REG_COMMIT,
    REG_STATUS, ROWS, STATUS_BAD, STATUS_NO_PAGE, STATUS_OK, Dictionary, Lookup,
    RegisterFile, Result, Spu, bitmap_beat, common_bytes, int_to_word, pad_key, word)


def lo_address(predicate):
    return 0x040 + 0x10 * predicate


def hi_address(predicate):
    return 0x044 + 0x10 * predicate


def bind_lo_address(predicate):
    return 0x048 + 0x10 * predicate


def bind_hi_address(predicate):
    return 0x04C + 0x10 * predicate


def active_lo_address(predicate):
    return 0x080 + 0x8 * predicate


def active_hi_address(predicate):
    return 0x084 + 0x8 * predicate


def r1_page():
    entries = [word("apple"), word("apple"), word("apricot"), word("banana")]
    entries += [word(b"c" + code.to_bytes(2, "big")) for code in range(4, ENTRIES)]
    return entries


def r2_page():
    entries = []
    for code in range(ENTRIES):
        suffix = code.to_bytes(2, "big")
        if code < 1000:
            entries.append(word(b"aa" + suffix))
        elif code < 1010:
            entries.append(word(b"aba" + suffix))
        elif code < 1020:
            entries.append(word(b"abca" + suffix))
        elif code < 1041:
            entries.append(word(b"abcd" + suffix))
        elif code < 1061:
            entries.append(word(b"abce" + suffix))
        elif code < 1101:
            entries.append(word(b"abd" + suffix))
        else:
            entries.append(word(b"ac" + suffix))
    return entries


def r3_page():
    return [word(b"https://" + (1000 * code + 7).to_bytes(8, "big")) for code in range(ENTRIES)]


def random_page(generator, duplicates=0.1):
    value = generator.getrandbits(120)
    entries = []
    for _ in range(ENTRIES):
        entries.append(int_to_word(value))
        if generator.random() >= duplicates:
            value += generator.getrandbits(generator.randint(1, 112)) + 1
    return entries


def loaded(entries):
    dictionary = Dictionary()
    dictionary.load_entries(entries)
    return dictionary


class ReviewR1(unittest.TestCase):
    def setUp(self):
        self.page = loaded(r1_page())

    def check(self, literal, length, op, code, matched, exact):
        result = self.page.lookup(Lookup(word(literal), length, op, 7))
        self.assertEqual(result, Result(7, op, STATUS_OK, exact, matched, code))
        self.assertEqual(self.page.bank_search(Lookup(word(literal), length, op, 7).key(), op), code)

    def test_below_entry_zero(self):
        self.check("ap", 2, OP_LOWER, 0, 2, 0)
        self.check("aa", 2, OP_LOWER, 0, 1, 0)
        self.check("aa", 2, OP_UPPER, 0, 1, 0)
        self.check("aa", 2, OP_PREFIX_UPPER, 0, 1, 0)
        self.check("aardvark", 8, OP_PREFIX_UPPER, 0, 1, 0)

    def test_equal_to_entry_zero(self):
        self.check("apple", 5, OP_LOWER, 0, 5, 1)
        self.check("apple", 5, OP_UPPER, 2, 2, 1)
        self.check("apple", 5, OP_PREFIX_UPPER, 2, 2, 1)
        self.check("apple", 16, OP_PREFIX_UPPER, 2, 2, 1)

    def test_code_zero_needs_no_bank(self):
        key = pad_key(word("ap"), 2, 0)
        self.assertIsNone(self.page.fence_pick(key, OP_LOWER))
        self.assertIsNone(self.page.fence_pick(word("apple"), OP_LOWER))
        self.assertEqual(self.page.fence_pick(word("apple"), OP_UPPER), 0)

    def test_prefix_of_entry_zero(self):
        self.check("ap", 2, OP_PREFIX_UPPER, 3, 0, 1)

    def test_zero_length(self):
        self.check("", 0, OP_LOWER, 0, 0, 0)
        self.check("", 0, OP_UPPER, 0, 0, 0)
        self.check("", 0, OP_PREFIX_UPPER, ENTRIES, 0, 1)

    def test_bytes_past_length_are_ignored(self):
        self.check("appleXYZ", 5, OP_UPPER, 2, 2, 1)
        self.check("apZZ", 2, OP_LOWER, 0, 2, 0)


class ReviewR2(unittest.TestCase):
    def setUp(self):
        self.page = loaded(r2_page())

    def check(self, literal, length, op, code, matched, exact):
        result = self.page.lookup(Lookup(word(literal), length, op, 9))
        self.assertEqual(result, Result(9, op, STATUS_OK, exact, matched, code))

    def test_prefix_across_bank_edge(self):
        self.check("ab", 2, OP_PREFIX_UPPER, 1101, 1, 1)
        self.check("abc", 3, OP_PREFIX_UPPER, 1061, 2, 1)
        self.check("abcd", 4, OP_PREFIX_UPPER, 1041, 3, 1)
        self.check(b"abcd\x04\x06", 6, OP_PREFIX_UPPER, 1031, 5, 1)
        self.check("a", 1, OP_PREFIX_UPPER, ENTRIES, 0, 1)
        self.check("aa", 2, OP_PREFIX_UPPER, 1000, 1, 1)

    def test_lower_bounds_of_the_same_prefixes(self):
        self.check("ab", 2, OP_LOWER, 1000, 2, 0)
        self.check("abc", 3, OP_LOWER, 1010, 3, 0)
        self.check("abcd", 4, OP_LOWER, 1020, 4, 0)
        self.check("ab", 2, OP_UPPER, 1000, 2, 0)

    def test_prefix_picks_bank_from_padded_ones(self):
        ones = pad_key(word("ab"), 2, 0xFF)
        zeros = pad_key(word("ab"), 2, 0x00)
        self.assertEqual(self.page.fence_pick(ones, OP_PREFIX_UPPER), 4)
        self.assertEqual(self.page.fence_pick(zeros, OP_UPPER), 3)
        self.assertEqual(self.page.bank_search(ones, OP_PREFIX_UPPER), 1101)
        self.assertGreater(1101, 3 * ROWS + ROWS)


class ReviewR3(unittest.TestCase):
    def setUp(self):
        self.page = loaded(r3_page())

    def test_fences_share_eight_bytes(self):
        heads = {self.page.entries[bank * ROWS][:8] for bank in range(BANKS)}
        self.assertEqual(heads, {b"https://"})

    def test_bound_2000(self):
        entry = self.page.entries[2000]
        self.assertEqual(self.page.fence_pick(entry, OP_LOWER), 7)
        result = self.page.lookup(Lookup(entry, 16, OP_LOWER, 1))
        self.assertEqual(result, Result(1, OP_LOWER, STATUS_OK, 1, 16, 2000))
        between = word(b"https://" + (1999008).to_bytes(8, "big"))
        result = self.page.lookup(Lookup(between, 16, OP_LOWER, 2))
        self.assertEqual(result, Result(2, OP_LOWER, STATUS_OK, 0, 14, 2000))

    def test_every_bank(self):
        for bank in range(BANKS):
            code = bank * ROWS + 100
            entry = self.page.entries[code]
            self.assertEqual(self.page.fence_pick(entry, OP_LOWER), bank)
            self.assertEqual(self.page.lookup(Lookup(entry, 16, OP_LOWER, bank)).code, code)
            self.assertEqual(self.page.lookup(Lookup(entry, 16, OP_UPPER, bank)).code, code + 1)

    def test_shared_head(self):
        result = self.page.lookup(Lookup(word("https://"), 8, OP_PREFIX_UPPER, 3))
        self.assertEqual(result, Result(3, OP_PREFIX_UPPER, STATUS_OK, 1, 0, ENTRIES))
        result = self.page.lookup(Lookup(word("https://"), 8, OP_LOWER, 4))
        self.assertEqual(result, Result(4, OP_LOWER, STATUS_OK, 0, 8, 0))


class ReviewR7(unittest.TestCase):
    def setUp(self):
        self.spu = Spu()
        self.registers = self.spu.registers
        self.codes = [50, 100, 150, 200] + [0] * 12

    def status(self):
        return self.registers.read(REG_STATUS)[0]

    def test_commit_waits_for_both_bounds(self):
        self.registers.write(bind_lo_address(0), (1 << 31) | 0x11)
        self.registers.write(bind_hi_address(0), (1 << 31) | 0x22)
        self.registers.write(REG_COMMIT, 1)
        self.assertEqual(self.status(), 0xC)

        self.spu.result_leaves(Result(0x11, OP_LOWER, STATUS_OK, 0, 0, 100))
        self.assertEqual(self.registers.read(lo_address(0))[0], 100)
        self.assertEqual(self.spu.code_beat(self.codes, 0x3, True), (0, 3, True))
        self.assertEqual(self.spu.code_beat(self.codes, 0x3, False), (0, 3, False))
        self.assertEqual(self.status(), 0xC)
        self.assertEqual(self.registers.read(active_lo_address(0))[0], 0)

        self.spu.result_leaves(Result(0x22, OP_UPPER, STATUS_OK, 0, 0, 180))
        self.assertEqual(self.status(), 0x4)
        self.assertEqual(self.spu.code_beat(self.codes, 0x3, True), (0, 3, True))
        self.assertEqual(self.spu.code_beat(self.codes, 0x3, True), (0x6, 3, True))
        self.assertEqual(self.status(), 0x0)
        self.assertEqual(self.registers.read(active_lo_address(0))[0], 100)
        self.assertEqual(self.registers.read(active_hi_address(0))[0], 180)

    def test_error_status_loads_nothing(self):
        self.registers.write(hi_address(1), 77)
        self.registers.write(bind_hi_address(1), (1 << 31) | 0x33)
        self.spu.result_leaves(Result(0x33, OP_UPPER, STATUS_NO_PAGE, 0, 0, 0))
        self.assertEqual(self.registers.read(hi_address(1))[0], 77)
        self.assertEqual(self.registers.read(REG_BIND_ERROR)[0], 0x8)
        self.assertEqual(self.registers.read(bind_hi_address(1))[0], 0x33)
        self.registers.write(REG_BIND_ERROR, 0x4)
        self.assertEqual(self.registers.read(REG_BIND_ERROR)[0], 0x8)
        self.registers.write(REG_BIND_ERROR, 0x8)
        self.assertEqual(self.registers.read(REG_BIND_ERROR)[0], 0)

    def test_direct_write_disarms(self):
        self.registers.write(bind_lo_address(2), (1 << 31) | 0x44)
        self.registers.write(lo_address(2), 5)
        self.spu.result_leaves(Result(0x44, OP_LOWER, STATUS_OK, 0, 0, 900))
        self.assertEqual(self.registers.read(lo_address(2))[0], 5)
        self.assertEqual(self.status(), 0)

    def test_failed_bound_ends_the_commit(self):
        self.registers.write(lo_address(1), 64)
        self.registers.write(hi_address(1), 512)
        self.registers.write(bind_lo_address(1), (1 << 31) | 0x66)
        self.registers.write(bind_hi_address(1), (1 << 31) | 0x67)
        self.registers.write(REG_COMMIT, 1)
        self.spu.result_leaves(Result(0x66, OP_LOWER, STATUS_NO_PAGE, 0, 0, 0))
        self.spu.filter.idle()
        self.assertEqual(self.status(), 0xC)
        self.assertEqual(self.registers.read(REG_BIND_ERROR)[0], 0x4)

        self.spu.result_leaves(Result(0x67, OP_UPPER, STATUS_OK, 0, 0, 3100))
        self.spu.filter.idle()
        self.assertEqual(self.status(), 0)
        self.assertEqual(self.registers.ranges()[1], (64, 3100))
        self.assertEqual(self.registers.read(REG_BIND_ERROR)[0], 0x4)

    def test_result_before_arming(self):
        self.spu.result_leaves(Result(0x55, OP_LOWER, STATUS_OK, 0, 0, 300))
        self.registers.write(bind_lo_address(3), (1 << 31) | 0x55)
        self.assertEqual(self.registers.read(lo_address(3))[0], 0)
        self.assertEqual(self.status(), 0x8)


class BankHeads(unittest.TestCase):
    def setUp(self):
        self.entries = random_page(random.Random(11), duplicates=0)
        self.page = loaded(self.entries)

    def check(self, literal, op, code, exact, matched):
        result = self.page.lookup(Lookup(literal, 16, op, 5))
        self.assertEqual(result, Result(5, op, STATUS_OK, exact, matched, code))
        self.assertEqual(self.page.bank_search(literal, op), code)

    def test_entry_zero_of_every_bank(self):
        for bank in range(BANKS):
            head = self.entries[bank * ROWS]
            after = common_bytes(self.entries[bank * ROWS + 1], head)
            self.check(head, OP_LOWER, bank * ROWS, 1, 16)
            self.check(head, OP_UPPER, bank * ROWS + 1, 1, after)
            self.check(head, OP_PREFIX_UPPER, bank * ROWS + 1, 1, after)
            if bank > 0:
                self.assertEqual(self.page.fence_pick(head, OP_LOWER), bank - 1)

    def test_past_the_last_entry(self):
        last = self.entries[ENTRIES - 1]
        above = int_to_word(int.from_bytes(last, "big") + 1)
        self.check(last, OP_UPPER, ENTRIES, 1, 0)
        self.check(last, OP_PREFIX_UPPER, ENTRIES, 1, 0)
        for op in (OP_LOWER, OP_UPPER, OP_PREFIX_UPPER):
            self.check(above, op, ENTRIES, 0, 0)


class Lookups(unittest.TestCase):
    def test_status_order(self):
        page = Dictionary()
        self.assertEqual(page.lookup(Lookup(word("x"), 17, OP_LOWER, 1)).status, STATUS_BAD)
        self.assertEqual(page.lookup(Lookup(word("x"), 3, 5, 1)).status, STATUS_BAD)
        self.assertEqual(page.lookup(Lookup(word("x"), 3, OP_LOWER, 1)).status, STATUS_NO_PAGE)
        page = loaded(r1_page())
        result = page.lookup(Lookup(word("apple"), 20, 6, 0xABCDEF))
        self.assertEqual(result, Result(0xABCDEF, 6, STATUS_BAD, 0, 0, 0))

    def test_packing(self):
        request = Lookup(word("apple"), 5, OP_PREFIX_UPPER, 0x123456)
        self.assertEqual(Lookup.unpack(request.pack()), request)
        self.assertEqual(request.pack() >> 120 & 0xFF, ord("a"))
        result = Result(0x123456, 2, 1, 1, 17, 4096)
        self.assertEqual(Result.unpack(result.pack()), result)
        self.assertEqual(result.pack() & 0x1FFF, 4096)

    def test_bank_search_matches_scan(self):
        generator = random.Random(5)
        for _ in range(3):
            page = loaded(random_page(generator))
            for _ in range(400):
                code = generator.randrange(ENTRIES)
                length = generator.randint(0, 16)
                literal = bytes(page.entries[code][:length]) + bytes(16 - length)
                if generator.random() < 0.3:
                    literal = bytes(generator.getrandbits(8) for _ in range(16))
                for op in (OP_LOWER, OP_UPPER, OP_PREFIX_UPPER):
                    request = Lookup(literal, length, op, 0)
                    self.assertEqual(page.bank_search(request.key(), op),
                                     page.lookup(request).code)

    def test_duplicates_across_bank_edge(self):
        entries = [word(b"m" + code.to_bytes(2, "big")) for code in range(250)]
        entries += [word("same")] * 270
        entries += [word(b"t" + code.to_bytes(2, "big")) for code in range(520, ENTRIES)]
        entries[-1] = b"\xff" * 16
        page = loaded(entries)
        self.assertEqual(page.lookup(Lookup(word("same"), 4, OP_LOWER, 0)).code, 250)
        self.assertEqual(page.lookup(Lookup(word("same"), 4, OP_UPPER, 0)).code, 520)
        self.assertEqual(page.lookup(Lookup(word("sa"), 2, OP_PREFIX_UPPER, 0)).code, 520)
        self.assertEqual(page.bank_search(word("same"), OP_UPPER), 520)
        self.assertEqual(page.bank_search(word("same"), OP_LOWER), 250)
        last = page.lookup(Lookup(b"\xff" * 16, 16, OP_UPPER, 0))
        self.assertEqual(last, Result(0, OP_UPPER, STATUS_OK, 1, 0, ENTRIES))
        last = page.lookup(Lookup(b"\xff" * 16, 16, OP_LOWER, 0))
        self.assertEqual(last, Result(0, OP_LOWER, STATUS_OK, 1, 16, ENTRIES - 1))

    def test_common_bytes(self):
        self.assertEqual(common_bytes(word("abc"), word("abd")), 2)
        self.assertEqual(common_bytes(word("abc"), word("abc")), 16)


class PageLoad(unittest.TestCase):
    def beats(self, count, last_at):
        return [(int_to_word(index), index + 1 == last_at) for index in range(count)]

    def test_exact_page(self):
        self.assertTrue(Dictionary().load(self.beats(ENTRIES, ENTRIES)))

    def test_short_pages(self):
        self.assertFalse(Dictionary().load(self.beats(1, 1)))
        self.assertFalse(Dictionary().load(self.beats(ENTRIES - 1, ENTRIES - 1)))

    def test_long_pages(self):
        self.assertFalse(Dictionary().load(self.beats(ENTRIES + 1, ENTRIES + 1)))
        page = Dictionary()
        self.assertFalse(page.load(self.beats(ENTRIES + 4, ENTRIES + 4)))
        self.assertEqual(page.entries[ENTRIES - 1], int_to_word(ENTRIES - 1))


class Filter(unittest.TestCase):
    def test_plain_beat(self):
        codes = [5, 10, 15, 19, 20, 65535, 12] + [12] * 9
        ranges = [(10, 20), (0, 0), (0, 65535), (15, 16)]
        expected = 0xE | (0x1F << 32) | (1 << 50)
        self.assertEqual(bitmap_beat(codes, 0x05, True, ranges), (expected, 5, True))

    def test_unsupported_beats(self):
        codes = [1] * 16
        ranges = [(0, 100)] * 4
        self.assertEqual(bitmap_beat(codes, 0x1F, False, ranges), (0, 0x1F, False))
        self.assertEqual(bitmap_beat(codes, 0x23, True, ranges), (0, 0x13, True))
        self.assertEqual(bitmap_beat(codes, 0x30, False, ranges), (0, 0x10, False))

    def test_reset_ranges_are_empty(self):
        spu = Spu()
        self.assertEqual(spu.code_beat([0] * 16, 0x0F, True), (0, 15, True))


class Registers(unittest.TestCase):
    def test_map(self):
        registers = RegisterFile()
        registers.write(lo_address(1), 0xFFFF1234)
        self.assertEqual(registers.read(lo_address(1)), (0x1234, False))
        self.assertEqual(registers.read(REG_COMMIT), (0, False))
        self.assertEqual(registers.read(0x0C), (0, False))
        self.assertEqual(registers.read(0x3FC), (0, False))
        self.assertTrue(registers.write(hi_address(1), 5, size=1))
        self.assertEqual(registers.read(hi_address(1)), (0, False))
        self.assertTrue(registers.read(lo_address(1) + 2)[1])
        registers.write(active_lo_address(1), 9)
        self.assertEqual(registers.read(active_lo_address(1)), (0, False))
        registers.write(bind_lo_address(0), 0xFFFFFFFF)
        self.assertEqual(registers.read(bind_lo_address(0)), (0x80FFFFFF, False))
        registers.write(bind_lo_address(0), 0x00ABCDEF)
        self.assertEqual(registers.read(bind_lo_address(0)), (0x00ABCDEF, False))

    def test_commit_at_reset_boundary(self):
        spu = Spu()
        spu.registers.write(lo_address(0), 10)
        spu.registers.write(hi_address(0), 20)
        spu.registers.write(REG_COMMIT, 1)
        spu.filter.idle()
        self.assertEqual(spu.registers.ranges()[0], (10, 20))

    def test_commit_waits_for_page_end(self):
        spu = Spu()
        spu.code_beat([15] * 16, 0x0F, False)
        spu.registers.write(lo_address(0), 10)
        spu.registers.write(hi_address(0), 20)
        spu.registers.write(REG_COMMIT, 1)
        spu.filter.idle()
        self.assertEqual(spu.code_beat([15] * 16, 0x0F, True), (0, 15, True))
        self.assertEqual(spu.code_beat([15] * 16, 0x00, True), (1, 0, True))


def rle_codes(pairs):
    codes = [0xFFFF] * 16
    for index, (code, length) in enumerate(pairs):
        codes[2 * index] = code
        codes[2 * index + 1] = length - 1
    return codes


class RunLength(unittest.TestCase):
    def setUp(self):
        self.spu = Spu("final")
        self.spu.registers.write(0x040, 0x00A1)
        self.spu.registers.write(0x044, 0x00A2)
        self.spu.registers.write(REG_COMMIT, 1)

    def beats(self, pairs, last):
        return self.spu.code_beats(rle_codes(pairs), 0x10 | (len(pairs) - 1), last)

    def test_two_runs_across_beats(self):
        self.assertEqual(self.beats([(0x00A1, 20)], False), [(0xFFFF, 15, False)])
        self.assertEqual(self.beats([(0x00B2, 12)], True), [(0x000F, 15, True)])

    def test_runs_of_one_and_sixteen(self):
        self.assertEqual(self.beats([(0x00A1, 1)] * 8, False), [])
        self.assertEqual(self.beats([(0x00B2, 1)] * 8, True), [(0x00FF, 15, True)])
        out = self.beats([(0x00A1 + pair, 16) for pair in range(8)], True)
        self.assertEqual(len(out), 8)
        self.assertEqual(out[0], (0xFFFF, 15, False))
        self.assertEqual(out[-1], (0, 15, True))

    def test_partial_last_beat(self):
        self.assertEqual(self.beats([(0x00A1, 2), (0x0003, 1)], True), [(0x0003, 2, True)])

    def test_other_formats_close_the_open_beat(self):
        self.assertEqual(self.beats([(0x00A1, 5)], False), [])
        self.assertEqual(self.spu.code_beats([0x00A1] * 16, 0x03, False), [(0x001F, 4, False), (0x000F, 3, False)])
        self.assertEqual(self.spu.code_beats([0] * 16, 0x19, True), [(0, 0x19, True)])

    def test_base_flags_run_length_beats(self):
        base = Spu()
        self.assertEqual(base.code_beats(rle_codes([(0x00A1, 20)]), 0x10, True), [(0, 0x10, True)])


if __name__ == "__main__":
    unittest.main()
