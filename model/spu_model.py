from dataclasses import dataclass

ENTRIES = 4096
BANKS = 16
ROWS = 256
WORD_BYTES = 16
SEARCH_STEPS = 8
PREDICATES = 4
CODE_LANES = 16

OP_LOWER = 0
OP_UPPER = 1
OP_PREFIX_UPPER = 2

STATUS_OK = 0
STATUS_BAD = 1
STATUS_NO_PAGE = 2

FORMAT_PLAIN = 0
FORMAT_RLE = 1
RLE_PAIRS = 8

REG_STATUS = 0x000
REG_COMMIT = 0x004
REG_BIND_ERROR = 0x008
REG_RANGE_BASE = 0x040
REG_ACTIVE_BASE = 0x080

SIDE_LO = 0
SIDE_HI = 1


def word(text):
    if isinstance(text, str):
        text = text.encode("ascii")
    if len(text) > WORD_BYTES:
        raise ValueError("a word holds at most 16 bytes")
    return bytes(text) + bytes(WORD_BYTES - len(text))


def word_to_int(value):
    return int.from_bytes(value, "big")


def int_to_word(value):
    return value.to_bytes(WORD_BYTES, "big")


def pad_key(literal, length, fill):
    return bytes(literal[:length]) + bytes([fill]) * (WORD_BYTES - length)


def common_bytes(first, second):
    for index in range(WORD_BYTES):
        if first[index] != second[index]:
            return index
    return WORD_BYTES


@dataclass(frozen=True)
class Lookup:
    literal: bytes
    length: int
    op: int
    tag: int

    def key(self):
        fill = 0xFF if self.op == OP_PREFIX_UPPER else 0x00
        return pad_key(self.literal, min(self.length, WORD_BYTES), fill)

    def is_bad(self):
        return self.op > OP_PREFIX_UPPER or self.length > WORD_BYTES

    def pack(self):
        return (word_to_int(word(self.literal)) | (self.length << 128)
                | (self.op << 133) | (self.tag << 136))

    @classmethod
    def unpack(cls, value):
        literal = int_to_word(value & ((1 << 128) - 1))
        return cls(literal, (value >> 128) & 0x1F, (value >> 133) & 0x7,
                   (value >> 136) & 0xFFFFFF)


@dataclass(frozen=True)
class Result:
    tag: int
    op: int
    status: int
    exact: int
    matched: int
    code: int

    def pack(self):
        return (self.code | (self.matched << 13) | (self.exact << 18)
                | (self.status << 19) | (self.op << 21) | (self.tag << 24))

    @classmethod
    def unpack(cls, value):
        return cls((value >> 24) & 0xFFFFFF, (value >> 21) & 0x7,
                   (value >> 19) & 0x3, (value >> 18) & 0x1,
                   (value >> 13) & 0x1F, value & 0x1FFF)


def qualifies(entry, key, op):
    if op == OP_LOWER:
        return entry >= key
    return entry > key


class Dictionary:
    def __init__(self):
        self.entries = [bytes(WORD_BYTES)] * ENTRIES
        self.valid = False

    def load(self, beats):
        # beats are (data, last) pairs; the page ends at the first last
        count = 0
        last = False
        for data, last in beats:
            if count < ENTRIES:
                self.entries[count] = bytes(data)
            count += 1
            if last:
                break
        self.valid = last and count == ENTRIES
        return self.valid

    def load_entries(self, entries):
        beats = [(entry, index == len(entries) - 1) for index, entry in enumerate(entries)]
        return self.load(beats)

    def bound(self, key, op):
        for code, entry in enumerate(self.entries):
            if qualifies(entry, key, op):
                return code
        return ENTRIES

    def fence_pick(self, key, op):
        picked = None
        for bank in range(BANKS):
            if qualifies(self.entries[bank * ROWS], key, op):
                break
            picked = bank
        return picked

    def bank_search(self, key, op):
        # eight halvings of the positions 1 to 256 of the picked bank
        bank = self.fence_pick(key, op)
        if bank is None:
            return 0
        base = bank * ROWS
        first = 1
        last = ROWS
        for _ in range(SEARCH_STEPS):
            middle = (first + last) // 2
            if qualifies(self.entries[base + middle], key, op):
                last = middle
            else:
                first = middle + 1
        return base + first

    def lookup(self, request):
        if request.is_bad():
            return Result(request.tag, request.op, STATUS_BAD, 0, 0, 0)
        if not self.valid:
            return Result(request.tag, request.op, STATUS_NO_PAGE, 0, 0, 0)
        key = request.key()
        code = self.bound(key, request.op)
        matched = 0
        if code < ENTRIES:
            matched = min(common_bytes(self.entries[code], key), request.length)
        exact = 0
        if request.op == OP_LOWER:
            exact = int(code < ENTRIES and self.entries[code] == key)
        elif code > 0 and request.op == OP_UPPER:
            exact = int(self.entries[code - 1] == key)
        elif code > 0:
            exact = int(common_bytes(self.entries[code - 1], key) >= request.length)
        return Result(request.tag, request.op, STATUS_OK, exact, matched, code)


def bitmap_beat(codes, user, last, ranges):
    count = user & 0xF
    if (user >> 4) & 0x3 != FORMAT_PLAIN:
        return 0, 0x10 | count, last
    data = 0
    for predicate, (low, high) in enumerate(ranges):
        for lane in range(count + 1):
            if low <= codes[lane] < high:
                data |= 1 << (CODE_LANES * predicate + lane)
    return data, count, last


class RegisterFile:
    def __init__(self):
        self.page_valid = False
        self.page_loading = False
        self.reset()

    def reset(self):
        self.shadow = [[0, 0] for _ in range(PREDICATES)]
        self.active = [[0, 0] for _ in range(PREDICATES)]
        self.bind_tag = [[0, 0] for _ in range(PREDICATES)]
        self.bind_armed = [[False, False] for _ in range(PREDICATES)]
        self.bind_error = 0
        self.commit_pending = False

    def any_armed(self):
        return any(any(sides) for sides in self.bind_armed)

    def ranges(self):
        return [tuple(sides) for sides in self.active]

    @staticmethod
    def decode(address):
        if REG_RANGE_BASE <= address < REG_ACTIVE_BASE:
            offset = address - REG_RANGE_BASE
            return "range", offset // 0x10, (offset % 0x10) // 4
        if REG_ACTIVE_BASE <= address < REG_ACTIVE_BASE + 8 * PREDICATES:
            offset = address - REG_ACTIVE_BASE
            return "active", offset // 8, (offset % 8) // 4
        return None, 0, 0

    def read(self, address, size=2):
        if size != 2 or address & 3:
            return 0, True
        if address == REG_STATUS:
            value = (int(self.page_valid) | (int(self.page_loading) << 1)
                     | (int(self.commit_pending) << 2) | (int(self.any_armed()) << 3))
            return value, False
        if address == REG_BIND_ERROR:
            return self.bind_error, False
        group, predicate, field = self.decode(address)
        if group == "range" and field < 2:
            return self.shadow[predicate][field], False
        if group == "range":
            side = field - 2
            armed = int(self.bind_armed[predicate][side]) << 31
            return armed | self.bind_tag[predicate][side], False
        if group == "active":
            return self.active[predicate][field], False
        return 0, False

    def write(self, address, value, size=2):
        if size != 2 or address & 3:
            return True
        if address == REG_COMMIT:
            if value & 1:
                self.commit_pending = True
            return False
        if address == REG_BIND_ERROR:
            self.bind_error &= ~value & 0xFF
            return False
        group, predicate, field = self.decode(address)
        if group == "range" and field < 2:
            self.shadow[predicate][field] = value & 0xFFFF
            self.bind_armed[predicate][field] = False
        elif group == "range":
            side = field - 2
            self.bind_tag[predicate][side] = value & 0xFFFFFF
            self.bind_armed[predicate][side] = bool(value >> 31 & 1)
        return False

    def result_leaves(self, result):
        for predicate in range(PREDICATES):
            for side in (SIDE_LO, SIDE_HI):
                if not self.bind_armed[predicate][side]:
                    continue
                if self.bind_tag[predicate][side] != result.tag:
                    continue
                if result.status == STATUS_OK:
                    self.shadow[predicate][side] = result.code
                else:
                    self.bind_error |= 1 << (2 * predicate + side)
                self.bind_armed[predicate][side] = False

    def try_commit(self):
        if self.commit_pending and not self.any_armed():
            self.active = [list(sides) for sides in self.shadow]
            self.commit_pending = False
            return True
        return False


class CodeFilter:
    def __init__(self, registers):
        self.registers = registers
        self.at_boundary = True

    def reset(self):
        self.at_boundary = True

    def idle(self):
        if self.at_boundary:
            self.registers.try_commit()

    def beat(self, codes, user, last):
        self.idle()
        out = bitmap_beat(codes, user, last, self.registers.ranges())
        self.at_boundary = last
        return out


class RunLengthDecoder:
    """Expands run-length pages into decoded beats of sixteen codes, as the final revision does."""

    def __init__(self):
        self.open = []

    def reset(self):
        self.open = []

    def take(self, count, last):
        codes = self.open[:count] + [0] * (CODE_LANES - count)
        self.open = self.open[count:]
        return codes, count - 1, last

    # a code-and-run pair uses lanes 2j (code) and 2j + 1 (run less one)
    def beat(self, codes, user, last):
        count = user & 0xF
        if (user >> 4) & 0x3 != FORMAT_RLE or count >= RLE_PAIRS:
            decoded = [self.take(len(self.open), False)] if self.open else []
            return decoded + [(codes, user, last)]
        for pair in range(count + 1):
            self.open += [codes[2 * pair]] * (codes[2 * pair + 1] + 1)
        decoded = []
        while len(self.open) > CODE_LANES or (len(self.open) == CODE_LANES and not last):
            decoded.append(self.take(CODE_LANES, False))
        if last:
            decoded.append(self.take(len(self.open), True))
        return decoded


class Spu:
    def __init__(self, revision="base"):
        self.dictionary = Dictionary()
        self.registers = RegisterFile()
        self.filter = CodeFilter(self.registers)
        self.decoder = RunLengthDecoder() if revision == "final" else None

    def reset(self):
        self.dictionary = Dictionary()
        self.registers.reset()
        self.registers.page_valid = False
        self.filter.reset()
        if self.decoder:
            self.decoder.reset()

    def load_page(self, beats):
        valid = self.dictionary.load(beats)
        self.registers.page_valid = valid
        return valid

    def lookup(self, request):
        return self.dictionary.lookup(request)

    def result_leaves(self, result):
        self.registers.result_leaves(result)

    def code_beat(self, codes, user=0x0F, last=False):
        return self.filter.beat(codes, user, last)

    def code_beats(self, codes, user=0x0F, last=False):
        if not self.decoder:
            return [self.code_beat(codes, user, last)]
        return [self.filter.beat(*decoded) for decoded in self.decoder.beat(codes, user, last)]
