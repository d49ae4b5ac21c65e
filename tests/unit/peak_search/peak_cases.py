#!/usr/bin/env python3
"""Sample streams and expected peaks for the peak-search testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import cfr_model as model  # noqa: E402

CYCLES = 2048


class Stream:
    """One line a cycle: {valid, first, last, clip, position a, position b, sample b, sample a}."""

    def __init__(self):
        self.clip = 0
        self.lines = []
        self.expected = []
        self.names = []

    def idle(self, cycles):
        """The clip level holds, as the lane's snapshot does for a symbol."""
        for _ in range(cycles):
            self.lines.append(self.clip << 88)

    def add_pass(self, name, pairs, clip, gaps=()):
        """pairs are (sample a, sample b) in output order; gaps is a set of pair indices
        before which one idle cycle is inserted while the pass runs."""
        self.clip = clip
        samples = []
        for c, (a, b) in enumerate(pairs):
            if c in gaps:
                self.lines.append(clip << 88)
            q = 2 * c
            line = (1 << 106) | (clip << 88)
            line |= model.bitrev12(q) << 76
            line |= model.bitrev12(q + 1) << 64
            line |= model.pack_complex(b) << 32
            line |= model.pack_complex(a)
            if c == 0:
                line |= 1 << 105
            if c == len(pairs) - 1:
                line |= 1 << 104
            self.lines.append(line)
            samples.extend((a, b))
        peaks = model.peak_search(samples, clip)
        for slot in range(model.PEAKS):
            if slot < len(peaks):
                q, position, sample, _ = peaks[slot]
                self.expected.append((1 << 44) | (position << 32) | model.pack_complex(sample))
            else:
                self.expected.append(0)
        self.names.append(name)
        self.idle(4)


def small(rng, amplitude=3000):
    return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))


def quiet_pairs(rng, cycles, amplitude=3000):
    return [(small(rng, amplitude), small(rng, amplitude)) for _ in range(cycles)]


def build(seed):
    rng = random.Random(seed)
    stream = Stream()
    stream.idle(2)

    # Random pass, about twenty samples above the clip level
    pairs = [(small(rng, 20000), small(rng, 20000)) for _ in range(CYCLES)]
    stream.add_pass("random", pairs, 26500)

    # Seven clear winners, then a tie for eighth place inside one cycle
    pairs = quiet_pairs(rng, 64)
    for c, value in zip((3, 5, 7, 9, 11, 13, 15), range(7)):
        pairs[c] = ((20000 + 100 * value, 0), small(rng))
    pairs[20] = ((0, 15000), (15000, 0))
    pairs[40] = ((-15000, 0), (0, -15000))
    stream.add_pass("tie for eighth in one cycle", pairs, 10000)

    # Tie for eighth place across cycles, and ties in the middle of the list
    pairs = quiet_pairs(rng, 64)
    for c in range(7):
        pairs[5 + 3 * c] = (small(rng), (18000 - 100 * c, 0))
    pairs[30] = ((12000, 0), small(rng))
    pairs[31] = (small(rng), (0, 12000))
    pairs[45] = ((0, -12000), (12000, 0))
    pairs[50] = ((17800, 0), (0, 17800))
    stream.add_pass("tie for eighth across cycles", pairs, 10000)

    # Fewer than eight peaks
    pairs = quiet_pairs(rng, 128)
    pairs[7] = ((15000, 15000), small(rng))
    pairs[77] = (small(rng), (-15000, 14000))
    pairs[100] = ((12000, 0), (0, 12000))
    stream.add_pass("three peaks and a pair", pairs, 10000)

    # No peak at all
    stream.add_pass("none", quiet_pairs(rng, 128), 10000)

    # Both samples of a pair enter, b larger, into a full list
    pairs = quiet_pairs(rng, 64)
    for c in range(8):
        pairs[2 + c] = ((11000 + 10 * c, 0), small(rng))
    pairs[40] = ((13000, 0), (14000, 0))
    pairs[50] = ((0, 12500), (0, 12500))
    pairs[60] = ((11065, 0), (0, 11065))
    stream.add_pass("both of a pair enter", pairs, 10000)

    # Full-scale samples: magnitude 2**31 and its neighbours, and a sample just above clip**2
    pairs = quiet_pairs(rng, 64)
    pairs[1] = ((-32768, -32768), (32767, -32768))
    pairs[2] = ((-32768, 32767), (32767, 32767))
    pairs[3] = ((-32768, 0), (0, -32768))
    pairs[4] = ((1000, 1), (1000, 0))
    pairs[5] = ((-32768, -32768), (-32768, -32768))
    stream.add_pass("full scale", pairs, 1000)

    # Clip level zero: every sample that is not zero counts
    pairs = [((0, 0), (0, 0)) for _ in range(32)]
    pairs[4] = ((1, 0), (0, 0))
    pairs[9] = ((0, 0), (0, -1))
    pairs[12] = ((-1, 1), (1, 1))
    stream.add_pass("clip zero", pairs, 0)

    # Largest clip level: nothing passes
    pairs = [((-32768, -32768), (32767, 32767)) for _ in range(16)]
    stream.add_pass("clip 65535", pairs, 65535)

    # Idle cycles inside a pass
    pairs = [(small(rng, 20000), small(rng, 20000)) for _ in range(256)]
    stream.add_pass("gaps", pairs, 25000, gaps={1, 2, 50, 51, 52, 200})

    # Many equal magnitudes over full passes
    for _ in range(2):
        levels = [(0, 9000), (9000, 0), (-9000, 0), (6000, 7000), (7000, 6000), (0, 5000)]
        pairs = [(rng.choice(levels), rng.choice(levels)) for _ in range(CYCLES)]
        stream.add_pass("many ties", pairs, 8000)

    # A pass one idle cycle after another
    pairs = [(small(rng, 20000), small(rng, 20000)) for _ in range(512)]
    stream.lines = stream.lines[:-3]
    stream.add_pass("one cycle apart", pairs, 24000)

    stream.idle(8)
    return stream


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    stream = build(arguments.seed)
    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, "stimulus.hex"), "w") as handle:
        handle.write(f"{len(stream.lines):032x}\n")
        for line in stream.lines:
            handle.write(f"{line:032x}\n")
    with open(os.path.join(arguments.folder, "expected.hex"), "w") as handle:
        handle.write(f"{len(stream.names):016x}\n")
        for line in stream.expected:
            handle.write(f"{line:016x}\n")
    for index, name in enumerate(stream.names):
        print(f"pass {index}: {name}")


if __name__ == "__main__":
    main()
