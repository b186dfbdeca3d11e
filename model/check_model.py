#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py : self-check of the reference model
# ----------------------------------------------------------------------------
import os
import sys

import kde_model as kde

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append("%s: got %r, expected %r" % (name, got, wanted))


# ----------------------------------------------------------------------------
# Tables, exact integer recomputation
# ----------------------------------------------------------------------------
def integer_root(value, degree):
    low, high = 0, 1 << (value.bit_length() // degree + 1)
    while low < high:
        middle = (low + high + 1) // 2
        if middle ** degree <= value:
            low = middle
        else:
            high = middle - 1
    return low


# round(x) = n exactly when (2n - 1) <= 2x, and (2x)^64 = 2^(1088 - f).
def exp_exact(f):
    return min(65535, (integer_root(1 << (1088 - f), 64) + 1) // 2)


# round(x) = n exactly when 2^(2n - 1 + 3072) <= (64 + m)^512.
def log_exact(m):
    exponent = ((64 + m) ** 512).bit_length() - 1
    return (exponent - 3072 + 1) // 2


for f in range(64):
    expect("EXP[%d] exact" % f, kde.EXP[f], exp_exact(f))
for m in range(64):
    expect("LOG[%d] exact" % m, kde.LOG[m], log_exact(m))


# ----------------------------------------------------------------------------
# Hand-worked values
# ----------------------------------------------------------------------------
EXP_VALUES = [(0, 65535), (1, 64830), (16, 55109), (32, 46341), (63, 33125)]
LOG_VALUES = [(0, 0), (1, 6), (18, 92), (32, 150), (36, 165), (62, 250), (63, 253)]

KERNEL_VALUES = [
    (5000, 200, 4800, 8, 65535),
    (5000, 200, 4790, 8, 65535),
    (5000, 200, 4672, 8, 32767),
    (5000, 200, 4736, 8, 55109),
    (5000, 200, 4619, 8, 16562),
    (5000, 200, 0, 8, 0),
    (1500, 0, 1000, 8, 1),
    (1000, 0, 1500, 8, 1),
    (1512, 0, 1000, 8, 0),
    (0, 16383, 65535, 0, 0),
    (65535, 0, 0, 15, 258),
    (65535, 0, 0, 7, 0),
]

LOG_OF_SUMS = [
    (0, 0, 0),
    (0, 1, 0),
    (1, 1, 256),
    (63, 0, 1530),
    (64, 0, 1536),
    (0, 100, 1701),
    (169973, 1, 4444),
    (16711425, 65535, 6141),
]

RANKS = [
    ([5, 7, 7, 5], [1, 2, 0, 3]),
    ([0, 0, 0, 0], [0, 1, 2, 3]),
    ([3, 2, 1, 0], [0, 1, 2, 3]),
    ([0, 1, 2, 3], [3, 2, 1, 0]),
    ([9, 9, 1, 9], [0, 1, 3, 2]),
]

for f, value in EXP_VALUES:
    expect("EXP[%d]" % f, kde.EXP[f], value)
for m, value in LOG_VALUES:
    expect("LOG[%d]" % m, kde.LOG[m], value)
for hit_time, offset, point, shift, value in KERNEL_VALUES:
    expect("kernel%r" % ((hit_time, offset, point, shift),), kde.kernel(hit_time, offset, point, shift), value)
for kernel_sum, floor, value in LOG_OF_SUMS:
    expect("photon_log(%d, %d)" % (kernel_sum, floor), kde.photon_log(kernel_sum, floor), value)
for sums, order in RANKS:
    expect("rank%r" % (sums,), kde.rank(sums), order)

# Largest track sum: 255 photons of 255 points at full kernel, full floor
largest = kde.photon_log(255 * 65535, 65535)
expect("largest photon log", largest, 6141)
expect("largest track sum", kde.track_sums([(0, [0] * 4, [[0] * 255] * 4)] * 255, 0, 65535),
       [255 * 6141] * 4)
expect("track sum range", 255 * largest < (1 << kde.TRACK_SUM_BITS), True)


# ----------------------------------------------------------------------------
# One photon through the engine
# ----------------------------------------------------------------------------
FAR = 0x3FFF


def photon_engine(floor=1):
    pixel_map = [kde.map_entry(0, 0)] * kde.MAP_ENTRIES
    pixel_map[kde.map_index(1, 5)] = kde.map_entry(5, 2047, reserved=0x1FFF)
    pixel_map[kde.map_index(1, 6)] = kde.map_entry(0, 2047)
    bank = [kde.bank_word(0, 0)] * kde.BANK_WORDS
    bank[2047] = kde.bank_word(4800, 4672)
    bank[0] = kde.bank_word(4736, 4619)
    bank[1] = kde.bank_word(0, 4800)
    return kde.Engine(pixel_map, [bank] * 4, shift=8, floor=floor)


engine = photon_engine()
got = engine.run(kde.track_words(0x5A, 1, [200, FAR, FAR, FAR], [(5, 5000)]))
expect("photon track 5a", got, [0x5A0D8008AE00115C])
got = engine.run(kde.track_words(0x5B, 1, [FAR, 200, 200, FAR], [(5, 5000)], fill=0xFFFFFFFF))
expect("photon track 5b", got, [0x5B318008AE000000])
expect("evaluations", engine.evaluations, 10)

engine = photon_engine(floor=100)
got = engine.run(kde.track_words(0x5C, 1, [200, 200, 200, 200], [(6, 5000)]))
expect("zero-count photon", got, [0x5C0D800352800000])
expect("zero-count evaluations", engine.evaluations, 0)


# ----------------------------------------------------------------------------
# Track framing
# ----------------------------------------------------------------------------
def fields(words):
    return [(kde.split_result(w)["track"], kde.split_result(w)["lost"], kde.split_result(w)["best"]) for w in words]


OFFSETS = [200, FAR, FAR, FAR]
engine = photon_engine()
stream = [kde.marker(), kde.hit(5, 5000), kde.h1(1, 2)]
stream += kde.track_words(0x10, 1, OFFSETS, [(5, 5000), (5, 5000)])[:-1] + [kde.marker(0x3FFFFFFF)]
stream += [kde.hit(5, 5000)]
stream += kde.track_words(0x11, 1, OFFSETS, [])
stream += kde.track_words(0x12, 1, OFFSETS, [(5, 5000)])[:2]
stream += kde.track_words(0x13, 1, OFFSETS, [(5, 5000)])[:2] + [kde.hit(5, 5000)]
stream += kde.track_words(0x14, 1, OFFSETS, [(5, 5000)] * 3)[:4] + [kde.h1(1, 2)]
stream += kde.track_words(0x15, 1, OFFSETS, [(5, 5000)])
stream += kde.track_words(0x16, 1, OFFSETS, [(5, 5000)] * 2)[:4]
got = fields(engine.run(stream) + engine.reset_write_side())
expect("framing", got, [
    (0x10, 1, 4444),
    (0x11, 0, 0),
    (0x12, 1, 0),
    (0x13, 1, 0),
    (0x14, 1, 4444),
    (0x15, 0, 4444),
    (0x16, 1, 4444),
])
expect("lost tracks", engine.lost_tracks, 5)
expect("idle after flush", engine.track_open, False)
expect("LOST", engine.read(kde.ADDR_LOST), 5)
expect("RESULTS before the link", engine.read(kde.ADDR_RESULTS), 0)
expect("taken", engine.take(), 7)
expect("RESULTS", engine.read(kde.ADDR_RESULTS), 7)


# ----------------------------------------------------------------------------
# Saturating counters
# ----------------------------------------------------------------------------
def empty_tracks(first, count):
    words = []
    for number in range(first, first + count):
        words += kde.track_words(number & 0xFF, 0, [0] * 4, [])
    return words


engine = kde.Engine()
results = engine.run(empty_tracks(0, 0xFFFE))
expect("empty track result", results[-1], 0xFD0D800000000000)
expect("taken below the top", engine.take(), 0xFFFE)
expect("RESULTS at 0xFFFE", engine.read(kde.ADDR_RESULTS), 0xFFFE)
engine.run(empty_tracks(0xFE, 1))
engine.take()
expect("RESULTS 0xFFFE plus one", engine.read(kde.ADDR_RESULTS), 0xFFFF)
engine.run(empty_tracks(0xFF, 300))
expect("taken at the top", engine.take(), 300)
expect("RESULTS past 0xFFFF", engine.read(kde.ADDR_RESULTS), 0xFFFF)
expect("LOST with no loss", engine.read(kde.ADDR_LOST), 0)

# Four results taken back to back from 0xFFFC
engine.reset_core()
expect("RESULTS after core reset", engine.read(kde.ADDR_RESULTS), 0)
engine.run(empty_tracks(0, 0xFFFC))
engine.take()
engine.run(empty_tracks(0xFC, 4))
expect("burst", engine.take(4), 4)
expect("RESULTS after a burst across 0xFFFF", engine.read(kde.ADDR_RESULTS), 0xFFFF)

# Headers alone close each track before them with the lost-words flag
engine = kde.Engine()
engine.run([kde.h0(k & 0xFF, 0, 1) for k in range(0x10001)])
expect("LOST past 0xFFFF", engine.read(kde.ADDR_LOST), 0xFFFF)
expect("lost tracks past 0xFFFF", engine.lost_tracks, 0x10000)
expect("RESULTS of lost tracks", (engine.take(), engine.read(kde.ADDR_RESULTS)), (0x10000, 0xFFFF))
engine.reset_core()
expect("counters after core reset", [engine.read(a) for a in (kde.ADDR_LOST, kde.ADDR_RESULTS)], [0, 0])
expect("KERNEL and FLOOR after core reset", [engine.read(a) for a in (kde.ADDR_KERNEL, kde.ADDR_FLOOR)],
       [kde.RESET_SHIFT, kde.RESET_FLOOR])


# ----------------------------------------------------------------------------
# Bank depth
# ----------------------------------------------------------------------------
BASE, DEEP = kde.BASE, kde.DEEP

expect("words of 512 rows", BASE.words, 2048)
expect("words of 1,024 rows", DEEP.words, 4096)
expect("STATUS depth bit", (BASE.status_bits(), DEEP.status_bits()), (0, 8))
try:
    kde.depth(2048)
    failures.append("banks of 2,048 rows accepted")
except ValueError:
    pass

# Entries: start bit 11 in bit 19, reserved bits above it
expect("deep entry at 4095", DEEP.map_entry(16, 4095), 0x000887FF)
expect("deep fields at 4095", DEEP.map_fields(0x000887FF), (16, 4095))
expect("base fields ignore bit 19", BASE.map_fields(0x000887FF), (16, 2047))
expect("base entry of 16 at 100", DEEP.map_fields(BASE.map_entry(16, 100)), (16, 100))
expect("deep reserved bits", DEEP.map_entry(0, 0, reserved=0xFFF), 0xFFF00000)
expect("deep reserved fields", DEEP.map_fields(0xFFF00000), (0, 0))

# Bank addresses: word bit 11 in address bit 13
expect("pion word 0", (BASE.bank_address(1, 0), DEEP.bank_address(1, 0)), (0x4800, 0x4800))
expect("deep word 2048", DEEP.bank_address(0, 2048), 0x6000)
expect("deep word 4095", DEEP.bank_address(3, 4095), 0x7FFF)
expect("deep place 0x7fff", DEEP.bank_place(0x7FFF), (3, 4095))
expect("deep place 0x5800", DEEP.bank_place(0x5800), (3, 0))
expect("deep place 0x8000", DEEP.bank_place(0x8000), None)
expect("base place 0x6000", BASE.bank_place(0x6000), None)
for h in range(kde.HYPOTHESES):
    for w in (0, 2047, 2048, 4095):
        expect("deep round trip %d/%d" % (h, w), DEEP.bank_place(DEEP.bank_address(h, w)), (h, w))

engine = kde.Engine(rows=kde.DEEP_ROWS)
engine.write(0x7FFF, 0x12345678)
engine.write(0x4800, 0x9ABCDEF0)
expect("deep write 0x7fff", engine.banks[3][4095], 0x12345678)
expect("deep write 0x4800", engine.banks[1][0], 0x9ABCDEF0)
try:
    kde.Engine().write(0x6000, 0)
    failures.append("base engine took a write to 0x6000")
except ValueError:
    pass


# A photon that wraps at word 4,095, and one that runs from row 511 into
# row 512, give the photon above. The base's wrap at word 2,047 does not carry
# over: the deep part reads word 2,048 there.
def deep_photon_engine(start, words=None):
    if words is None:
        words = [(start + i) % DEEP.words for i in range(3)]
    pixel_map = [kde.map_entry(0, 0)] * kde.MAP_ENTRIES
    pixel_map[kde.map_index(1, 5)] = DEEP.map_entry(5, start, reserved=0xFFF)
    bank = [kde.bank_word(0, 0)] * DEEP.words
    bank[words[0]] = kde.bank_word(4800, 4672)
    bank[words[1]] = kde.bank_word(4736, 4619)
    bank[words[2]] = kde.bank_word(0, 4800)
    return kde.Engine(pixel_map, [bank] * 4, shift=8, floor=1, rows=kde.DEEP_ROWS)


PHOTON_TRACK = kde.track_words(0x5A, 1, [200, FAR, FAR, FAR], [(5, 5000)])
for start in (4095, 2047, 2046):
    expect("deep photon at %d" % start, deep_photon_engine(start).run(PHOTON_TRACK), [0x5A0D8008AE00115C])
expect("base wrap on the deep part", deep_photon_engine(2047, [2047, 0, 1]).run(PHOTON_TRACK),
       [0x5A0D800849001092])


# ----------------------------------------------------------------------------
# Base tables on the deep part
# ----------------------------------------------------------------------------
# A locked case is in the base's layout when no map entry sets bit 19 and no
# photon runs past word 2,047. Those give the base's results on the deep
# part, and the others (a photon wrapping at 2,047) must not.
def read_hex(path):
    with open(path) as handle:
        values = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    if values[0] != len(values) - 1:
        raise ValueError("%s holds %d values, its count says %d" % (path, len(values) - 1, values[0]))
    return values[1:]


def read_case(folder):
    config = [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(os.path.join(folder, "config.hex"))]
    return config, read_hex(os.path.join(folder, "words.hex")), read_hex(os.path.join(folder, "expected.hex"))


def case_results(config, words, rows):
    try:
        return kde.Engine.from_config(config, rows).run(words)
    except ValueError as error:
        return str(error)


def differs(got, wanted):
    if isinstance(got, str):
        return got
    if len(got) != len(wanted):
        return "%d results, expected %d" % (len(got), len(wanted))
    for k, (result, value) in enumerate(zip(got, wanted)):
        if result != value:
            return "result %d is %016x, expected %016x" % (k, result, value)
    return None


def expect_results(name, got, wanted, same=True):
    difference = differs(got, wanted)
    if same and difference:
        failures.append("%s: %s" % (name, difference))
    if not same and not difference:
        failures.append("%s: gives the base's results" % name)


def base_layout(config, words):
    pixel_map = dict((address & 0x3FF, data) for address, data in config
                     if kde.ADDR_MAP <= address < kde.ADDR_MAP + kde.MAP_ENTRIES)
    if any(entry & (1 << 19) for entry in pixel_map.values()):
        return False
    angle = 0
    for word in words:
        if word >> 30 == kde.TYPE_HEADER0:
            angle = (word >> 8) & 7
        elif word >> 30 == kde.TYPE_HIT:
            count, start = BASE.map_fields(pixel_map[kde.map_index(angle, word >> 16)])
            if start + (count + 1) // 2 > BASE.words:
                return False
    return True


layouts = []
for name in ("basic", "workload", "random", "short", "fullmap", "limits"):
    config, words, expected = read_case(os.path.join(CASES, name))
    layouts.append(base_layout(config, words))
    expect_results("base model on base %s" % name, case_results(config, words, kde.BASE_ROWS), expected)
    expect_results("deep model on base %s" % name, case_results(config, words, kde.DEEP_ROWS), expected,
                   layouts[-1])
expect("base cases in the base's layout", layouts, [True, True, False, True, False, True])

# Every deep case states its depth, and the one in the base's layout gives the
# base's results
for name in ("basic", "workload", "random", "short", "fullmap", "limits"):
    folder = os.path.join(CASES, "deep", name)
    config, words, expected = read_case(folder)
    expect("depth of deep %s" % name, read_hex(os.path.join(folder, "depth.hex")), [kde.DEEP_ROWS])
    expect_results("deep model on deep %s" % name, case_results(config, words, kde.DEEP_ROWS), expected)
config, words, expected = read_case(os.path.join(CASES, "deep", "short"))
expect("deep short in the base's layout", base_layout(config, words), True)
expect_results("deep short on the base model", case_results(config, words, kde.BASE_ROWS), expected)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
for line in failures:
    print("FAIL " + line)
print("%s: %d failure(s)" % ("PASS" if not failures else "FAIL", len(failures)))
sys.exit(1 if failures else 0)
