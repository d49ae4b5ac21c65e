"""Checks of the reference model against floating point and hand-worked examples."""

import filecmp
import math
import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
import cfr_model as model  # noqa: E402
import gen_cases  # noqa: E402

N = model.N
TABLE = model.standard_table()


def random_spectrum(seed, amplitude=20000):
    rng = np.random.default_rng(seed)
    return rng.integers(-amplitude, amplitude + 1, size=(N, 2)).tolist()


def as_complex(samples):
    return np.array([i + 1j * q for i, q in samples])


# Arithmetic primitives

def test_rnd_rounds_half_up():
    assert [model.rnd(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert model.rnd(-8192, 14) == 0
    assert model.rnd(-8193, 14) == -1
    assert model.rnd(12345, 0) == 12345


def test_sat16_and_cmul():
    assert model.sat16(40000) == 32767
    assert model.sat16(-40000) == -32768
    assert model.cmul((32767, 32767), (11585, -11585)) == (32767, 0)
    assert model.cmul((32767, 32767), (11585, -11585), saturate=False) == (46339, 0)


def test_bitrev12():
    assert model.bitrev12(1) == 2048
    assert model.bitrev12(2) == 1024
    assert model.bitrev12(0xABC) == 0x3D5
    assert sorted(model.output_positions()) == list(range(N))


# Tables and packing

def test_standard_table_entries():
    assert TABLE[0] == (16384, 0)
    assert TABLE[256] == (15137, 6270)
    assert TABLE[1] == (16384, 25)
    assert TABLE[511] == (11603, 11567)
    assert len(TABLE) == 512


def test_table_words_round_trip():
    words = model.twiddle_words()
    assert len(words) == 256
    assert words[0] == 0x0019_4000_0000_4000
    assert model.words_table(words) == TABLE
    assert model.phase_words() == words


def test_kernel_and_map_packing():
    weights = [[(p * 1000 + k, -k) for k in range(128)] for p in range(4)]
    words = model.kernel_words(weights)
    assert words[64 * 2 + 3] == (model.pack_complex((2007, -7)) << 32) | model.pack_complex((2006, -6))
    for p in range(4):
        for k in range(128):
            assert model.kernel_weight(words, p, k) == weights[p][k]

    maps = [[k for k in range(128)], [4095], [], [0xABC, 0xFFF]]
    words = model.map_words(maps)
    assert words[0] == 0x0ABC_0000_0FFF_0000
    assert words[1] == 0x0FFF_0000_0000_0001
    assert model.map_tone(words, 0, 127) == 127


# Octant folding

def test_octant_folding_matches_cos_sin_for_every_m():
    for m in range(N):
        c, s = model.twiddle(m, TABLE)
        angle = 2 * math.pi * m / N
        assert abs(c - 16384 * math.cos(angle)) <= 0.5 + 1e-6, m
        assert abs(s - 16384 * math.sin(angle)) <= 0.5 + 1e-6, m


def test_diagonal_constant_in_odd_octants():
    assert [model.twiddle(m, TABLE) for m in (512, 1536, 2560, 3584)] == \
        [(11585, 11585), (-11585, 11585), (-11585, -11585), (11585, -11585)]
    assert model.fold(512) == (512, 1)
    assert model.fold(513) == (511, 1)
    assert model.fold(1024) == (0, 2)


def test_first_pair_twiddles_are_derived_from_the_loaded_table():
    w1, w2, w3 = model._first_twiddles(TABLE)
    for n in range(1024):
        for k, w in ((1, w1[n]), (2, w2[n]), (3, w3[n])):
            exact = 16384 * np.exp(2j * math.pi * k * n / N)
            assert abs(w[0] - exact.real) <= 3 and abs(w[1] - exact.imag) <= 3


# Inverse transform

def test_transform_matches_the_butterfly_definition():
    x = random_spectrum(1, amplitude=32768)
    assert model.transform(x, TABLE) == model.transform_reference(x, TABLE)


@pytest.mark.parametrize("seed", [2, 3, 4])
def test_transform_against_floating_point(seed):
    # Twelve halving stages and four twiddle roundings leave about one LSB of
    # noise, so every component must be within 6 LSB and the RMS within 1.5 LSB.
    x = random_spectrum(seed)
    samples = as_complex(model.transform(x, TABLE))
    exact = np.fft.ifft(np.array([i + 1j * q for i, q in x]))[model.output_positions()]
    error = samples - exact
    assert np.max(np.abs(error.real)) <= 6
    assert np.max(np.abs(error.imag)) <= 6
    assert math.sqrt(np.mean(np.abs(error) ** 2)) <= 1.5


def test_transform_uses_the_loaded_twiddle_table():
    x = random_spectrum(5)
    wrong = list(TABLE)
    wrong[300] = (wrong[300][0] + 50, wrong[300][1])
    assert model.transform(x, wrong) != model.transform(x, TABLE)


def test_second_half_feeds_only_odd_positions():
    first, second = random_spectrum(6), random_spectrum(7)
    split = model.transform(first, TABLE, second)
    assert split[:2048] == model.transform(first, TABLE)[:2048]
    assert split[2048:] == model.transform(second, TABLE)[2048:]


def test_full_scale_corners_saturate_every_stage_pair():
    corners = []
    for t in range(N):
        angle = -2 * math.pi * t * 1365 / N
        corners.append((32767 if math.cos(angle) >= 0 else -32768,
                        32767 if math.sin(angle) >= 0 else -32768))
    stats = {}
    samples = model.transform(corners, TABLE, stats=stats)
    assert all(stats[p] > 0 for p in range(1, 7))
    assert samples[model.output_positions().index(1365)][0] == 32767


# Merge prefetch

def entries_of(tones):
    return model.build_list(model.map_words([sorted(tones), [], [], []]), 0, len(tones))


def test_list_merge_order():
    tones = [5, 1024 + 3, 2048 + 3, 3072]
    entries = entries_of(tones)
    assert entries == [(3072, 3), (1027, 1), (2051, 2), (5, 0)]


def test_prefetch_hand_worked_twenty_needs():
    # Five values of n, four quarters each: the queue empties after 16 needs,
    # and needs 18 and 19 (and their copies in the second half) come late.
    tones = [n + 1024 * q for n in range(5) for q in range(4)]
    fetch, late = model.prefetch(entries_of(tones))
    assert fetch[:20] == list(range(-16, 0)) + [1, 2, 3, 4]
    assert fetch[20:36] == list(range(5, 21))
    assert fetch[36:] == [1025, 1026, 1027, 1028]
    assert [r for r, flag in enumerate(late) if flag] == [18, 19, 38, 39]


def test_prefetch_one_quarter_from_cycle_zero():
    fetch, late = model.prefetch(entries_of(list(range(3072, 3200))))
    assert not any(late)
    assert fetch[15] == -1 and fetch[16] == 1 and fetch[128] == 113


def test_prefetch_supports_any_one_quarter_map():
    rng = np.random.default_rng(9)
    for trial in range(200):
        quarter = int(rng.integers(0, 4))
        count = int(rng.integers(1, 129))
        tones = sorted(rng.choice(range(1024 * quarter, 1024 * quarter + 1024), count, replace=False).tolist())
        _, late = model.prefetch(entries_of(tones))
        assert not any(late), tones


def test_prefetch_six_full_values_of_n_overrun():
    # 24 tones on n = 10..15 keep within 24 per 16 consecutive n, but the
    # value for need 18 is fetched in cycle 13 and needed in cycle 14.
    tones = [n + 1024 * q for n in range(10, 16) for q in range(4)]
    fetch, late = model.prefetch(entries_of(tones))
    assert fetch[16:19] == [11, 12, 13]
    assert late[18]


def window_rule(entries):
    """Supported when every run of needs i..r with r-i >= 16 spans enough cycles."""
    needs = [(t & 1023) + 1024 * h for h in (0, 1) for t, _ in entries]
    for r, c in enumerate(needs):
        if r > c + 14:
            return False
        for i in range(r - 15):
            if r - i + 1 > c - needs[i] + 14:
                return False
    return True


def test_prefetch_agrees_with_the_window_rule():
    rng = np.random.default_rng(8)
    outcomes = set()
    for trial in range(300):
        span = int(rng.integers(8, 200))
        start = int(rng.integers(0, 1024 - span))
        count = int(rng.integers(1, 129))
        pool = [n + 1024 * q for n in range(start, start + span) for q in range(4)]
        tones = sorted(rng.choice(pool, min(count, len(pool)), replace=False).tolist())
        _, late = model.prefetch(entries_of(tones))
        supported = not any(late)
        assert supported == window_rule(entries_of(tones)), tones
        outcomes.add(supported)
    assert outcomes == {True, False}


def test_late_value_merges_as_zero_in_its_half_only():
    tones = [n + 1024 * q for n in range(5) for q in range(4)]
    entries = entries_of(tones)
    _, late = model.prefetch(entries)
    values = [(100 + j, -j) for j in range(len(entries))]
    first, second = model.merge([(7, 7)] * N, entries, values, late)
    assert first[entries[18][0]] == (0, 0) and first[entries[17][0]] == values[17]
    assert second[entries[18][0]] == (0, 0) and second[entries[0][0]] == values[0]
    assert first[100] == (7, 7)


# Peak search

def test_peak_search_keeps_eight_with_ties_to_the_earlier_sample():
    samples = [(0, 0)] * N
    for q in (9, 8, 3, 2, 40, 41, 100, 7, 6, 500):
        samples[q] = (30, 40)
    samples[1000] = (0, 51)
    samples[1001] = (50, 0)
    found = model.peak_search(samples, 49)
    assert [p[0] for p in found] == [1000, 2, 3, 6, 7, 8, 9, 40]
    assert found[0][1] == model.bitrev12(1000) and found[0][3] == 2601


def test_peak_search_is_strictly_above_the_clip():
    samples = [(0, 0)] * N
    samples[10] = (30, 40)
    samples[11] = (30, 41)
    assert [p[0] for p in model.peak_search(samples, 50)] == [11]
    assert model.peak_search([(0, 0)] * N, 0) == []


# Square root and excess

def test_isqrt_floor():
    for k in (1, 2, 1000, 46340):
        assert model.isqrt(k * k) == k
        assert model.isqrt(k * k - 1) == k - 1
    assert model.isqrt(2 * 32768 * 32768) == 46340


def test_excess_edge_cases():
    assert model.excess((30, 41), 50) == (0, 0)
    assert model.excess((3, 4), 4) == (1, 1)
    assert model.excess((-32768, -32768), 1) == (-32767, -32767)
    assert model.excess((32767, 0), 16384) == (16383, 0)
    assert model.excess((-1000, 0), 500) == (-500, 0)
    assert model.excess((1, 0), 0) == (1, 0)


# Updater

def test_update_hand_worked():
    kernel = model.kernel_words([[(16384, 0)] * 128] * 4)
    entries = [(0, 0), (1, 1)]
    peaks = [(512, (1000, 0))]
    values = model.update([(0, 0), (10, 10)], entries, peaks, kernel, 0, 0x8000, TABLE)
    # Tone 0 sees W(0), so delta = 16 * excess; tone 1 sees the 45-degree
    # constant, so acc = (707, -707) and delta = (11312, -11312).
    assert values == [(-16000, 0), (10 - 11312, 10 + 11312)]


def test_update_sums_rounded_terms_and_saturates():
    # Tone 0 sees W(0) at every peak, so acc = 8 * e = (160000, 0), which is
    # wider than 16 bits, and Kmu = (32767, 32767) drives both deltas to 32767.
    kernel = model.kernel_words([[(32767, 32767)] * 128] * 4)
    peaks = [(n, (20000, 0)) for n in range(8)]
    assert model.accumulate(0, peaks, TABLE) == (160000, 0)
    assert model.scaled_weight((32767, 32767), 0xFFFF) == (32767, 32767)
    values = model.update([(-32000, 32000)], [(0, 5)], peaks, kernel, 3, 0xFFFF, TABLE)
    assert values == [(-32768, 32000 - 32767)]


# Symbol reception

def test_receiver_rules():
    receiver = model.Receiver()

    def send(count, start_index=0, profile=0, first_start=True):
        for i in range(start_index, start_index + count):
            receiver.tone(first_start and i == start_index, i, profile, (i, 0))

    send(4096, profile=2)
    assert len(receiver.symbols) == 1 and receiver.symbols[0][0] == 2
    receiver.tone(0, 4096, 0, (0, 0))
    assert receiver.dropped == 1
    send(100)
    send(4096, profile=1)
    assert receiver.dropped == 2 and len(receiver.symbols) == 2
    send(10)
    receiver.tone(0, 11, 0, (0, 0))
    receiver.tone(1, 5, 0, (0, 0))
    assert receiver.dropped == 3
    send(20, start_index=3)
    assert receiver.dropped == 3 and len(receiver.symbols) == 2
    assert model.frame_words([(t, -t) for t in range(N)])[1][2] >> 96 == \
        model.pack_complex((1024 + 11, -(1024 + 11)))


# Whole symbols

def test_iterations_zero_passes_the_merged_input():
    case = gen_cases.no_iterations()
    profile, tones = case.symbols[0][0]
    result = model.lane_symbol(tones, profile, case.config, case.tables())
    merged = list(tones)
    for t in case.reserved(profile):
        merged[t] = (0, 0)
    assert result.samples == model.transform(merged, TABLE)
    assert result.papr_before == result.papr_after


def test_papr_goes_down_on_the_normal_case():
    case = gen_cases.normal()
    tables = case.tables()
    reductions = []
    for lane in (0, 1):
        for profile, tones in case.symbols[lane]:
            result = model.lane_symbol(tones, profile, case.config, tables)
            assert not result.overrun
            assert result.papr_after <= result.papr_before
            reductions.append(result.papr_before - result.papr_after)
    assert np.mean(reductions) >= 1.0


def test_overrun_case_flags_only_the_unsupported_profile():
    case = gen_cases.overrun()
    tables = case.tables()
    flags = [model.lane_symbol(t, p, case.config, tables).overrun for p, t in case.symbols[0]]
    assert flags == [True, False]


def test_committed_cases_are_current(tmp_path, monkeypatch, capsys):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    gen_cases.main()
    committed = ROOT / "tests" / "cases"
    for folder in sorted(tmp_path.iterdir()):
        names = sorted(p.name for p in folder.iterdir())
        match, mismatch, errors = filecmp.cmpfiles(folder, committed / folder.name, names, shallow=False)
        assert not mismatch and not errors, (folder.name, mismatch, errors)
