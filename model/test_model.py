import cmath
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
import ofp_model as fixed
import reference as ref

TWIDDLES = fixed.twiddle_words()


@pytest.fixture(scope="module")
def design():
    return make_cases.design()


def single_channel_record(samples):
    return ref.to_record(np.tile(np.asarray(samples, dtype=float), (4, 1)))


def forward_error(samples):
    clips = []
    record = single_channel_record(samples)
    ranks, shifts = fixed.forward(fixed.copy(record)[0], TWIDDLES, clips)
    bins, s = fixed.split(ranks[-1], TWIDDLES, clips)
    exponent = sum(shifts) + s
    model = np.array([complex(*b) for b in bins]) * 2.0 ** exponent
    exact = np.fft.rfft(ref.record_samples(record)[0])
    error = np.abs(model - exact) / 2.0 ** exponent
    return clips, error


def assert_rounding_level(clips, error):
    assert clips == []
    assert error.max() <= 6.0
    assert np.sqrt(np.mean(error ** 2)) <= 2.0


# primitives

def test_twiddle_table():
    assert TWIDDLES[0] & 0xFFFFFFFF == fixed.pack_fields([32767, 0])
    assert fixed.twiddle(TWIDDLES, 0) == (32768, 0)
    assert fixed.twiddle(TWIDDLES, 64) == (23170, -23170)
    assert fixed.twiddle(TWIDDLES, 128) == (0, -32768)
    assert fixed.conj_twiddle(TWIDDLES, 128) == (0, 32768)
    for k in set(range(256)) - {0, 128}:
        wr, wi = fixed.twiddle(TWIDDLES, k)
        exact = 32767 * cmath.exp(-2j * cmath.pi * k / 512)
        assert abs(wr - exact.real) <= 0.5 and abs(wi - exact.imag) <= 0.5


def test_unit_twiddle_ignores_entry_0():
    table = list(TWIDDLES)
    table[0] = fixed.pack_fields([-32768, -32768]) | TWIDDLES[0] & ~0xFFFFFFFF
    assert fixed.twiddle(table, 0) == (32768, 0)
    assert fixed.twiddle(table, 128) == (0, -32768)


def test_twiddle_negation_is_exact():
    table = list(TWIDDLES)
    table[0] = fixed.pack_fields([0, 0, -32768, -32768])
    assert fixed.twiddle(table, 129) == (-32768, 32768)
    assert fixed.conj_twiddle(table, 1) == (-32768, 32768)


def test_rounding_primitives():
    assert fixed.rsh(5, 1) == 3
    assert fixed.rsh(-5, 1) == -2
    assert fixed.rsh(7, 0) == 7
    assert [fixed.rno(v, 1) for v in (5, 3, -5, -3, 4)] == [3, 1, -3, -1, 2]
    assert [fixed.rno(v, 2) for v in (6, 10, 7, -6, -7)] == [1, 3, 2, -1, -2]
    assert fixed.rno(7, 0) == 7
    assert fixed.shift(-3, 2) == -12
    assert fixed.shift(-6, -2) == -1
    assert fixed.saturate(1 << 43, 44) == ((1 << 43) - 1, True)
    assert fixed.saturate(-(1 << 43), 44) == (-(1 << 43), False)
    assert [fixed.block_shift(p) for p in (8191, 8192, 16383, 16384, 32768)] == [0, 1, 1, 2, 2]


# R1: block floating point

def test_crafted_rank3_operands():
    operand = (16000, 16000)
    buffer = [operand] * 256
    shift = fixed.block_shift(fixed.peak_of(buffer))
    assert shift == 1
    w = fixed.twiddle(TWIDDLES, 64)
    clips = []
    result = fixed.radix2_rank(buffer, 3, shift, TWIDDLES, False, clips, "rank 3")
    assert clips == []
    exact = complex(*operand) * (1 + cmath.exp(-1j * cmath.pi / 4)) / 2
    top = result[2]
    assert fixed.twiddle(TWIDDLES, (2 % 8) << 5) == w
    assert abs(top[0] - exact.real) <= 1 and abs(top[1] - exact.imag) <= 1


def test_clip_is_flagged_without_shift():
    clips = []
    fixed.butterfly((16000, 16000), (16000, 16000), fixed.twiddle(TWIDDLES, 64), 0, clips, "no shift")
    assert clips == ["no shift"]


def test_fullscale_square_wave():
    for period, phase in ((512, 0), (64, 0), (16, 3), (8, 1)):
        assert_rounding_level(*forward_error(make_cases.square_wave(period, phase)))


def test_nyquist_tone():
    assert_rounding_level(*forward_error(make_cases.square_wave(2)))
    assert_rounding_level(*forward_error(make_cases.square_wave(2, 1)))

    ranks, shifts = fixed.forward(fixed.copy(single_channel_record(make_cases.square_wave(2)))[0], TWIDDLES)
    bins, s = fixed.split(ranks[-1], TWIDDLES)
    words = fixed.split_words(bins)
    assert words[0] == (bins[0][0], bins[256][0])
    assert bins[256][0] * 2 ** (sum(shifts) + s) == pytest.approx(512 * 32767.5, rel=1e-3)


def test_fullscale_tone_at_every_bin():
    for k in range(257):
        assert_rounding_level(*forward_error(make_cases.tone(k, 0.37 * k)))


def test_random_records_near_full_scale(design):
    rng = np.random.default_rng(21)
    for _ in range(4):
        samples = rng.integers(-16384, 16384, size=(4, 512))
        for c in range(4):
            assert_rounding_level(*forward_error(samples[c]))
        event = fixed.process(ref.to_record(samples.astype(float)), design.tables, design.regs)
        assert event.clips == []


def test_realistic_pulses_without_bin_saturation(design):
    rng = np.random.default_rng(26)
    for amp_a, amp_b in make_cases.STRESS_PULSES:
        for lag in (0, 150, 400):
            record = ref.to_record(ref.noise_samples(rng) + ref.pulse_samples(amp_a, amp_b, lag))
            event = fixed.process(record, design.tables, design.regs)
            assert not event.bin_sat and not event.chi_sat and event.clips == []


def test_inverse_fullscale_inputs():
    rng = np.random.default_rng(22)
    inputs = []
    for k in (1, 100, 256, 511):
        z = [(0, 0)] * 512
        z[k] = (32767, -32768)
        inputs.append(z)
    inputs.append([tuple(v) for v in rng.integers(-32768, 32768, size=(512, 2))])
    inputs.append([(32767, 32767)] * 512)
    for z in inputs:
        clips = []
        ranks, shifts = fixed.inverse(z, TWIDDLES, clips)
        assert clips == []
        exponent = sum(shifts)
        model = np.array([complex(*v) for v in ranks[-1]]) * 2.0 ** exponent
        exact = np.fft.ifft(np.array([complex(*v) for v in z])) * 512
        error = np.abs(model - exact) / 2.0 ** exponent
        assert error.max() <= 6.0
        assert np.sqrt(np.mean(error ** 2)) <= 2.0


# R12: chi-square baseline

def test_exact_template_match(design):
    for amp_a, amp_b, lag in ((20000, 0, 17), (0, 15000, 3), (9000, 6000, 250)):
        record = ref.to_record(ref.pulse_samples(amp_a, amp_b, lag))
        event, model, result = ref.compare(record, design)
        chi2_0 = result["chi2_0"]
        assert model["lag"] == lag
        assert abs(model["chi2"]) <= 0.01 * chi2_0
        assert abs(result["chi2"]) <= 1e-6 * chi2_0


def test_chi2_0_without_overflow(design):
    for record in make_cases.fullscale_records(np.random.default_rng(23)):
        event = fixed.process(record, design.tables, design.regs)
        assert event.clips == []
        assert abs(event.chi2_0) < 1 << 43


def test_chi2_0_worst_case_fits():
    extreme = fixed.Tables(*[[0x7FFF7FFF7FFF7FFF] * 512] * 4, TWIDDLES)
    aligned = [[(-32768, -32768)] * 257 for _ in range(4)]
    chi2_0 = fixed.bin_stage(aligned, extreme, fixed.Registers()).chi2_0
    assert 1 << 41 < abs(chi2_0) < 1 << 43


# exponents

def doubling_ratios(design, record):
    doubled = ref.to_record(2 * ref.record_samples(record))
    once = fixed.process(record, design.tables, design.regs)
    twice = fixed.process(doubled, design.tables, design.regs)
    return once, twice


def test_exponent_invariance(design):
    rng = np.random.default_rng(24)
    for amp_a, amp_b, lag in ((6000, 12000, 30), (3000, 0, 80), (700, 900, 10), (10000, 2000, 200)):
        record = ref.to_record(ref.noise_samples(rng) + ref.pulse_samples(amp_a, amp_b, lag))
        once, twice = doubling_ratios(design, record)
        assert twice.forward_exponent + twice.inverse_exponent > once.forward_exponent + once.inverse_exponent
        assert once.lag == twice.lag
        for field in ("amp_a", "amp_b"):
            value, doubled = getattr(once, field), getattr(twice, field)
            assert abs(doubled - 2 * value) <= 0.002 * max(abs(once.amp_a), abs(once.amp_b)) + 2
        chi2_0 = ref.optimal_filter(ref.record_samples(record), design.cinv, design.spectra, design.minv)["chi2_0"]
        chi2_scale = 2.0 ** design.scaling.chi_fraction
        assert abs(twice.chi2 - 4 * once.chi2) / chi2_scale <= 4 * 0.01 * chi2_0


def test_exponents_case_is_exact(design):
    tables, regs, records = fixed.load_case(make_cases.CASES_DIR / "exponents")
    first, doubled, again = (fixed.process(r, tables, regs) for r in records)
    assert doubled.forward_exponent == first.forward_exponent + 1
    assert doubled.inverse_exponent == first.inverse_exponent
    assert abs(doubled.amp_a - 2 * first.amp_a) <= 1 and abs(doubled.amp_b - 2 * first.amp_b) <= 1
    assert doubled.chi2 == 4 * first.chi2
    assert fixed.pack_result(again, 0) == fixed.pack_result(first, 0)


# double precision

def test_against_double_precision(design):
    for row in ref.accuracy(design):
        model, result = row["model"], row["reference"]
        scale = max(row["amp_a"], row["amp_b"])
        assert not row["event"].bin_sat and not row["event"].chi_sat
        if scale >= 500:
            assert model["lag"] == result["lag"]
        assert abs(model["amp_a"] - result["amp_a"]) <= 0.005 * scale + 0.5
        assert abs(model["amp_b"] - result["amp_b"]) <= 0.005 * scale + 0.5
        assert abs(model["chi2"] - result["chi2"]) <= 0.01 * result["chi2_0"] + 2


# noiseless pulses at every lag, the last lag of the record included, since rounding errors
# that follow the signal add up at the best lag and a bias at output 0 of the inverse favours lag 0
def test_template_a_at_every_lag(design):
    worst = ref.lag_sweep(design, 20000, 0)
    assert worst["lag_misses"] == 0
    assert worst["amp_a"] <= 0.0005 * 20000
    assert worst["chi2"] <= 0.0021


def test_template_b_at_every_lag(design):
    assert ref.lag_sweep(design, 0, 20000)["lag_misses"] == 0


def test_template_b_at_last_lag(design):
    amplitudes = (100, 200, 300, 500, 700, 1000, 1500, 2000, 3000, 4000, 5000, 6000, 8000, 10000,
                  12000, 14000, 16000, 18000, 20000, 22000, 24000, 26000, 28000, 30000)
    for amplitude in amplitudes:
        assert ref.lag_sweep(design, 0, amplitude, [511])["lag_misses"] == 0, amplitude


def test_noise_only_chi2(design):
    rng = np.random.default_rng(25)
    values = []
    for _ in range(6):
        event, model, result = ref.compare(ref.to_record(ref.noise_samples(rng)), design)
        assert abs(model["chi2"] - result["chi2"]) <= 2
        values.append(model["chi2"])
    assert 1800 < np.mean(values) < 2300


# lag stage and result words

def test_best_lag_tie_takes_earliest():
    regs = fixed.Registers(m00=8192, m11=8192, lag_lo=0, lag_hi=511)
    q = [(0, 0)] * 512
    q[40] = q[300] = (4000, 0)
    result = fixed.lag_stage(q, 1 << 20, 0, 0, regs)
    assert result["lag"] == 40


def test_lag_window_limits_search():
    regs = fixed.Registers(m00=8192, m11=8192, lag_lo=100, lag_hi=120)
    q = [(0, 0)] * 512
    q[40] = (8000, 0)
    q[110] = (2000, 0)
    assert fixed.lag_stage(q, 1 << 20, 0, 0, regs)["lag"] == 110


def test_empty_window_result():
    regs = fixed.Registers(lag_lo=5, lag_hi=4)
    result = fixed.lag_stage([(1, 1)] * 512, 1 << 40, 0, 0, regs)
    assert result["empty"]
    event = fixed.Event(empty=True, bin_sat=True)
    assert fixed.pack_result(event, 7) == (0, 1 << 63 | 1 << 51 | 7)


def test_chi2_0_clip_sets_chi_sat():
    regs = fixed.Registers(m00=8192, m11=8192)
    result = fixed.lag_stage([(10, 10)] * 512, 1 << 40, 0, 0, regs)
    assert result["chi_sat"]
    assert not fixed.lag_stage([(10, 10)] * 512, 1 << 20, 0, 0, regs)["chi_sat"]


def test_result_packing_round_trip():
    event = fixed.Event(lag=511, amp_a=-(1 << 23), amp_b=(1 << 23) - 1, chi2=-5,
                        bin_sat=True, amp_sat=True, chi_sat=False)
    beat0, beat1 = fixed.pack_result(event, 0x1234)
    assert beat0 >> 63 == 0 and beat1 >> 63 == 1
    fields = fixed.unpack_result(beat0, beat1)
    assert fields == dict(lag=511, amp_a=-(1 << 23), amp_b=(1 << 23) - 1, chi2=-5, number=0x1234,
                          empty=False, bin_sat=True, chi_sat=False, amp_sat=True)


def test_registers_round_trip(design):
    assert fixed.Registers.from_words(design.regs.words()) == design.regs
    with pytest.raises(ValueError):
        fixed.Registers(chi_align_shift=-1)


# case files

@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_round_trip(name):
    folder = make_cases.CASES_DIR / name
    assert (folder / "meta.hex").exists(), f"case {name} is missing"
    assert fixed.run_case(folder, out=open("/dev/null", "w")) == 0


def test_case_mismatch_is_reported(tmp_path):
    source = make_cases.CASES_DIR / "pulse_pair"
    copy = tmp_path / "pulse_pair"
    copy.mkdir()
    for path in source.iterdir():
        (copy / path.name).write_text(path.read_text())
    lines = (copy / "expected.hex").read_text().splitlines()
    lines[1] = f"{int(lines[1], 16) ^ (1 << 20):016x}"
    (copy / "expected.hex").write_text("\n".join(lines) + "\n")
    assert fixed.run_case(copy, out=open("/dev/null", "w")) == 1


@pytest.mark.parametrize("name", ["window_empty", "halves"])
def test_case_regeneration_matches(tmp_path, name):
    make_cases.make(name, tmp_path)
    for path in (tmp_path / name).iterdir():
        if path.suffix == ".hex" and path.name not in ("records.hex", "exps.hex"):
            assert path.read_text() == (make_cases.CASES_DIR / name / path.name).read_text(), path.name


def test_case_formats():
    for name in make_cases.CASES:
        folder = make_cases.CASES_DIR / name
        count = int((folder / "meta.hex").read_text(), 16)
        widths = dict(cov0=(512, 16), cov1=(512, 16), tpl_a=(512, 16), tpl_b=(512, 16), twd=(64, 16),
                      regs=(4, 8), records=(512 * count, 16), expected=(2 * count, 16), exps=(count, 8))
        for file, (lines, digits) in widths.items():
            text = (folder / f"{file}.hex").read_text().splitlines()
            assert len(text) == lines, (name, file)
            assert all(len(line) == digits for line in text), (name, file)
        beats = [int(v, 16) for v in (folder / "expected.hex").read_text().split()]
        for r in range(count):
            assert beats[2 * r] >> 63 == 0 and beats[2 * r + 1] >> 63 == 1
            assert beats[2 * r + 1] & 0xFFFF == r
