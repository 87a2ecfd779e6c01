import functools
import math
import os
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import ofp_model as fixed

SAMPLES = 512
BINS = 256
CHANNELS = 4

# detector noise model, ADC counts
WHITE_RMS = np.array([12.0, 15.0, 10.0, 18.0])
PINK_RMS = 40.0
PINK_CORNER = 8
COUPLING_GAIN = np.array([1.0, 0.8, 0.9, 0.7])
COUPLING_POLE = np.array([0.0, 0.3, 0.5, 0.7])

# pulse shapes, samples
ONSET = 32
FAST = (1.5, 12.0)
SLOW = (6.0, 60.0)
FAST_SHARING = np.array([1.0, 0.55, 0.3, 0.15])
SLOW_SHARING = np.array([0.6, 1.0, 0.8, 0.45])

# output units: amplitude LSB 2^-7 count, chi-square LSB 2^-2
AMP_FRACTION = 7
CHI_FRACTION = 2


def frequency_bins():
    return np.arange(BINS + 1)


def coupling():
    k = frequency_bins()
    phase = np.exp(-2j * np.pi * k / SAMPLES)
    return COUPLING_GAIN[None, :] * (1 - COUPLING_POLE[None, :]) / (1 - COUPLING_POLE[None, :] * phase[:, None])


def noise_covariance():
    k = frequency_bins().astype(float)
    pink = np.zeros(BINS + 1)
    pink[1:] = SAMPLES * PINK_RMS ** 2 * PINK_CORNER / k[1:]
    h = coupling()
    cov = pink[:, None, None] * h[:, :, None] * h[:, None, :].conj()
    cov += np.diag(SAMPLES * WHITE_RMS ** 2)[None, :, :]
    cov[BINS] = cov[BINS].real
    return cov


def pulse(rise, fall):
    n = np.arange(SAMPLES) - ONSET
    shape = np.where(n >= 0, np.exp(-np.maximum(n, 0) / fall) - np.exp(-np.maximum(n, 0) / rise), 0.0)
    return shape / shape.max()


def template_waveforms():
    return np.array([FAST_SHARING[:, None] * pulse(*FAST)[None, :],
                     SLOW_SHARING[:, None] * pulse(*SLOW)[None, :]])


def template_spectra(waveforms=None):
    if waveforms is None:
        waveforms = template_waveforms()
    return np.fft.rfft(waveforms, axis=-1).transpose(0, 2, 1)


def bin_weights():
    weights = np.full(BINS + 1, 2.0)
    weights[0] = 0.0
    weights[BINS] = 1.0
    return weights


def normal_matrix(cinv, spectra):
    weights = bin_weights()
    matrix = np.zeros((2, 2))
    for i in range(2):
        for j in range(2):
            terms = np.einsum("kc,kcd,kd->k", spectra[i].conj(), cinv, spectra[j])
            matrix[i, j] = np.sum(weights * terms.real)
    return matrix


# double-precision optimal filter

def optimal_filter(samples, cinv, spectra, minv, lag_lo=0, lag_hi=SAMPLES - 1):
    x = np.fft.rfft(np.asarray(samples, dtype=float), axis=-1).T
    weights = bin_weights()
    whitened = np.einsum("kcd,kd->kc", cinv, x)
    chi2_0 = np.sum(weights * np.einsum("kc,kc->k", x.conj(), whitened).real)
    corr = np.einsum("akc,kc->ak", spectra.conj(), whitened)
    corr[:, 0] = 0
    corr[:, BINS] = corr[:, BINS].real
    q = np.fft.irfft(corr, n=SAMPLES, axis=-1) * SAMPLES
    amplitudes = minv @ q
    chi2 = chi2_0 - np.sum(q * amplitudes, axis=0)
    if lag_lo > lag_hi:
        return dict(empty=True, chi2_0=chi2_0)
    window = np.arange(lag_lo, lag_hi + 1)
    best = int(window[np.argmin(chi2[window])])
    return dict(empty=False, lag=best, amp_a=amplitudes[0, best], amp_b=amplitudes[1, best],
                chi2=chi2[best], chi2_0=chi2_0, q=q, amplitudes=amplitudes, curve=chi2)


def fft_reference(samples):
    z = np.asarray(samples[0::2], dtype=float) + 1j * np.asarray(samples[1::2], dtype=float)
    return np.fft.fft(z), np.fft.rfft(np.asarray(samples, dtype=float))


# table quantization and register shifts

@dataclass
class Scaling:
    cov_scale: int
    tpl_scale: int
    minv_scale: int
    whiten_shift: int
    corr_shift: int
    amp_fraction: int = AMP_FRACTION
    chi_fraction: int = CHI_FRACTION

    @property
    def gain(self):
        return self.cov_scale + self.tpl_scale - self.whiten_shift - self.corr_shift

    @property
    def amp_shift(self):
        return self.minv_scale + self.gain - self.amp_fraction

    @property
    def chi_align_shift(self):
        return self.cov_scale - self.whiten_shift - 2 * self.gain - self.minv_scale + 15

    @property
    def chi_out_shift(self):
        return 2 * self.gain + self.minv_scale - 15 - self.chi_fraction


def table_scale(values, limit=32767):
    peak = float(np.max(np.abs(np.concatenate([np.ravel(np.real(values)), np.ravel(np.imag(values))]))))
    return int(math.floor(math.log2(limit / peak)))


def quantize(values, scale):
    return np.round(np.asarray(values) * 2.0 ** scale).astype(np.int64)


def pack_covariance(cinv_q):
    cov0, cov1 = [], []
    for k in range(1, BINS + 1):
        c = cinv_q[k]
        cov0.append(fixed.pack_fields([int(c[i, i].real) for i in range(4)]))
        cov0.append(fixed.pack_fields([int(v) for v in (c[0, 1].real, c[0, 1].imag, c[0, 2].real, c[0, 2].imag)]))
        cov1.append(fixed.pack_fields([int(v) for v in (c[0, 3].real, c[0, 3].imag, c[1, 2].real, c[1, 2].imag)]))
        cov1.append(fixed.pack_fields([int(v) for v in (c[1, 3].real, c[1, 3].imag, c[2, 3].real, c[2, 3].imag)]))
    return cov0, cov1


def pack_template(spectrum_q):
    words = []
    for k in range(1, BINS + 1):
        s = spectrum_q[k]
        words.append(fixed.pack_fields([int(v) for v in (s[0].real, s[0].imag, s[1].real, s[1].imag)]))
        words.append(fixed.pack_fields([int(v) for v in (s[2].real, s[2].imag, s[3].real, s[3].imag)]))
    return words


def complex_quantize(values, scale):
    return quantize(np.real(values), scale) + 1j * quantize(np.imag(values), scale)


@dataclass
class Design:
    tables: fixed.Tables
    regs: fixed.Registers
    scaling: Scaling
    cinv: np.ndarray
    spectra: np.ndarray
    minv: np.ndarray


def dequantize(tables, regs, scaling):
    cinv = np.zeros((BINS + 1, 4, 4), dtype=complex)
    spectra = np.zeros((2, BINS + 1, 4), dtype=complex)
    for k in range(1, BINS + 1):
        w = 2 * (k - 1)
        c = fixed.covariance(tables.cov0, tables.cov1, w)
        cinv[k] = np.array([[complex(*c[i][j]) for j in range(4)] for i in range(4)])
        for t, table in enumerate((tables.tpl_a, tables.tpl_b)):
            spectra[t, k] = [complex(*v) for v in fixed.template(table, w)]
    cinv /= 2.0 ** scaling.cov_scale
    spectra /= 2.0 ** scaling.tpl_scale
    minv = np.array([[regs.m00, regs.m01], [regs.m01, regs.m11]]) / 2.0 ** scaling.minv_scale
    return cinv, spectra, minv


MINV_HEADROOM = 4


@dataclass
class TableSet:
    tables: fixed.Tables
    cov_scale: int
    tpl_scale: int
    minv_scale: int
    minv: np.ndarray


@functools.lru_cache(maxsize=None)
def build_tables(minv_headroom=MINV_HEADROOM):
    cinv = np.linalg.inv(noise_covariance()[1:])
    cinv = np.concatenate([np.zeros((1, 4, 4), dtype=complex), cinv])
    cinv = 0.5 * (cinv + cinv.conj().transpose(0, 2, 1))
    cinv[BINS] = cinv[BINS].real
    spectra = template_spectra()
    spectra[:, 0] = 0

    cov_scale = table_scale(cinv[1:])
    tpl_scale = table_scale(spectra[:, 1:])
    cinv_q = complex_quantize(cinv, cov_scale)
    spectra_q = complex_quantize(spectra, tpl_scale)

    # take Minv from the quantized tables, so the fit is exact for what the hardware holds
    minv = np.linalg.inv(normal_matrix(cinv_q / 2.0 ** cov_scale, spectra_q / 2.0 ** tpl_scale))
    row_sum = np.max(np.sum(np.abs(minv), axis=1))
    minv_scale = int(math.floor(math.log2(32767 / minv_headroom / row_sum)))
    minv_q = quantize(minv, minv_scale)

    cov0, cov1 = pack_covariance(cinv_q)
    tables = fixed.Tables(cov0, cov1, pack_template(spectra_q[0]), pack_template(spectra_q[1]),
                          fixed.twiddle_words())
    return TableSet(tables, cov_scale, tpl_scale, minv_scale, minv_q)


def design_tables(whiten_shift, corr_shift, lag_lo=0, lag_hi=SAMPLES - 1, minv_headroom=MINV_HEADROOM):
    table_set = build_tables(minv_headroom)
    scaling = Scaling(table_set.cov_scale, table_set.tpl_scale, table_set.minv_scale,
                      whiten_shift, corr_shift)
    minv_q = table_set.minv
    regs = fixed.Registers(whiten_shift=whiten_shift, corr_shift=corr_shift,
                           chi_align_shift=scaling.chi_align_shift, amp_shift=scaling.amp_shift,
                           chi_out_shift=scaling.chi_out_shift, lag_lo=lag_lo, lag_hi=lag_hi,
                           m00=int(minv_q[0, 0]), m01=int(minv_q[0, 1]), m11=int(minv_q[1, 1]))
    cinv, spectra, _ = dequantize(table_set.tables, regs, scaling)
    return Design(table_set.tables, regs, scaling, cinv, spectra, np.linalg.inv(normal_matrix(cinv, spectra)))


# records

def noise_samples(rng, covariance=None):
    if covariance is None:
        covariance = noise_covariance()
    spectrum = np.zeros((BINS + 1, CHANNELS), dtype=complex)
    for k in range(1, BINS):
        lower = np.linalg.cholesky(covariance[k])
        white = (rng.standard_normal(CHANNELS) + 1j * rng.standard_normal(CHANNELS)) / math.sqrt(2)
        spectrum[k] = lower @ white
    lower = np.linalg.cholesky(covariance[BINS].real)
    spectrum[BINS] = lower @ rng.standard_normal(CHANNELS)
    return np.fft.irfft(spectrum.T, n=SAMPLES, axis=-1)


def pulse_samples(amp_a, amp_b, lag, waveforms=None):
    if waveforms is None:
        waveforms = template_waveforms()
    return np.roll(amp_a * waveforms[0] + amp_b * waveforms[1], lag, axis=-1)


def to_record(samples):
    quantized = np.clip(np.round(samples), -32768, 32767).astype(np.int64)
    return [fixed.pack_fields([int(quantized[c, n]) for c in range(CHANNELS)]) for n in range(SAMPLES)]


def record_samples(record):
    return np.array([[fixed.field_of(word, 16 * c) for word in record] for c in range(CHANNELS)], dtype=float)


def physical(event, scaling):
    return dict(lag=event.lag, amp_a=event.amp_a / 2.0 ** scaling.amp_fraction,
                amp_b=event.amp_b / 2.0 ** scaling.amp_fraction,
                chi2=event.chi2 / 2.0 ** scaling.chi_fraction)


# accuracy of the bit-exact model against this reference

ACCURACY_EVENTS = [(0, 0), (40, 0), (0, 60), (150, 100), (500, 0), (0, 800), (2000, 1500),
                   (5000, 0), (0, 8000), (12000, 4000), (20000, 0), (0, 20000), (28000, 0)]


def compare(record, design):
    event = fixed.process(record, design.tables, design.regs)
    result = optimal_filter(record_samples(record), design.cinv, design.spectra, design.minv,
                            design.regs.lag_lo, design.regs.lag_hi)
    model = physical(event, design.scaling)
    return event, model, result


def accuracy(design, seed=11, events=ACCURACY_EVENTS):
    rng = np.random.default_rng(seed)
    rows = []
    for amp_a, amp_b in events:
        lag = int(rng.integers(0, 200))
        record = to_record(noise_samples(rng) + pulse_samples(amp_a, amp_b, lag))
        event, model, result = compare(record, design)
        rows.append(dict(amp_a=amp_a, amp_b=amp_b, lag=lag, event=event, model=model, reference=result))
    return rows


# noiseless pulses at every lag, since rounding errors that follow the signal add up at the best lag
SWEEP_EVENTS = [(30000, 0), (20000, 0), (16000, 0), (8000, 0), (2000, 0), (500, 0),
                (0, 500), (0, 2000), (0, 8000), (0, 20000)]


def lag_sweep(design, amp_a, amp_b, lags=range(SAMPLES)):
    worst = dict(amp_a=0.0, amp_b=0.0, amp_b_low=0.0, chi2=0.0, lag_misses=0)
    for lag in lags:
        event, model, result = compare(to_record(pulse_samples(amp_a, amp_b, lag)), design)
        worst["amp_a"] = max(worst["amp_a"], abs(model["amp_a"] - result["amp_a"]))
        worst["amp_b"] = max(worst["amp_b"], abs(model["amp_b"] - result["amp_b"]))
        worst["amp_b_low"] = max(worst["amp_b_low"], result["amp_b"] - model["amp_b"])
        worst["chi2"] = max(worst["chi2"], abs(model["chi2"]) / result["chi2_0"])
        worst["lag_misses"] += model["lag"] != lag
    return worst


# bounds over the whole amplitude range: both amplitudes on a grid, each pair at every lag, every pair whose
# samples do not clip; the bounds are fitted to the worst error of each pair
GRID_AMPLITUDES = [0, 25, 50] + list(range(100, 1000, 100)) + list(range(1000, 33000, 500))
# chi2 is the largest chi-square of the model over the lags, chi2_0 the smallest of the reference
GRID_FIELDS = ["amp_a", "amp_b", "peak", "amp_a_error", "amp_b_error", "amp_b_low", "chi2", "chi2_0",
               "chi2_share", "lag_misses", "flagged"]
COUNT_TERM = 1.0          # counts, the constant term of the amplitude bounds
CHI_TERM = 2.0            # chi-square units, the constant term of the chi-square bound


def grid_pairs(waveforms=None):
    if waveforms is None:
        waveforms = template_waveforms()
    for amp_a in GRID_AMPLITUDES:
        for amp_b in GRID_AMPLITUDES:
            peak = int(np.max(np.abs(np.round(amp_a * waveforms[0] + amp_b * waveforms[1]))))
            if peak <= 32767:
                yield amp_a, amp_b, peak


@functools.lru_cache(maxsize=None)
def grid_design():
    import make_cases
    return make_cases.design()


def grid_row(pair):
    amp_a, amp_b, peak = pair
    design = grid_design()
    row = dict(amp_a=amp_a, amp_b=amp_b, peak=peak, amp_a_error=0.0, amp_b_error=0.0, amp_b_low=0.0,
               chi2=0.0, chi2_0=math.inf, chi2_share=0.0, lag_misses=0, flagged=0)
    for lag in range(SAMPLES):
        event, model, result = compare(to_record(pulse_samples(amp_a, amp_b, lag)), design)
        row["amp_a_error"] = max(row["amp_a_error"], abs(model["amp_a"] - result["amp_a"]))
        row["amp_b_error"] = max(row["amp_b_error"], abs(model["amp_b"] - result["amp_b"]))
        row["amp_b_low"] = max(row["amp_b_low"], result["amp_b"] - model["amp_b"])
        row["chi2"] = max(row["chi2"], model["chi2"])
        row["chi2_0"] = min(row["chi2_0"], result["chi2_0"])
        row["chi2_share"] = max(row["chi2_share"], model["chi2"] / result["chi2_0"] if result["chi2_0"] else 0.0)
        row["lag_misses"] += model["lag"] != lag
        row["flagged"] += bool(event.clips or event.bin_sat or event.amp_sat or event.chi_sat or event.empty)
    return row


def read_grid(path):
    import csv
    if not Path(path).exists():
        return []
    with open(path) as handle:
        return [{k: float(v) for k, v in row.items()} for row in csv.DictReader(handle)]


def run_grid(path, processes):
    """Measure every grid pair not yet in the CSV file at path (the file resumes an interrupted run)."""
    import csv
    import multiprocessing
    done = {(row["amp_a"], row["amp_b"]) for row in read_grid(path)}
    todo = [pair for pair in grid_pairs() if (pair[0], pair[1]) not in done]
    fresh = not done
    with open(path, "a", newline="") as handle, multiprocessing.Pool(processes) as pool:
        writer = csv.DictWriter(handle, GRID_FIELDS)
        if fresh:
            writer.writeheader()
        for count, row in enumerate(pool.imap_unordered(grid_row, todo), 1):
            writer.writerow(row)
            handle.flush()
            if count % 100 == 0:
                print(f"{count} of {len(todo)} pairs", file=sys.stderr, flush=True)


def ceil_to(value, step):
    return math.ceil(value / step - 1e-9) * step


def fit_bound(rows, error, constant, step=1e-5, scan=50):
    """a and b, rounded up to step, with error <= a*A + b*B + constant on every row: a from the pulses of
    template A alone upward by at most scan steps, and of these the pair with the smallest a + b."""
    def share(candidates, excess):
        return ceil_to(max([excess(row) for row in candidates] + [0.0]), step)

    alone = [row for row in rows if row["amp_b"] == 0 and row["amp_a"] > 0]
    mixed = [row for row in rows if row["amp_b"] > 0]
    lowest = share(alone, lambda row: (row[error] - constant) / row["amp_a"])
    fits = []
    for k in range(scan + 1):
        a = lowest + k * step
        fits.append((a, share(mixed, lambda row: (row[error] - constant - a * row["amp_a"]) / row["amp_b"])))
    return min(fits, key=lambda fit: fit[0] + fit[1])


def grid_report(path):
    rows = read_grid(path)
    expected = sum(1 for _ in grid_pairs())
    if len(rows) != expected:
        raise SystemExit(f"{path}: {len(rows)} of {expected} grid pairs measured")
    print(f"{expected} pairs ({len(GRID_AMPLITUDES)} amplitudes of each template, every pair whose samples "
          f"do not clip), {SAMPLES} lags each")
    pulses = [r for r in rows if r["amp_a"] or r["amp_b"]]
    print(f"lag misses {int(sum(r['lag_misses'] for r in pulses))} (the empty record has no lag), "
          f"flagged events {int(sum(r['flagged'] for r in rows))}")

    for error in ("amp_a_error", "amp_b_error"):
        a, b = fit_bound(rows, error, COUNT_TERM)
        row = max(rows, key=lambda r: r[error] - a * r["amp_a"] - b * r["amp_b"])
        print(f"{error[:5]} within {100 * a:.3f}% of A + {100 * b:.3f}% of B + {COUNT_TERM:g} count; "
              f"nearest at A {row['amp_a']:g} B {row['amp_b']:g}: {row[error]:.2f} counts")
    f = ceil_to(max((r["chi2"] - CHI_TERM) / r["chi2_0"] for r in pulses), 1e-5)
    row = max(pulses, key=lambda r: (r["chi2"] - CHI_TERM) / r["chi2_0"])
    print(f"chi2 of an exact match below {100 * f:.3f}% of chi2_0 + {CHI_TERM:g}; nearest at "
          f"A {row['amp_a']:g} B {row['amp_b']:g}: {row['chi2']:.1f} of {row['chi2_0']:.0f}")
    alone = [r for r in rows if r["amp_b"] == 0 and r["amp_a"] >= 500]
    worst = max(alone, key=lambda r: r["amp_a_error"] / r["amp_a"])
    print(f"template A alone from 500 counts: amp_a within {100 * worst['amp_a_error'] / worst['amp_a']:.4f}% "
          f"of A (at A {worst['amp_a']:g})")


def main():
    import make_cases
    if sys.argv[1:2] == ["--grid"]:
        path = sys.argv[2] if len(sys.argv) > 2 else "accuracy_grid.csv"
        processes = int(sys.argv[3]) if len(sys.argv) > 3 else max(1, (os.cpu_count() or 2) - 1)
        run_grid(path, processes)
        grid_report(path)
        return
    design = make_cases.design()
    if sys.argv[1:] == ["--sweep"]:
        print(f"{'A':>6} {'B':>6} {'amp_a error':>12} {'amp_b error':>12} {'amp_b low':>10} {'of pulse':>9} "
              f"{'chi2/chi2_0':>12} {'lag misses':>10}")
        for amp_a, amp_b in SWEEP_EVENTS:
            worst = lag_sweep(design, amp_a, amp_b)
            share = max(worst["amp_a"], worst["amp_b"]) / max(amp_a, amp_b)
            print(f"{amp_a:6d} {amp_b:6d} {worst['amp_a']:12.2f} {worst['amp_b']:12.2f} {worst['amp_b_low']:10.2f} "
                  f"{100 * share:8.3f}% {100 * worst['chi2']:11.3f}% {worst['lag_misses']:10d}")
        return
    print(f"{'A':>6} {'B':>6} {'K':>5} {'lag':>7} {'amp_a':>19} {'amp_b':>19} {'chi2':>19} {'chi2_0':>9}")
    for row in accuracy(design):
        m, r, e = row["model"], row["reference"], row["event"]
        print(f"{row['amp_a']:6d} {row['amp_b']:6d} {e.forward_exponent:2d}+{e.inverse_exponent:<2d} "
              f"{m['lag']:3d}/{r['lag']:<3d} {m['amp_a']:9.2f}/{r['amp_a']:<9.2f} "
              f"{m['amp_b']:9.2f}/{r['amp_b']:<9.2f} {m['chi2']:9.1f}/{r['chi2']:<9.1f} {r['chi2_0']:9.3g}")


if __name__ == "__main__":
    main()
