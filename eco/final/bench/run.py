import os
import random
import subprocess
import sys

from rle_ref import (beat, rle_beat, codes_beat, reference, compare, describe)

rtl = sys.argv[1]
encoding = int(sys.argv[2])
work = sys.argv[3]
only = sys.argv[4:]
os.makedirs(work, exist_ok=True)
here = os.path.dirname(os.path.abspath(__file__))
model = os.path.join(here, "..", "..", "..", "tests", "models", "ICGx2_ASAP7_75t_L.sv")


def build():
    cmd = ["verilator", "--binary", "--timing", "-j", "1", "--threads", "1", "-Wno-fatal", "-Wno-WIDTH", "-Wno-UNUSED",
           "--top-module", "tb_rle_expander", "-Mdir", os.path.join(work, "obj"),
           os.path.join(rtl, "spu_pkg.sv"), os.path.join(rtl, "clock_gate.sv"), model,
           os.path.join(rtl, "rle_decoder.sv"), os.path.join(here, "tb_rle_expander.sv")]
    with open(os.path.join(work, "build.log"), "w") as log:
        subprocess.run(cmd, check=True, stdout=log, stderr=subprocess.STDOUT)


def simulate(name, beats, valid=100, ready=100, seed=1, stall=None):
    in_name = os.path.join(work, name + ".in")
    out_name = os.path.join(work, name + ".out")
    with open(in_name, "w") as handle:
        for value in beats:
            handle.write("%066x\n" % value)
    args = [os.path.join(work, "obj", "Vtb_rle_expander"), "+in=" + in_name, "+out=" + out_name,
            "+valid=%d" % valid, "+ready=%d" % ready, "+seed=%d" % seed]
    if stall:
        args += ["+stall_at=%d" % stall[0], "+stall_len=%d" % stall[1]]
    result = subprocess.run(args, capture_output=True, text=True, timeout=600)
    with open(os.path.join(work, name + ".log"), "w") as log:
        log.write(result.stdout + result.stderr)
    summary = [line for line in result.stdout.splitlines() if line.startswith(("IN ", "OUT ", "HANDSHAKE", "ERROR"))]
    handshake = sum(1 for line in summary if line.startswith("ERROR")) or int(summary[-1].split()[-1])
    return out_name, summary, handshake


failures = []


def check(name, beats, expected, **options):
    out_name, summary, handshake = simulate(name, beats, **options)
    errors, got = compare(expected, out_name)
    status = "PASS" if errors == 0 and handshake == 0 else "FAIL"
    if status == "FAIL":
        failures.append(name)
    print("%s %-28s %d in, %d out expected, %d out seen, %d mismatches, %d handshake errors" %
          (status, name, len(beats), len(expected), len(got), errors, handshake))
    return got, summary


def rate(got, summary):
    first_in, last_in = [int(x.rstrip(",")) for x in summary[0].split()[-3::2]]
    count_in = int(summary[0].split()[1])
    cycles = [cycle for _, cycle in got]
    out_rate = len(got) / (cycles[-1] - cycles[0] + 1)
    in_rate = count_in / (last_in - first_in + 1)
    span = cycles[-1] - first_in + 1
    return "%.3f bitmap beats and %.3f code beats per cycle, %d cycles from first code beat to last bitmap beat for %d + %d beats" % (
        out_rate, in_rate, span, count_in, len(got))


A = 0x00A1
B = 0x00B2
max_length = 65536 if encoding == 1 else 65535
build()
tests = {}

# the case: A for 20 rows, then B for 12 rows with tlast, in two beats
tests["case_a20_b12"] = (
    [rle_beat([(A, 20)], 0, encoding), rle_beat([(B, 12)], 1, encoding)],
    [codes_beat([A] * 16, 0), codes_beat([A] * 4 + [B] * 12, 1)])

# runs of one
codes = list(range(0x100, 0x118))
tests["runs_of_one"] = (
    [rle_beat([(c, 1) for c in codes[0:8]], 0, encoding),
     rle_beat([(c, 1) for c in codes[8:16]], 0, encoding),
     rle_beat([(c, 1) for c in codes[16:24]], 1, encoding),
     rle_beat([(c, 1) for c in codes[0:5]], 1, encoding)],
    [codes_beat(codes[0:16], 0), codes_beat(codes[16:24], 1), codes_beat(codes[0:5], 1)])

# a page of one pair
tests["one_pair_pages"] = (
    [rle_beat([(0x0C01, 1)], 1, encoding), rle_beat([(0x0C02, 7)], 1, encoding),
     rle_beat([(0x0C03, 16)], 1, encoding), rle_beat([(0x0C04, 17)], 1, encoding),
     rle_beat([(0x0C05, max_length)], 1, encoding)],
    [codes_beat([0x0C01], 1), codes_beat([0x0C02] * 7, 1), codes_beat([0x0C03] * 16, 1),
     codes_beat([0x0C04] * 16, 0), codes_beat([0x0C04], 1)]
    + [codes_beat([0x0C05] * 16, 0)] * (max_length // 16 - (1 if max_length % 16 == 0 else 0))
    + [codes_beat([0x0C05] * (max_length % 16 or 16), 1)])

# eight pairs of sixteen in one beat
tests["eight_by_sixteen"] = (
    [rle_beat([(0x0E00 + p, 16) for p in range(8)], 1, encoding)],
    [codes_beat([0x0E00 + p] * 16, int(p == 7)) for p in range(8)])

# plain and unsupported beats inside a run-length page
plain = beat(0, 9, 0, random.getrandbits(256))
reserved = beat(2, 3, 0, random.getrandbits(256))
too_many = beat(1, 9, 1, random.getrandbits(256))
tests["mixed_formats"] = (
    [rle_beat([(0x0D01, 3)], 0, encoding), plain, rle_beat([(0x0D02, 18)], 0, encoding), reserved,
     rle_beat([(0x0D03, 2)], 0, encoding), too_many],
    [codes_beat([0x0D01] * 3, 0), ("whole", plain), codes_beat([0x0D02] * 16, 0), codes_beat([0x0D02] * 2, 0),
     ("whole", reserved), codes_beat([0x0D03] * 2, 0), ("whole", too_many)])

# zero runs, which only the count encoding can express
if encoding == 0:
    tests["zero_runs"] = (
        [rle_beat([(A, 5)], 0, encoding), rle_beat([(B, 0), (0x00C3, 0)], 1, encoding),
         rle_beat([(A, 16)], 0, encoding), rle_beat([(B, 0)], 1, encoding),
         rle_beat([(B, 0), (0x00C3, 0)], 1, encoding)],
        [codes_beat([A] * 5, 1), codes_beat([A] * 16, 1), ("side", beat(1, 0, 1, 0))])

# the widest sum of runs, placed behind a partly filled beat
expected = reference([rle_beat([(0x0F00, 9)], 0, encoding),
                      rle_beat([(0x0F01 + p, max_length) for p in range(8)], 1, encoding)], encoding)
tests["widest_runs"] = (
    [rle_beat([(0x0F00, 9)], 0, encoding), rle_beat([(0x0F01 + p, max_length) for p in range(8)], 1, encoding)],
    expected)

# a decoded beat that is full leaves without waiting for the next code beat of its page
if encoding == 1:
    tests["full_beat_without_next"] = (
        [rle_beat([(A, 20)], 0, encoding), rle_beat([(B, 12)], 0, encoding)],
        [codes_beat([A] * 16, 0), codes_beat([A] * 4 + [B] * 12, 0)])

random.seed(1)
for name, (beats, expected) in tests.items():
    if only and name not in only:
        continue
    assert reference(beats, encoding) == expected or name == "full_beat_without_next", name
    check(name, beats, expected)
    check(name + "_backpressure", beats, expected, valid=60, ready=30, seed=7, stall=(40, 300))

# random pages against the reference
def random_length():
    x = random.randrange(100)
    if encoding == 0 and x < 10:
        return 0
    if x < 45:
        return random.randint(1, 4)
    if x < 80:
        return random.randint(5, 40)
    if x < 97:
        return random.randint(41, 600)
    return random.randint(601, max_length)


def random_pages(pages):
    beats = []
    for _ in range(pages):
        count = random.randint(1, 6)
        kind = random.randrange(100)
        for index in range(count):
            last = int(index == count - 1)
            odd = random.randrange(100)
            if kind < 6 or odd < 3:
                beats.append(beat(0, random.randrange(16), last, random.getrandbits(256)))
            elif odd < 5:
                beats.append(beat(random.choice((2, 3)), random.randrange(16), last, random.getrandbits(256)))
            elif odd < 7:
                beats.append(beat(1, random.randint(8, 15), last, random.getrandbits(256)))
            else:
                pairs = random.randint(1, 8)
                beats.append(rle_beat([(random.getrandbits(16), random_length()) for _ in range(pairs)], last, encoding))
    return beats


if not only or "random" in only:
    for seed in range(1, 6):
        random.seed(seed)
        beats = random_pages(400)
        expected = reference(beats, encoding)
        valid, ready = [(100, 100), (80, 60), (50, 90), (95, 20), (70, 70)][seed - 1]
        check("random_seed%d" % seed, beats, expected, valid=valid, ready=ready, seed=seed)

# throughput with valid and ready held high
if not only or "rate" in only:
    random.seed(11)
    def split(total, pairs):
        cuts = sorted(random.sample(range(1, total), pairs - 1))
        return [b - a for a, b in zip([0] + cuts, cuts + [total])]

    for name, lengths in (("rate_16_codes_a_beat", lambda: [2] * 8), ("rate_8_codes_a_beat", lambda: [1] * 8),
                          ("rate_24_codes_a_beat", lambda: [3] * 8),
                          ("rate_long_runs", lambda: [random.randint(20, 60) for _ in range(8)]),
                          ("rate_uneven_16_codes", lambda: split(16, 8)),
                          ("rate_uneven_9_to_16_codes", lambda: split(random.randint(9, 16), 8)),
                          ("rate_uneven_1_to_16_codes", lambda: (lambda n: split(random.randint(n, 16), n))(random.randint(1, 8))),
                          ("rate_uneven_16_to_64_codes", lambda: split(random.randint(16, 64), 8))):
        beats = [rle_beat([(random.getrandbits(16), length) for length in lengths()], int(i % 50 == 49), encoding)
                 for i in range(400)]
        got, summary = check(name, beats, reference(beats, encoding))
        print("     " + rate(got, summary))

print("UNIT BENCH %s" % ("PASS" if not failures else "FAIL: " + " ".join(failures)))
