# ----------------------------------------------------------------------------
# kde_model.py : bit-exact reference model of the likelihood engine
# ----------------------------------------------------------------------------
import math

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
HYPOTHESES        = 4
BANKS             = 4
MAP_ENTRIES       = 1024
BASE_ROWS         = 512
DEEP_ROWS         = 1024
BANK_WORDS        = BANKS * BASE_ROWS

TYPE_HIT          = 0b00
TYPE_LOSS         = 0b01
TYPE_HEADER0      = 0b10
TYPE_HEADER12     = 0b11

ADDR_STATUS       = 0x0001
ADDR_KERNEL       = 0x0002
ADDR_FLOOR        = 0x0003
ADDR_LOST         = 0x0005
ADDR_RESULTS      = 0x0006
ADDR_MAP          = 0x1000
ADDR_BANK         = 0x4000

TRACK_SUM_BITS    = 21
TRACK_SUM_MASK    = (1 << TRACK_SUM_BITS) - 1

STATUS_DEEP       = 0x8

RESET_SHIFT       = 8
RESET_FLOOR       = 1
COUNT_MAX         = 0xFFFF

RESERVED_HEADER0  = 0x3F00F800
RESERVED_HEADER12 = 0x30000000
RESERVED_HIT      = 0x3F800000
RESERVED_LOSS     = 0x3FFFFFFF


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def round_half_up(value):
    return math.floor(value + 0.5)


EXP = [min(65535, round_half_up(65536.0 * 2.0 ** (-f / 64.0))) for f in range(64)]
LOG = [round_half_up(256.0 * math.log2(1.0 + m / 64.0)) for m in range(64)]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def kernel(hit_time, offset, point, shift):
    d = hit_time - offset - point
    s = min(abs(d), 4095)
    u = min((s * s) >> shift, 65535)
    e = u >> 6
    f = u & 63
    if e >= 16:
        return 0
    return EXP[f] >> e


def log_value(p):
    if p == 0:
        return 0
    ex = p.bit_length() - 1
    if ex >= 6:
        m = (p >> (ex - 6)) & 63
    else:
        m = (p << (6 - ex)) & 63
    return ex * 256 + LOG[m]


def photon_log(kernel_sum, floor):
    return log_value((kernel_sum + floor) & 0xFFFFFF)


def photon_sum(hit_time, offset, points, shift):
    return sum(kernel(hit_time, offset, point, shift) for point in points) & 0xFFFFFF


def track_sums(photons, shift, floor):
    """photons: (hit_time, offsets[4], points[4][count]) in track order."""
    sums = [0] * HYPOTHESES
    for hit_time, offsets, points in photons:
        for h in range(HYPOTHESES):
            kernel_sum = photon_sum(hit_time, offsets[h], points[h], shift)
            sums[h] = (sums[h] + photon_log(kernel_sum, floor)) & TRACK_SUM_MASK
    return sums


def rank(sums):
    return sorted(range(HYPOTHESES), key=lambda h: (-sums[h], h))


def result_word(track, lost, sums):
    order = rank(sums)
    best = sums[order[0]]
    margin = (best - sums[order[1]]) & TRACK_SUM_MASK
    word = (track & 0xFF) << 56
    word |= (1 if lost else 0) << 55
    for position, h in enumerate(order):
        word |= h << (53 - 2 * position)
    word |= (best & 0xFFFFFF) << 23
    word |= margin
    return word


def split_result(word):
    return {
        "track": (word >> 56) & 0xFF,
        "lost": (word >> 55) & 1,
        "rank": [(word >> (53 - 2 * i)) & 3 for i in range(HYPOTHESES)],
        "best": (word >> 23) & 0xFFFFFF,
        "margin": word & 0x7FFFFF,
    }


# ----------------------------------------------------------------------------
# Bank depth
# ----------------------------------------------------------------------------
class Depth:
    """Bank rows and the register map that follows them.

    The deep part's map holds the base's: start bit 11 of a map entry sits in
    bit 19, and word bit 11 of a bank address in address bit 13.
    """

    def __init__(self, rows):
        self.rows = rows
        self.deep = rows == DEEP_ROWS
        self.words = BANKS * rows
        self.bank_end = ADDR_BANK + HYPOTHESES * self.words

    def map_entry(self, count, start, reserved=0):
        entry = ((count & 0xFF) << 11) | (start & 0x7FF)
        if self.deep:
            return entry | (((start >> 11) & 1) << 19) | ((reserved & 0xFFF) << 20)
        return entry | ((reserved & 0x1FFF) << 19)

    def map_fields(self, entry):
        count = (entry >> 11) & 0xFF
        start = entry & 0x7FF
        if self.deep:
            start |= ((entry >> 19) & 1) << 11
        return count, start

    def bank_address(self, h, w):
        if not 0 <= w < self.words:
            raise ValueError("word %d is outside banks of %d rows" % (w, self.rows))
        return ADDR_BANK | ((w >> 11) << 13) | ((h & 3) << 11) | (w & 0x7FF)

    def bank_place(self, address):
        """Hypothesis and word of a bank address, None outside the banks."""
        if not ADDR_BANK <= address < self.bank_end:
            return None
        return (address >> 11) & 3, ((address >> 13) & 1) << 11 | (address & 0x7FF)

    def status_bits(self):
        """STATUS bits that the depth sets, read-only."""
        return STATUS_DEEP if self.deep else 0


BASE   = Depth(BASE_ROWS)
DEEP   = Depth(DEEP_ROWS)
DEPTHS = {BASE_ROWS: BASE, DEEP_ROWS: DEEP}


def depth(rows):
    if rows not in DEPTHS:
        raise ValueError("banks of %r rows are not built" % (rows,))
    return DEPTHS[rows]


# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
def map_index(angle, pixel):
    return ((angle & 7) << 7) | (pixel & 0x7F)


def map_entry(count, start, reserved=0, rows=BASE_ROWS):
    return depth(rows).map_entry(count, start, reserved)


def map_fields(entry, rows=BASE_ROWS):
    return depth(rows).map_fields(entry)


def bank_word(low, high):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def photon_points(bank, start, count):
    points = []
    for i in range(count):
        index = (start + i // 2) % len(bank)
        word = bank[index]
        if word is None:
            raise ValueError("bank word %d read before it was loaded" % index)
        points.append((word >> (16 * (i & 1))) & 0xFFFF)
    return points


# ----------------------------------------------------------------------------
# Word builders
# ----------------------------------------------------------------------------
def h0(track, angle, hits, fill=0):
    word = (TYPE_HEADER0 << 30) | ((track & 0xFF) << 16) | ((angle & 7) << 8) | (hits & 0xFF)
    return word | (fill & RESERVED_HEADER0)


def h1(electron, pion, fill=0):
    word = (TYPE_HEADER12 << 30) | ((pion & 0x3FFF) << 14) | (electron & 0x3FFF)
    return word | (fill & RESERVED_HEADER12)


def h2(kaon, proton, fill=0):
    word = (TYPE_HEADER12 << 30) | ((proton & 0x3FFF) << 14) | (kaon & 0x3FFF)
    return word | (fill & RESERVED_HEADER12)


def hit(pixel, time, fill=0):
    word = (TYPE_HIT << 30) | ((pixel & 0x7F) << 16) | (time & 0xFFFF)
    return word | (fill & RESERVED_HIT)


def marker(fill=0):
    return (TYPE_LOSS << 30) | (fill & RESERVED_LOSS)


def track_words(track, angle, offsets, hits, fill=0):
    """hits: (pixel, time) pairs. offsets: electron, pion, kaon, proton."""
    words = [h0(track, angle, len(hits), fill), h1(offsets[0], offsets[1], fill), h2(offsets[2], offsets[3], fill)]
    words += [hit(pixel, time, fill) for pixel, time in hits]
    return words


# ----------------------------------------------------------------------------
# Register-port load lists
# ----------------------------------------------------------------------------
def config_kernel(shift):
    return (ADDR_KERNEL, shift & 0xF)


def config_floor(floor):
    return (ADDR_FLOOR, floor & 0xFFFF)


def config_map(index, entry):
    return (ADDR_MAP | (index & 0x3FF), entry & 0xFFFFFFFF)


def config_bank(h, w, data, rows=BASE_ROWS):
    return (depth(rows).bank_address(h, w), data & 0xFFFFFFFF)


def config_load(shift, floor, pixel_map, banks, rows=BASE_ROWS):
    """pixel_map: {index: entry}. banks: one {word index: data} per hypothesis."""
    entries = [config_kernel(shift), config_floor(floor)]
    entries += [config_map(index, pixel_map[index]) for index in sorted(pixel_map)]
    for h in range(HYPOTHESES):
        entries += [config_bank(h, w, banks[h][w], rows) for w in sorted(banks[h])]
    return entries


def config_value(entry):
    address, data = entry
    return (address << 32) | data


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
IDLE      = "idle"
EXPECT_H1 = "expect_h1"
EXPECT_H2 = "expect_h2"
HITS      = "hits"


class Engine:
    """Consumes words as the dispatcher reads them from the hit FIFO.

    Memory words that were never loaded are None and raise when a photon
    reads them. A closed track's result waits on the link until take().
    """

    def __init__(self, pixel_map=None, banks=None, shift=RESET_SHIFT, floor=RESET_FLOOR, rows=BASE_ROWS):
        self.depth = depth(rows)
        self.pixel_map = list(pixel_map) if pixel_map is not None else [None] * MAP_ENTRIES
        if banks is None:
            banks = [[None] * self.depth.words for _ in range(HYPOTHESES)]
        if any(len(bank) != self.depth.words for bank in banks):
            raise ValueError("banks of %d rows hold %d words each" % (self.depth.rows, self.depth.words))
        self.banks = [list(bank) for bank in banks]
        self.shift = shift & 0xF
        self.floor = floor & 0xFFFF
        self.state = IDLE
        self.evaluations = 0
        self.lost_tracks = 0
        self.results = []
        self.waiting = 0
        self.lost_count = 0
        self.result_count = 0

    @classmethod
    def from_config(cls, entries, rows=BASE_ROWS):
        engine = cls(rows=rows)
        for entry in entries:
            engine.write(*entry)
        return engine

    def write(self, address, data):
        place = self.depth.bank_place(address)
        if address == ADDR_KERNEL:
            self.shift = data & 0xF
        elif address == ADDR_FLOOR:
            self.floor = data & 0xFFFF
        elif ADDR_MAP <= address < ADDR_MAP + MAP_ENTRIES:
            self.pixel_map[address & 0x3FF] = data & 0xFFFFFFFF
        elif place is not None:
            self.banks[place[0]][place[1]] = data & 0xFFFFFFFF
        else:
            raise ValueError("config address %04x is not a load register" % address)

    # Track framing
    def push(self, word):
        before = len(self.results)
        kind = (word >> 30) & 3

        if kind == TYPE_LOSS:
            if self.state != IDLE:
                self._close(lost=True)

        elif kind == TYPE_HEADER0:
            if self.state != IDLE:
                self._close(lost=True)
            self.track = (word >> 16) & 0xFF
            self.angle = (word >> 8) & 7
            self.hits_left = word & 0xFF
            self.offsets = [0] * HYPOTHESES
            self.photons = []
            self.state = EXPECT_H1

        elif kind == TYPE_HEADER12:
            if self.state == EXPECT_H1:
                self.offsets[0] = word & 0x3FFF
                self.offsets[1] = (word >> 14) & 0x3FFF
                self.state = EXPECT_H2
            elif self.state == EXPECT_H2:
                self.offsets[2] = word & 0x3FFF
                self.offsets[3] = (word >> 14) & 0x3FFF
                self.state = HITS
                if self.hits_left == 0:
                    self._close(lost=False)
            elif self.state == HITS:
                self._close(lost=True)

        else:
            if self.state == HITS:
                self._photon((word >> 16) & 0x7F, word & 0xFFFF)
                self.hits_left -= 1
                if self.hits_left == 0:
                    self._close(lost=False)
            elif self.state != IDLE:
                self._close(lost=True)

        return self.results[before:]

    def run(self, words):
        produced = []
        for word in words:
            produced += self.push(word)
        return produced

    def reset_write_side(self):
        before = len(self.results)
        if self.state != IDLE:
            self._close(lost=True)
        return self.results[before:]

    @property
    def track_open(self):
        return self.state != IDLE

    # Result link and counters
    def take(self, count=None):
        """Takes results on the link, all that wait by default, and returns how many."""
        waiting = self.waiting if count is None else min(count, self.waiting)
        self.waiting -= waiting
        self.result_count = min(COUNT_MAX, self.result_count + waiting)
        return waiting

    def reset_core(self):
        """Drops the open track and the results not taken, and clears the core's registers."""
        self.state = IDLE
        self.waiting = 0
        self.shift = RESET_SHIFT
        self.floor = RESET_FLOOR
        self.lost_count = 0
        self.result_count = 0

    def read(self, address):
        if address == ADDR_KERNEL:
            return self.shift
        if address == ADDR_FLOOR:
            return self.floor
        if address == ADDR_LOST:
            return self.lost_count
        if address == ADDR_RESULTS:
            return self.result_count
        raise ValueError("register %04x is not modelled" % address)

    def _photon(self, pixel, time):
        index = map_index(self.angle, pixel)
        entry = self.pixel_map[index]
        if entry is None:
            raise ValueError("map entry %d read before it was loaded" % index)
        count, start = self.depth.map_fields(entry)
        points = [photon_points(self.banks[h], start, count) for h in range(HYPOTHESES)]
        self.photons.append((time, list(self.offsets), points))
        self.evaluations += count

    def _close(self, lost):
        sums = track_sums(self.photons, self.shift, self.floor)
        self.results.append(result_word(self.track, lost, sums))
        self.waiting += 1
        if lost:
            self.lost_tracks += 1
            self.lost_count = min(COUNT_MAX, self.lost_count + 1)
        self.state = IDLE
