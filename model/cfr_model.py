"""Bit-accurate reference model of one augite-CFR lane."""

import math
from dataclasses import dataclass, field

import numpy as np

N = 4096
QUARTER = 1024
ENTRIES = 512
MAX_TONES = 128
MAX_ITERATIONS = 4
PEAKS = 8
PREFETCH_DEPTH = 16
FETCH_LATENCY = 2

# The octant table has no entry for exactly 45 degrees.
DIAGONAL = (11585, 11585)


# Scalar arithmetic

def rnd(y, s):
    if s == 0:
        return y
    return (y + (1 << (s - 1))) >> s


def sat16(y):
    return max(-32768, min(32767, y))


def cmul(a, w, saturate=True):
    re = rnd(a[0] * w[0] - a[1] * w[1], 14)
    im = rnd(a[0] * w[1] + a[1] * w[0], 14)
    if saturate:
        return (sat16(re), sat16(im))
    return (re, im)


def bitrev12(q):
    return int(f"{q:012b}"[::-1], 2)


def isqrt(y):
    return math.isqrt(y)


# Word packing

def signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def pack_complex(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def unpack_complex(word):
    return (signed16(word), signed16(word >> 16))


# Tables

def standard_table():
    table = []
    for e in range(ENTRIES):
        angle = 2 * math.pi * e / N
        table.append((round(16384 * math.cos(angle)), round(16384 * math.sin(angle))))
    return table


def table_words(table):
    return [pack_complex(table[2 * w]) | (pack_complex(table[2 * w + 1]) << 32)
            for w in range(ENTRIES // 2)]


def words_table(words):
    table = []
    for word in words:
        table.append(unpack_complex(word & 0xFFFFFFFF))
        table.append(unpack_complex(word >> 32))
    return table


def twiddle_words(table=None):
    return table_words(standard_table() if table is None else table)


def phase_words(table=None):
    return table_words(standard_table() if table is None else table)


def kernel_words(weights):
    """weights[p][k] = (I, Q) for profile p (0..3) and rank k (0..127)."""
    words = [0] * 256
    for p in range(4):
        for k in range(MAX_TONES):
            word = 64 * p + (k >> 1)
            words[word] |= pack_complex(weights[p][k]) << (32 * (k & 1))
    return words


def kernel_weight(words, p, k):
    return unpack_complex(words[64 * p + (k >> 1)] >> (32 * (k & 1)))


def map_words(maps):
    """maps[p] = ascending tone list of profile p (up to 128 tones)."""
    words = [0] * MAX_TONES
    for p in range(4):
        for k, tone in enumerate(maps[p]):
            words[k] |= (tone & 0xFFF) << (16 * p)
    return words


def map_tone(words, p, k):
    return (words[k] >> (16 * p)) & 0xFFF


# Octant folding

def fold(m):
    """Return (entry, octant) for W(m); entry 512 stands for the diagonal constant."""
    m &= N - 1
    octant = m >> 9
    r = m & 511
    entry = 512 - r if octant & 1 else r
    return entry, octant


def twiddle(m, table):
    entry, octant = fold(m)
    c, s = DIAGONAL if entry == 512 else table[entry]
    return [(c, s), (s, c), (-s, c), (-c, s), (-c, -s), (-s, -c), (s, -c), (c, -s)][octant]


# Inverse transform

def _sat(a):
    return np.clip(a, -32768, 32767)


def _rnd(a, s):
    return (a + (1 << (s - 1))) >> s


def _cmul(re, im, w_re, w_im):
    return _rnd(re * w_re - im * w_im, 14), _rnd(re * w_im + im * w_re, 14)


def _as_arrays(x):
    data = np.asarray(x, dtype=np.int64).reshape(N, 2)
    return data[:, 0].copy(), data[:, 1].copy()


def _first_twiddles(table):
    w1 = [twiddle(n, table) for n in range(QUARTER)]
    w2 = [cmul(w, w, saturate=False) for w in w1]
    w3 = [cmul(a, b, saturate=False) for a, b in zip(w2, w1)]
    return w1, w2, w3


def transform(x, twiddle_table, x_second_half=None, stats=None):
    """Inverse transform of x (4096 (I, Q) pairs) with the loaded twiddle table.

    Returns 4096 (I, Q) tuples in output order: entry q is y[bitrev12(q)].
    x_second_half, when given, feeds the first stage pair's v2 and v3 (pass
    cycles 1024..2047) so that a value merged late in one half only is modelled.
    stats, when a dict, receives the number of saturated components per stage pair.
    """
    re, im = _as_arrays(x)
    if x_second_half is None:
        re2, im2 = re, im
    else:
        re2, im2 = _as_arrays(x_second_half)
    standard = standard_table()

    for p in range(1, 7):
        blocks = 4 ** (p - 1)
        quarter = N // 4 // blocks
        a_re = re.reshape(blocks, 4, quarter)
        a_im = im.reshape(blocks, 4, quarter)
        saturated = 0

        def butterfly(a_re, a_im):
            nonlocal saturated
            raw = [_rnd(a_re[:, 0] + a_re[:, 2], 1), _rnd(a_im[:, 0] + a_im[:, 2], 1),
                   _rnd(a_re[:, 0] - a_re[:, 2], 1), _rnd(a_im[:, 0] - a_im[:, 2], 1),
                   _rnd(a_re[:, 1] + a_re[:, 3], 1), _rnd(a_im[:, 1] + a_im[:, 3], 1),
                   _rnd(a_re[:, 1] - a_re[:, 3], 1), _rnd(a_im[:, 1] - a_im[:, 3], 1)]
            u0r, u0i, u2r, u2i, u1r, u1i, dr, di = [_sat(v) for v in raw]
            saturated += sum(int(np.count_nonzero(v != _sat(v))) for v in raw)
            u3r = _sat(-di)
            saturated += int(np.count_nonzero(u3r != -di))
            u3i = dr
            raw = [_rnd(u0r + u1r, 1), _rnd(u0i + u1i, 1), _rnd(u0r - u1r, 1), _rnd(u0i - u1i, 1),
                   _rnd(u2r + u3r, 1), _rnd(u2i + u3i, 1), _rnd(u2r - u3r, 1), _rnd(u2i - u3i, 1)]
            saturated += sum(int(np.count_nonzero(v != _sat(v))) for v in raw)
            return [_sat(v) for v in raw]

        v0r, v0i, v1r, v1i, v2r, v2i, v3r, v3i = butterfly(a_re, a_im)
        if p == 1 and x_second_half is not None:
            _, _, _, _, v2r, v2i, v3r, v3i = butterfly(re2.reshape(1, 4, quarter),
                                                       im2.reshape(1, 4, quarter))

        if p <= 5:
            if p == 1:
                w1, w2, w3 = _first_twiddles(twiddle_table)
            else:
                g = blocks
                w1 = [twiddle(n * g, standard) for n in range(quarter)]
                w2 = [twiddle(2 * n * g, standard) for n in range(quarter)]
                w3 = [twiddle(3 * n * g, standard) for n in range(quarter)]
            rotated = []
            for (vr, vi), w in (((v1r, v1i), w2), ((v2r, v2i), w1), ((v3r, v3i), w3)):
                w = np.asarray(w, dtype=np.int64)
                pr, pi = _cmul(vr, vi, w[:, 0], w[:, 1])
                saturated += int(np.count_nonzero(pr != _sat(pr)))
                saturated += int(np.count_nonzero(pi != _sat(pi)))
                rotated.append((_sat(pr), _sat(pi)))
            (v1r, v1i), (v2r, v2i), (v3r, v3i) = rotated

        re = np.stack([v0r, v1r, v2r, v3r], axis=1).reshape(N)
        im = np.stack([v0i, v1i, v2i, v3i], axis=1).reshape(N)
        if stats is not None:
            stats[p] = saturated

    return [(int(a), int(b)) for a, b in zip(re, im)]


def transform_reference(x, twiddle_table):
    """The in-place definition written butterfly by butterfly (slow, for tests)."""
    x = [tuple(int(v) for v in pair) for pair in x]
    standard = standard_table()
    for p in range(1, 7):
        size = N // 4 ** (p - 1)
        quarter = size // 4
        g = 4 ** (p - 1)
        for b in range(0, N, size):
            for n in range(quarter):
                a0, a1, a2, a3 = (x[b + n + i * quarter] for i in range(4))
                u0 = tuple(sat16(rnd(a0[i] + a2[i], 1)) for i in range(2))
                u2 = tuple(sat16(rnd(a0[i] - a2[i], 1)) for i in range(2))
                u1 = tuple(sat16(rnd(a1[i] + a3[i], 1)) for i in range(2))
                d = tuple(sat16(rnd(a1[i] - a3[i], 1)) for i in range(2))
                u3 = (sat16(-d[1]), d[0])
                v0 = tuple(sat16(rnd(u0[i] + u1[i], 1)) for i in range(2))
                v1 = tuple(sat16(rnd(u0[i] - u1[i], 1)) for i in range(2))
                v2 = tuple(sat16(rnd(u2[i] + u3[i], 1)) for i in range(2))
                v3 = tuple(sat16(rnd(u2[i] - u3[i], 1)) for i in range(2))
                if p <= 5:
                    if p == 1:
                        w1 = twiddle(n, twiddle_table)
                        w2 = cmul(w1, w1, saturate=False)
                        w3 = cmul(w2, w1, saturate=False)
                    else:
                        w1 = twiddle(n * g, standard)
                        w2 = twiddle(2 * n * g, standard)
                        w3 = twiddle(3 * n * g, standard)
                    v1 = cmul(v1, w2)
                    v2 = cmul(v2, w1)
                    v3 = cmul(v3, w3)
                x[b + n] = v0
                x[b + n + quarter] = v1
                x[b + n + 2 * quarter] = v2
                x[b + n + 3 * quarter] = v3
    return x


def output_positions():
    return [bitrev12(q) for q in range(N)]


# Configuration and tables as loaded over the ring

@dataclass
class Config:
    iterations: int = 4
    step: int = 0x4000
    clip: list = field(default_factory=lambda: [0x2000] * 4)
    count: list = field(default_factory=lambda: [0] * 4)
    lane_enable: int = 3
    tables_valid: int = 1

    def registers(self):
        """Register words 0x000..0x00F as written by the host."""
        words = [0] * 16
        words[0x0] = (self.lane_enable & 3) | ((self.tables_valid & 1) << 4)
        words[0x1] = self.iterations & 7
        words[0x2] = self.step & 0xFFFF
        for p in range(4):
            words[0x8 + p] = (self.clip[p] & 0xFFFF) | ((self.count[p] & 0xFF) << 16)
        return words

    @classmethod
    def from_registers(cls, words):
        return cls(iterations=words[0x1] & 7, step=words[0x2] & 0xFFFF,
                   clip=[words[0x8 + p] & 0xFFFF for p in range(4)],
                   count=[(words[0x8 + p] >> 16) & 0xFF for p in range(4)],
                   lane_enable=words[0x0] & 3, tables_valid=(words[0x0] >> 4) & 1)

    def snapshot(self, profile):
        """Values a symbol keeps from its map_start tone, clamped as the registers store them."""
        return {"iterations": min(self.iterations, MAX_ITERATIONS),
                "step": self.step & 0xFFFF,
                "clip": self.clip[profile] & 0xFFFF,
                "count": min(self.count[profile], MAX_TONES)}


@dataclass
class Tables:
    twiddle: list
    phase: list
    kernel: list
    map: list

    def lines(self):
        return [f"{w:016x}" for w in self.twiddle + self.phase + self.kernel + self.map]


# Symbol reception

def frame_words(tones):
    """Frame buffer contents of one slot: words[quarter][address] as 128-bit integers."""
    words = [[0] * 256 for _ in range(4)]
    for t, value in enumerate(tones):
        quarter, offset = t >> 10, t & 1023
        words[quarter][offset >> 2] |= pack_complex(value) << (32 * (offset & 3))
    return words


class Receiver:
    """Packer rules for one lane: which tone beats form symbols and which are dropped."""

    def __init__(self):
        self.state = "waiting"
        self.expected = 0
        self.symbols = []
        self.dropped = 0
        self._profile = 0
        self._tones = []

    def _begin(self, profile, value):
        self.state = "receiving"
        self._profile = profile
        self._tones = [value]
        self.expected = 1

    def tone(self, start, index, profile, value):
        if self.state == "receiving":
            if not start and index == self.expected:
                self._tones.append(value)
                self.expected += 1
                if self.expected == N:
                    self.symbols.append((self._profile, self._tones))
                    self.state = "waiting"
                return
            self.dropped += 1
            if start and index == 0:
                self._begin(profile, value)
            else:
                self.state = "ignoring"
            return

        if start and index == 0:
            self._begin(profile, value)
        elif self.state == "waiting":
            self.dropped += 1
            self.state = "ignoring"


# Reserved-tone list and merge

def build_list(words, profile, count):
    """Merge-order list of (tone, rank) for the first count map entries of a profile."""
    entries = [(map_tone(words, profile, k), k) for k in range(count)]
    return sorted(entries, key=lambda entry: (entry[0] & 1023, entry[0] >> 10))


def prefetch(entries):
    """Fetch cycle of every need and whether its value comes too late."""
    count = len(entries)
    needs = [(tone & 1023) + QUARTER * half for half in (0, 1) for tone, _ in entries]
    fetch = []
    for r in range(2 * count):
        cycle = -PREFETCH_DEPTH
        if r > 0:
            cycle = max(cycle, fetch[r - 1] + 1)
        if r >= PREFETCH_DEPTH:
            cycle = max(cycle, needs[r - PREFETCH_DEPTH] + 1)
        fetch.append(cycle)
    late = [fetch[r] + FETCH_LATENCY > needs[r] for r in range(2 * count)]
    return fetch, late


def merge(tones, entries, values, late):
    """Spectra that the two halves of a pass read, with late values as zero."""
    halves = []
    for half in (0, 1):
        x = [tuple(v) for v in tones]
        for j, (tone, _) in enumerate(entries):
            x[tone] = (0, 0) if late[half * len(entries) + j] else values[j]
        halves.append(x)
    return halves


# Peak search and excess

def peak_search(samples, clip):
    """Up to eight (q, position, sample, mag) above the clip level, largest first.

    samples are in output order; equal magnitudes keep the earlier sample.
    """
    limit = clip * clip
    found = []
    for q, (i, qv) in enumerate(samples):
        mag = i * i + qv * qv
        if mag > limit:
            found.append((q, bitrev12(q), (i, qv), mag))
    found.sort(key=lambda peak: (-peak[3], peak[0]))
    return found[:PEAKS]


def excess(sample, clip):
    mag = sample[0] * sample[0] + sample[1] * sample[1]
    r = isqrt(mag)
    # A clip level of 0 would give f = 65536, beyond the 16-bit range, so it is held at 65535.
    f = min(((r - clip) << 16) // r, 65535)
    return (rnd(sample[0] * f, 16), rnd(sample[1] * f, 16))


# Reserved-tone updater

def accumulate(tone, peaks, phase_table):
    """Exact sum over the peaks of cmul(e, conj(W(tone*n))) with each term rounded."""
    acc_re = acc_im = 0
    for position, e in peaks:
        c, s = twiddle((tone * position) % N, phase_table)
        term = cmul(e, (c, -s), saturate=False)
        acc_re += term[0]
        acc_im += term[1]
    return acc_re, acc_im


def scaled_weight(weight, step):
    return (rnd(weight[0] * step, 16), rnd(weight[1] * step, 16))


def update(values, entries, peaks, kernel, profile, step, phase_table):
    """New reserved-tone values after one gap.

    peaks is a list of (position, excess); values and entries are in merge order.
    """
    result = list(values)
    for j, (tone, rank) in enumerate(entries):
        acc = accumulate(tone, peaks, phase_table)
        kmu = scaled_weight(kernel_weight(kernel, profile, rank), step)
        delta = (sat16(rnd(acc[0] * kmu[0] - acc[1] * kmu[1], 9)),
                 sat16(rnd(acc[0] * kmu[1] + acc[1] * kmu[0], 9)))
        result[j] = (sat16(values[j][0] - delta[0]), sat16(values[j][1] - delta[1]))
    return result


# One symbol through a lane

def papr_db(samples):
    mags = [i * i + q * q for i, q in samples]
    mean = sum(mags) / len(mags)
    if mean == 0:
        return 0.0
    return 10 * math.log10(max(mags) / mean)


@dataclass
class SymbolResult:
    samples: list
    positions: list
    overrun: bool
    papr_before: float
    papr_after: float
    passes: list


def run_passes(tones, profile, snapshot, tables, iterations):
    twiddle_table = words_table(tables.twiddle)
    phase_table = words_table(tables.phase)
    entries = build_list(tables.map, profile, snapshot["count"])
    _, late = prefetch(entries)
    values = [(0, 0)] * len(entries)
    passes = []

    for _ in range(iterations):
        first, second = merge(tones, entries, values, late)
        samples = transform(first, twiddle_table, second)
        found = peak_search(samples, snapshot["clip"])
        peaks = [(position, excess(sample, snapshot["clip"]))
                 for _, position, sample, _ in found]
        values = update(values, entries, peaks, tables.kernel, profile,
                        snapshot["step"], phase_table)
        passes.append({"peaks": found, "excess": peaks, "values": values})

    first, second = merge(tones, entries, values, late)
    samples = transform(first, twiddle_table, second)
    return samples, any(late), passes


def lane_symbol(tones, profile, config, tables):
    """Final-pass samples in output order with their positions, overrun flag and PAPR."""
    snapshot = config.snapshot(profile)
    samples, overrun, passes = run_passes(tones, profile, snapshot, tables,
                                          snapshot["iterations"])
    if snapshot["iterations"] == 0:
        before = samples
    else:
        before, _, _ = run_passes(tones, profile, snapshot, tables, 0)
    return SymbolResult(samples=samples, positions=output_positions(), overrun=overrun,
                        papr_before=papr_db(before), papr_after=papr_db(samples),
                        passes=passes)
