import random
import sys

LANES = 16
PAIRS = 8
LAST_BIT = 256
USER_LSB = 257


def beat(fmt, count, last, data):
    return data | (int(last) << LAST_BIT) | (((fmt << 4) | count) << USER_LSB)


def rle_beat(pairs, last, encoding):
    """pairs of (code, length); encoding 1 puts length less one in the run field"""
    data = 0
    for index, (code, length) in enumerate(pairs):
        field = length - 1 if encoding == 1 else length
        assert 0 <= field < 65536
        data |= (code | (field << 16)) << (32 * index)
    for index in range(len(pairs), PAIRS):
        data |= random.getrandbits(32) << (32 * index)
    return beat(1, len(pairs) - 1, last, data)


def fields(value):
    data = value & ((1 << 256) - 1)
    last = (value >> LAST_BIT) & 1
    user = (value >> USER_LSB) & 0x3F
    return data, last, user >> 4, user & 0xF


def codes_beat(codes, last):
    data = 0
    for lane, code in enumerate(codes):
        data |= code << (16 * lane)
    return ("decoded", beat(0, len(codes) - 1, last, data))


def reference(beats, encoding):
    """expected output: ("decoded", beat) compares sideband and lanes 0..count,
    ("whole", beat) compares every bit, ("side", beat) the sideband only"""
    out = []
    pending = []
    for value in beats:
        data, last, fmt, count = fields(value)
        if fmt == 1 and count < PAIRS:
            for index in range(count + 1):
                pair = data >> (32 * index)
                code = pair & 0xFFFF
                field = (pair >> 16) & 0xFFFF
                length = field + 1 if encoding == 1 else field
                for _ in range(length):
                    pending.append(code)
                    if len(pending) > LANES:
                        out.append(codes_beat(pending[:LANES], 0))
                        pending = pending[LANES:]
            if last:
                if pending:
                    out.append(codes_beat(pending, 1))
                else:
                    out.append(("side", beat(1, 0, 1, 0)))
                pending = []
        else:
            if pending:
                out.append(codes_beat(pending, 0))
                pending = []
            out.append(("whole", value))
    return out


def matches(kind, expected, got):
    if kind == "whole":
        return expected == got
    if (expected >> LAST_BIT) != (got >> LAST_BIT):
        return False
    if kind == "side":
        return True
    count = (expected >> USER_LSB) & 0xF
    mask = (1 << (16 * (count + 1))) - 1
    return (expected & mask) == (got & mask)


def describe(value):
    data, last, fmt, count = fields(value)
    lanes = [(data >> (16 * lane)) & 0xFFFF for lane in range(count + 1)]
    return "format %d count %2d last %d lanes %s" % (fmt, count, last, " ".join("%04x" % c for c in lanes))


def compare(expected, out_name):
    got = []
    with open(out_name) as handle:
        for line in handle:
            text, cycle = line.split()
            got.append((int(text, 16), int(cycle)))
    errors = 0
    for index in range(max(len(expected), len(got))):
        if index >= len(got):
            print("MISSING beat %d: %s" % (index, describe(expected[index][1])))
            errors += 1
        elif index >= len(expected):
            print("EXTRA beat %d: %s" % (index, describe(got[index][0])))
            errors += 1
        elif not matches(expected[index][0], expected[index][1], got[index][0]):
            print("MISMATCH beat %d\n  want %s\n  got  %s" % (index, describe(expected[index][1]), describe(got[index][0])))
            errors += 1
        if errors >= 10:
            break
    return errors, got
