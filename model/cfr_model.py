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
