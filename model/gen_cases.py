#!/usr/bin/env python3
"""Write the testbench's cases into tests/cases/ from the reference model."""

import cmath
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cfr_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
N = model.N

# Occupied band: tone 0 (DC) and the 257 tones around the Nyquist tone 2048
# carry no data, which leaves 3,838 data tones as in a 192 MHz channel.
ACTIVE = [t for t in range(1, N) if not 1920 <= t <= 2176]

# 4096-QAM levels are odd multiples of 500 (corner at +-31500), so one data
# tone has an RMS power of 2*500^2*(64^2-1)/3 and the time-domain RMS
# amplitude is sqrt(3838*that)/4096, about 395. The clip levels below sit at
# 2.3 to 2.55 times that, where a handful of samples a symbol exceed them
# before the reduction (1 to 25 in the random symbols here, median 8, see each
# case.txt), so the limit of eight peaks is reached in about half the symbols.
QAM_SCALE = 500
SIGMA = math.sqrt(len(ACTIVE) * 2 * QAM_SCALE ** 2 * (64 ** 2 - 1) / 3) / N
CLIP_FACTOR = [2.4, 2.3, 2.5, 2.55]
CLIPS = [int(round(factor * SIGMA)) for factor in CLIP_FACTOR]

# The updater puts about step*K/16384*(count/128) of a peak's excess back
# at the peak, so the kernel weight is scaled by 128/count to make the step
# size alone set the fraction removed (weights stop at 32767, below 64 tones).
# A step of 0.5 removes half the excess of each kept peak per iteration.
STEP = 0x8000


def unit_weight(count):
    return min(32767, round(16384 * 128 / max(count, 1)))


def flat_kernel(count):
    return [(unit_weight(count), 0)] * model.MAX_TONES


def tapered_kernel(count):
    # Raised-cosine taper over the ranks, mean 1, to smooth the kernel's sidelobes
    base = unit_weight(count) * 0.8
    return [(min(32767, round(base * (1.25 - 0.25 * math.cos(2 * math.pi * (k + 0.5) / max(count, 1))))), 0)
            for k in range(model.MAX_TONES)]


def rotated_kernel(count, rng):
    # Small random phases exercise the imaginary half of the weight multiply
    base = unit_weight(count) * 0.95
    weights = []
    for k in range(model.MAX_TONES):
        w = base * cmath.exp(1j * rng.uniform(-0.3, 0.3))
        weights.append((round(w.real), round(w.imag)))
    return weights


def random_map(rng, count, first=None):
    pool = [t for t in ACTIVE if t != first]
    tones = rng.choice(pool, count - (first is not None), replace=False).tolist()
    if first is not None:
        tones.append(first)
    return sorted(tones)


def standard_maps(rng):
    counts = [128, 96, 128, 112]
    maps = [random_map(rng, counts[0], first=0)] + [random_map(rng, c) for c in counts[1:]]
    kernels = [flat_kernel(counts[0]), flat_kernel(counts[1]),
               tapered_kernel(counts[2]), rotated_kernel(counts[3], rng)]
    return maps, counts, kernels


def qam_symbol(rng, reserved=(), reserved_value=None):
    levels = rng.integers(0, 64, size=(N, 2)) * 2 - 63
    tones = [(0, 0)] * N
    for t in ACTIVE:
        tones[t] = (int(levels[t, 0]) * QAM_SCALE, int(levels[t, 1]) * QAM_SCALE)
    for t in reserved:
        tones[t] = (0, 0) if reserved_value is None else reserved_value(t)
    return tones


def spectrum_of(signal):
    """Tones whose ideal inverse transform is the given time-domain signal."""
    spectrum = np.fft.fft(np.asarray(signal, dtype=complex))
    return [(model.sat16(int(round(v.real))), model.sat16(int(round(v.imag)))) for v in spectrum]


def add_tones(a, b):
    return [(model.sat16(x[0] + y[0]), model.sat16(x[1] + y[1])) for x, y in zip(a, b)]


class Case:
    def __init__(self, name, summary, seed):
        self.name = name
        self.summary = summary
        self.rng = np.random.default_rng(seed)
        self.config = model.Config(iterations=4, step=STEP, clip=list(CLIPS), count=[0] * 4)
        self.maps = [[] for _ in range(4)]
        self.kernels = [[(0, 0)] * model.MAX_TONES for _ in range(4)]
        self.symbols = [[], []]
        self.notes = []

    def use_standard_maps(self):
        maps, counts, kernels = standard_maps(self.rng)
        self.maps = maps
        self.config.count = counts
        self.kernels = kernels

    def reserved(self, profile):
        return self.maps[profile][:min(self.config.count[profile], model.MAX_TONES)]

    def add(self, lane, profile, tones):
        self.symbols[lane].append((profile, tones))

    def add_qam(self, lane, profile, reserved_nonzero=False):
        value = None
        if reserved_nonzero:
            value = lambda t: (int(self.rng.integers(-32768, 32768)), int(self.rng.integers(-32768, 32768)))
        self.add(lane, profile, qam_symbol(self.rng, self.reserved(profile), value))

    def tables(self):
        return model.Tables(model.twiddle_words(), model.phase_words(),
                            model.kernel_words(self.kernels), model.map_words(self.maps))

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        tables = self.tables()
        (folder / "tables.hex").write_text("\n".join(tables.lines()) + "\n")
        (folder / "registers.hex").write_text(
            "\n".join(f"{w:08x}" for w in self.config.registers()) + "\n")

        report = [f"Generated by model/gen_cases.py, case {self.name}.", "", self.summary, "",
                  f"Random data tones, where used, are 4096-QAM with levels of odd multiples of "
                  f"{QAM_SCALE} on {len(ACTIVE)} tones, for a time-domain RMS amplitude of "
                  f"{SIGMA:.0f}. The clip levels are {CLIP_FACTOR} times that RMS.", ""]
        config = self.config
        report.append(f"Registers: iterations {config.iterations} (used {min(config.iterations, 4)}), "
                      f"step 0x{config.step:04x}")
        for p in range(4):
            report.append(f"  profile {p}: clip {config.clip[p]}, count {config.count[p]} "
                          f"(used {min(config.count[p], 128)}), first tones "
                          f"{self.maps[p][:4]}")
        report.append("")
        report.append("lane symbol profile  above-clip  PAPR before  PAPR after  overrun")

        for lane in (0, 1):
            tone_lines, profile_lines, expected_lines, overrun_lines = [], [], [], []
            for index, (profile, tones) in enumerate(self.symbols[lane]):
                result = model.lane_symbol(tones, profile, config, tables)
                clip = config.snapshot(profile)["clip"]
                before, _, _ = model.run_passes(tones, profile, config.snapshot(profile), tables, 0)
                above = sum(1 for i, q in before if i * i + q * q > clip * clip)
                tone_lines += [f"{model.pack_complex(v):08x}" for v in tones]
                profile_lines.append(f"{profile:x}")
                expected_lines += [f"{pos:03x}{model.pack_complex(s):08x}"
                                   for pos, s in zip(result.positions, result.samples)]
                overrun_lines.append("1" if result.overrun else "0")
                report.append(f"{lane:4d} {index:6d} {profile:7d} {above:11d} "
                              f"{result.papr_before:9.2f} dB {result.papr_after:8.2f} dB "
                              f"{int(result.overrun):6d}")
                print(f"{self.name}: lane {lane} symbol {index} profile {profile}: "
                      f"PAPR {result.papr_before:.2f} -> {result.papr_after:.2f} dB, "
                      f"{above} above clip, overrun {int(result.overrun)}")
            (folder / f"tones_L{lane}.hex").write_text("\n".join(tone_lines) + "\n")
            (folder / f"profiles_L{lane}.hex").write_text("\n".join(profile_lines) + "\n")
            (folder / f"expected_L{lane}.hex").write_text("\n".join(expected_lines) + "\n")
            (folder / f"overruns_L{lane}.hex").write_text("\n".join(overrun_lines) + "\n")

        report += [""] + self.notes
        (folder / "case.txt").write_text("\n".join(report).rstrip() + "\n")


# Cases

def normal():
    case = Case("normal", "Random 4096-QAM symbols on both lanes with all four profiles. "
                "Profile 0 reserves tone 0 first, the others start elsewhere, and profile 3 "
                "uses complex kernel weights.", seed=101)
    case.use_standard_maps()
    for lane, profiles in ((0, (0, 1)), (1, (2, 3))):
        for p in profiles:
            case.add_qam(lane, p)
    return case


def workload():
    case = Case("workload", "Four random symbols on each lane, every profile, for the "
                "back-to-back run at the full rate.", seed=102)
    case.use_standard_maps()
    for lane in (0, 1):
        for index in range(4):
            case.add_qam(lane, (index + 2 * lane) % 4)
    return case


def dense_maps():
    case = Case("dense_maps", "The densest maps that the merge prefetch supports. Profile 0 "
                "holds 128 consecutive tones at the start of quarter 3 (3072 to 3199), "
                "profile 1 the pairs n and n+2048 for even n from 0 to 126, and profile 2 "
                "all four quarters at every fourth n from 0 to 124. None may overrun.", seed=103)
    maps, counts, kernels = standard_maps(case.rng)
    maps[0] = list(range(3072, 3200))
    maps[1] = sorted([n for n in range(0, 128, 2)] + [n + 2048 for n in range(0, 128, 2)])
    maps[2] = sorted([n + 1024 * q for n in range(0, 128, 4) for q in range(4)])
    counts[:3] = [128, 128, 128]
    kernels[:3] = [flat_kernel(128), flat_kernel(128), tapered_kernel(128)]
    case.maps, case.config.count, case.kernels = maps, counts, kernels
    for lane, profiles in ((0, (0, 1)), (1, (2, 3))):
        for p in profiles:
            case.add_qam(lane, p)
    return case


def overrun():
    case = Case("overrun", "Profile 0 reserves the four quarters of 16 consecutive n "
                "(300 to 315), 64 tones, which the prefetch cannot supply: its symbols "
                "overrun and merge the late values as zero. The other symbols do not.", seed=104)
    case.use_standard_maps()
    case.maps[0] = sorted(n + 1024 * q for n in range(300, 316) for q in range(4))
    case.config.count[0] = 64
    case.kernels[0] = flat_kernel(64)
    case.add_qam(0, 0)
    case.add_qam(0, 1)
    case.add_qam(1, 2)
    case.add_qam(1, 0)
    return case


def no_iterations():
    case = Case("no_iterations", "Iteration count 0: the symbol passes through with its "
                "reserved tones at zero. The input carries random values at the reserved "
                "positions, which the merge replaces.", seed=105)
    case.use_standard_maps()
    case.config.iterations = 0
    for lane, profiles in ((0, (0, 2)), (1, (1, 3))):
        for p in profiles:
            case.add_qam(lane, p, reserved_nonzero=True)
    return case


def clamped():
    case = Case("clamped", "Iterations written as 7 and profile 0's count written as 200 "
                "behave as 4 and 128. The input carries random values at the reserved "
                "positions, which the merge replaces.", seed=106)
    case.use_standard_maps()
    case.config.iterations = 7
    case.config.count[0] = 200
    case.add_qam(0, 0, reserved_nonzero=True)
    case.add_qam(1, 0, reserved_nonzero=True)
    return case


def saturation():
    case = Case("saturation", "Crafted full-scale spectra that saturate the transform. Lane 0 "
                "holds every tone at the full-scale corner nearest a tone at position 1365 "
                "and uses profile 1 with a count of 0, so nothing is merged and the final "
                "pass saturates in every stage pair and drives the output to the rail. Lane 1 "
                "holds a coherent tone at position 2901 of 1.41 times full scale, clamped per "
                "component at the input, whose huge excess saturates the reserved-tone values.",
                seed=107)
    case.use_standard_maps()
    case.config.count[1] = 0
    corners = []
    for t in range(N):
        angle = -2 * math.pi * t * 1365 / N
        corners.append((32767 if math.cos(angle) >= 0 else -32768,
                        32767 if math.sin(angle) >= 0 else -32768))
    signal = np.zeros(N, dtype=complex)
    signal[2901] = 46340 * cmath.exp(1j * math.pi / 4)
    tables = case.tables()
    for lane, profile, tones in ((0, 1, corners), (1, 2, spectrum_of(signal))):
        for t in case.reserved(profile):
            tones[t] = (0, 0)
        stats = {}
        model.transform(tones, model.standard_table(), stats=stats)
        result = model.lane_symbol(tones, profile, case.config, tables)
        peak = max(max(abs(i), abs(q)) for i, q in result.samples)
        values = result.passes[-1]["values"]
        rails = sum(1 for value in values for v in value if v in (32767, -32768))
        case.notes.append(f"Lane {lane}: saturated components per stage pair in the first pass "
                          f"{[stats[p] for p in range(1, 7)]}, largest final output component "
                          f"{peak}, {rails} of {2 * len(values)} final value components at the rail.")
        case.add(lane, profile, tones)
    return case


def tie_symbol(case, profile):
    """A symbol whose eighth and ninth peaks are the two samples of one output cycle.

    Stages before the last one never mix even and odd positions, so the two
    samples of a cycle differ only by the odd tones' part. An impulse pair at
    m and m+2048 on the even tones gives two equal samples, and seven larger
    single peaks stay above them. The phases are drawn again until the
    rounding leaves the pair exactly equal in magnitude. The profile reserves
    even tones only, so that zeroing them leaves the odd part alone.
    """
    table = model.standard_table()
    clip = case.config.clip[profile]
    reserved = case.reserved(profile)
    for attempt in range(200):
        rng = case.rng
        pair = int(rng.integers(0, 2048))
        singles = rng.choice([m for m in range(N) if m % 2048 != pair], 7, replace=False)
        signal = np.zeros(N, dtype=complex)
        for index, m in enumerate(singles):
            signal[m] = (2600 + 150 * index) * cmath.exp(2j * math.pi * rng.uniform())
        phase = cmath.exp(2j * math.pi * rng.uniform())
        signal[pair] += 1700 * phase
        signal[pair + 2048] += 1700 * phase
        tones = spectrum_of(signal)
        for t in reserved:
            tones[t] = (0, 0)
        samples = model.transform(tones, table)
        above = [(q, i * i + s * s) for q, (i, s) in enumerate(samples) if i * i + s * s > clip * clip]
        above.sort(key=lambda item: (-item[1], item[0]))
        if len(above) < 9:
            continue
        (q8, mag8), (q9, mag9) = above[7], above[8]
        if mag8 == mag9 and q8 % 2 == 0 and q9 == q8 + 1 and above[6][1] > mag8 and \
                (len(above) == 9 or above[9][1] < mag9):
            case.notes.append(f"Lane 0: the eighth and ninth peaks of the first pass are samples "
                              f"q = {q8} and {q9} (positions {model.bitrev12(q8)} and "
                              f"{model.bitrev12(q9)}), both of magnitude squared {mag8}; the "
                              f"first is kept (attempt {attempt}).")
            return tones
    raise RuntimeError("no tie found")


def peaks():
    case = Case("peaks", "Peak rules. Lane 0 ties the eighth and ninth peaks in one output "
                "cycle, with profile 0 reserving even tones only. Lane 1 has the largest peak at position 512 and profile 1 reserves "
                "tone 1, so the updater reads the 45-degree entry (and every odd tone reads "
                "one of the four diagonal octants).", seed=108)
    case.use_standard_maps()
    case.maps[0] = sorted(case.rng.choice([t for t in ACTIVE if t % 2 == 0], 128, replace=False).tolist())
    case.maps[1] = random_map(case.rng, 96, first=1)
    case.add(0, 0, tie_symbol(case, 0))

    tones = qam_symbol(case.rng, case.reserved(1))
    signal = np.zeros(N, dtype=complex)
    signal[512] = 3.2 * CLIPS[1] * cmath.exp(0.7j)
    impulse = spectrum_of(signal)
    tones = add_tones(tones, [impulse[t] if t in ACTIVE else (0, 0) for t in range(N)])
    for t in case.reserved(1):
        tones[t] = (0, 0)
    case.add(1, 1, tones)
    case.notes.append("Lane 1: the position-512 sample has an amplitude of about "
                      f"{3.2 * CLIPS[1] * len(ACTIVE) / N:.0f} before the reduction.")
    return case


def impulse_symbol(case, profile, peaks):
    """Tones whose first pass holds the given time-domain peaks, as (q, amplitude)."""
    signal = np.zeros(N, dtype=complex)
    for q, amplitude in peaks:
        signal[model.bitrev12(q)] = amplitude * cmath.exp(2j * math.pi * case.rng.uniform())
    tones = spectrum_of(signal)
    for t in case.reserved(profile):
        tones[t] = (0, 0)
    samples = model.transform(tones, model.standard_table())
    clip = case.config.clip[profile]
    above = [(q, i * i + s * s) for q, (i, s) in enumerate(samples) if i * i + s * s > clip * clip]
    above.sort(key=lambda item: (-item[1], item[0]))
    return tones, above


def pair_symbols(case):
    """Two symbols whose pairs land as the seventh and eighth peaks.

    The two samples of an output cycle are q and q+1 for even q, at positions
    m and m+2048. In the first symbol six larger single peaks come first and
    the last cycle (q 4094 and 4095) holds a pair above the clip with the
    later sample larger, which the sort puts first, so the earlier sample goes
    in as the eighth peak. In the second the earlier sample of a pair is the
    larger and the later goes in as the seventh peak, ahead of a smaller
    single found before it. A single after the pair, between the two in
    size, then pushes that smaller one out of the list, which tells whether
    the later sample went in at its own place.
    """
    for attempt in range(200):
        rng = case.rng
        cycles = rng.choice(np.arange(1, 2046), 6, replace=False)
        singles = [(int(2 * c + rng.integers(0, 2)), 2600 + 150 * k) for k, c in enumerate(cycles)]
        last, last_above = impulse_symbol(case, 0, singles + [(4094, 1500), (4095, 1900)])
        if len(last_above) != 8 or [q for q, _ in last_above[6:]] != [4095, 4094]:
            continue

        cycles = sorted(rng.choice(np.arange(1, 2047), 8, replace=False).tolist())
        pair = 2 * cycles[6]
        before = [(int(2 * c + rng.integers(0, 2)), 2600 + 150 * k) for k, c in enumerate(cycles[:5])]
        small = (2 * cycles[5] + int(rng.integers(0, 2)), 1100)
        after = (2 * cycles[7] + int(rng.integers(0, 2)), 1700)
        middle, middle_above = impulse_symbol(case, 2, before + [small, (pair, 1900), (pair + 1, 1500), after])
        if len(middle_above) != 9 or [q for q, _ in middle_above[5:]] != [pair, after[0], pair + 1, small[0]]:
            continue

        case.notes.append(f"Lane 0, symbol 0: the first pass holds eight peaks, the pair q = 4094 and 4095 "
                          f"(positions 2047 and 4095) last, with magnitudes squared "
                          f"{last_above[7][1]} and {last_above[6][1]} (attempt {attempt}).")
        case.notes.append(f"Lane 1: the pair q = {pair} and {pair + 1} (positions "
                          f"{model.bitrev12(pair)} and {model.bitrev12(pair + 1)}) goes in as the "
                          f"sixth and seventh peaks, the single q = {after[0]} after it comes "
                          f"between them, and the single q = {small[0]} before it is pushed out "
                          f"as the ninth.")
        return last, middle
    raise RuntimeError("no pair placement found")


def early_pair_symbol(case):
    """A pair above the clip that enters a list of one peak, and one smaller peak after it.

    The old fifth entry, empty here, moves two places down to the seventh, so
    the list must end with exactly four peaks.
    """
    for attempt in range(200):
        rng = case.rng
        cycles = sorted(rng.choice(np.arange(1, 2047), 3, replace=False).tolist())
        single = (2 * cycles[0] + int(rng.integers(0, 2)), 2800)
        pair = 2 * cycles[1]
        after = (2 * cycles[2] + int(rng.integers(0, 2)), 1200)
        tones, above = impulse_symbol(case, 1, [single, (pair, 1800), (pair + 1, 2200), after])
        if [q for q, _ in above] != [single[0], pair + 1, pair, after[0]]:
            continue
        case.notes.append(f"Lane 0, symbol 1: the pair q = {pair} and {pair + 1} enters a list that "
                          f"holds only q = {single[0]}, and q = {after[0]} follows, four peaks in "
                          f"all (attempt {attempt}).")
        return tones
    raise RuntimeError("no early pair found")


def pairs():
    case = Case("pairs", "Pairs of one output cycle above the clip that enter the peak list "
                "at its last two places, or near its top while it is almost empty. Profile 2 has a count of 102, whose last group (three tones at "
                "n = 1000) starts at the end of one list row and ends two entries into the "
                "next, the last row, so the merge drops that row without a group. The other "
                "tones of profile 2 have n below 1000.", seed=110)
    case.use_standard_maps()
    pool = [t for t in ACTIVE if (t & 1023) < 1000]
    case.maps[2] = sorted(case.rng.choice(pool, 99, replace=False).tolist() + [1000, 3048, 4072])
    case.config.count[2] = 102
    case.kernels[2] = tapered_kernel(102)
    entries = model.build_list(model.map_words(case.maps), 2, 102)
    if [tone for tone, _ in entries[99:]] != [1000, 3048, 4072]:
        raise RuntimeError("the last group of profile 2 does not start at entry 99")
    last, middle = pair_symbols(case)
    case.add(0, 0, last)
    case.add(1, 2, middle)
    case.add(0, 1, early_pair_symbol(case))
    return case


def alternating():
    case = Case("alternating", "Each lane alternates two profiles with different clip levels, "
                "counts and kernels, so every symbol must use its own snapshot. Profile 1's "
                "first reserved tone is not 0 and its merge order starts in quarter 3.",
                seed=109)
    case.use_standard_maps()
    pool = [t for t in ACTIVE if (t & 1023) > 3]
    case.maps[1] = sorted(case.rng.choice(pool, 95, replace=False).tolist() + [3075])
    for index in range(4):
        case.add_qam(0, (1, 2)[index % 2])
        case.add_qam(1, (3, 0)[index % 2])
    entries = model.build_list(model.map_words(case.maps), 1, case.config.count[1])
    case.notes.append(f"Profile 1 merge order starts with tone {entries[0][0]} (rank {entries[0][1]}).")
    return case


def main():
    for make in (normal, workload, dense_maps, overrun, no_iterations, clamped,
                 saturation, peaks, alternating, pairs):
        make().write()


if __name__ == "__main__":
    main()
