#!/usr/bin/env python3
import argparse
import functools
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ofp_model as fixed
import reference as ref

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
PEDESTAL = np.array([-310.0, 145.0, 40.0, -85.0])

STRESS_PULSES = [(32000, 0), (0, 32000), (20000, 12000)]


def bin_stage_peaks(tables, whiten_shift, corr_shift):
    regs = fixed.Registers(whiten_shift=whiten_shift, corr_shift=corr_shift)
    whiten = corr = 0
    rng = np.random.default_rng(0)
    for amp_a, amp_b in STRESS_PULSES:
        record = ref.to_record(ref.noise_samples(rng) + ref.pulse_samples(amp_a, amp_b, 0))
        spectra, exponents = [], []
        for buffer in fixed.copy(record):
            ranks, shifts = fixed.forward(buffer, tables.twd)
            bins, s = fixed.split(ranks[-1], tables.twd)
            spectra.append(bins)
            exponents.append(sum(shifts) + s)
        aligned, _ = fixed.align(spectra, exponents)
        result = fixed.bin_stage(aligned, tables, regs)
        whiten = max(whiten, result.whiten_peak)
        corr = max(corr, result.corr_peak)
    return whiten, corr


@functools.lru_cache(maxsize=None)
def derive_shifts():
    tables = ref.build_tables().tables

    # whitened halves below 2^14 and correlations below 2^13, so a packed Z half stays below 2^14
    whiten_peak, _ = bin_stage_peaks(tables, 16, 20)
    whiten_shift = math.ceil(math.log2(whiten_peak)) - 14
    _, corr_peak = bin_stage_peaks(tables, whiten_shift, 20)
    corr_shift = math.ceil(math.log2(corr_peak)) - 13
    return whiten_shift, corr_shift


def design(lag_lo=0, lag_hi=511):
    return ref.design_tables(*derive_shifts(), lag_lo, lag_hi)


# records

def detector_record(rng, amp_a, amp_b, lag, pedestal=True):
    samples = ref.noise_samples(rng) + ref.pulse_samples(amp_a, amp_b, lag)
    if pedestal:
        samples += PEDESTAL[:, None]
    return ref.to_record(samples)


def workload_records(rng):
    pulses = [(5000, 0, 12), (0, 8000, 40), (1200, 900, 75), (250, 0, 3),
              (0, 20000, 150), (15000, 6000, 20), (0, 0, 0), (60, 0, 200)]
    return [detector_record(rng, a, b, lag) for a, b, lag in pulses]


def pulse_pair_records(rng):
    return [detector_record(rng, 28000, 0, 0), detector_record(rng, 300, 0, 90)]


def exponents_records(rng):
    record = ref.to_record(ref.noise_samples(rng) + ref.pulse_samples(6000, 12000, 30))
    peaks = np.abs(ref.record_samples(record)).max(axis=1)

    # every channel must take exactly one more shift in its first rank when doubled
    if not np.all((peaks >= 4096) & (peaks < 16384)):
        raise ValueError(f"channel peaks {peaks} leave the doubling inexact")
    doubled = ref.to_record(2 * ref.record_samples(record))
    return [record, doubled, record]


def square_wave(period, phase=0):
    n = np.arange(ref.SAMPLES) + phase
    return np.where((n // (period // 2)) % 2 == 0, 32767.0, -32768.0)


def tone(bin_index, phase):
    n = np.arange(ref.SAMPLES)
    return np.round(32767 * np.cos(2 * np.pi * bin_index * n / ref.SAMPLES + phase))


def fullscale_records(rng):
    square = np.array([square_wave(64), square_wave(16, 3), square_wave(512), square_wave(8, 1)])
    nyquist = np.array([square_wave(2), square_wave(2, 1), square_wave(2), square_wave(2, 1)])
    tones = np.array([tone(37, 0.3), tone(1, 1.1), tone(200, -0.7), tone(255, 0.0)])
    random = rng.integers(-16384, 16384, size=(4, ref.SAMPLES)).astype(float)
    return [ref.to_record(x) for x in (square, nyquist, tones, random)]


def halves_records(rng):
    samples = ref.noise_samples(rng) + ref.pulse_samples(3000, 1500, 25) + PEDESTAL[:, None]

    # only the real halves of channel 2 reach 2^14, so its copy peak comes from one half
    samples[2, 0::2] = 24000.0 * square_wave(64)[0::2]
    if np.abs(samples[2, 1::2]).max() >= 8192:
        raise ValueError("odd samples of channel 2 reach 2^13")
    return [ref.to_record(samples)]


# The pulse rides on the samples of one parity only, so each channel's extreme lies in the real or
# the imaginary halves of the copied points while the other halves hold noise.
COPY_PEAKS = [(0, (8192, 8703, 8448, 8320)), (1, (8320, 8448, 8703, 8192)),
              (0, (8191, -8192, 16384, -16384))]


def copy_peaks_records(rng):
    records = []
    for parity, extremes in COPY_PEAKS:
        shape = ref.pulse_samples(1.0, 0.0, 40 + parity)[0]
        shape /= shape.max()
        peak = int(shape.argmax())
        samples = ref.noise_samples(rng)
        samples[:, parity::2] += 0.98 * np.outer(extremes, shape[parity::2])
        samples = np.round(samples)
        samples[:, peak] = extremes

        # each extreme must be the peak of its channel
        for c, extreme in enumerate(extremes):
            if np.abs(np.delete(samples[c], peak)).max() >= abs(extreme):
                raise ValueError(f"channel {c} has another sample at {abs(extreme)} or beyond")
        records.append(ref.to_record(samples))
    return records


def window_records(rng):
    return [detector_record(rng, 4000, 0, 37), detector_record(rng, 0, 5000, 60),
            detector_record(rng, 3000, 2000, 41)]


def window_empty_records(rng):
    return [detector_record(rng, 4000, 0, 37), detector_record(rng, 0, 0, 0)]


# noiseless template B at the last lag of the record, where a bias at output 0 of the inverse
# would move the best lag to 0
def last_lag_records(rng):
    return [ref.to_record(ref.pulse_samples(0, amplitude, 511)) for amplitude in (20000, 500)]


CASES = {
    "workload": (workload_records, (0, 511), 1,
                 "Pulses of both templates at assorted amplitudes and lags on correlated noise."),
    "pulse_pair": (pulse_pair_records, (0, 511), 2,
                   "A full-scale pulse at lag 0, then a small pulse at lag 90."),
    "exponents": (exponents_records, (0, 511), 3,
                  "Record A, record A with every sample doubled, then record A again."),
    "fullscale": (fullscale_records, (0, 511), 4,
                  "Full-scale square waves, Nyquist tones, full-scale tones and random records near 2^14."),
    "halves": (halves_records, (0, 511), 7,
               "Channel 2 with even samples at +-24000 and odd samples of noise."),
    "copy_peaks": (copy_peaks_records, (0, 511), 8,
                   "Pulses on the even or the odd samples alone, with channel extremes on the edges of the shift rule."),
    "window": (window_records, (30, 45), 5,
               "Lag window 30 to 45, with pulses inside and outside it."),
    "window_empty": (window_empty_records, (100, 99), 6,
                     "Empty lag window (LAG_LO 100, LAG_HI 99)."),
    "last_lag": (last_lag_records, (0, 511), 9,
                 "Noiseless template B at lag 511, at 20,000 and at 500 counts."),
}


# files

def write_words(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def write_case(name, records, tables, regs, text, root=CASES_DIR):
    folder = root / name
    folder.mkdir(parents=True, exist_ok=True)
    beats = []
    exps = []
    for number, record in enumerate(records):
        event = fixed.process(record, tables, regs)
        if event.clips:
            raise fixed.ClipError(f"{name} record {number} clips in {sorted(set(event.clips))}")
        beats.extend(fixed.pack_result(event, number))
        exps.append(event.exponents_register)

    write_words(folder / "meta.hex", [len(records)], 1)
    for table in ("cov0", "cov1", "tpl_a", "tpl_b"):
        write_words(folder / f"{table}.hex", getattr(tables, table), 16)
    write_words(folder / "twd.hex", tables.twd, 16)
    write_words(folder / "regs.hex", regs.words(), 8)
    write_words(folder / "records.hex", [word for record in records for word in record], 16)
    write_words(folder / "expected.hex", beats, 16)
    write_words(folder / "exps.hex", exps, 8)
    (folder / "README").write_text(
        f"Generated by model/make_cases.py, case {name}. Do not edit; run the generator again.\n"
        f"{text}\n"
        f"{len(records)} records, file formats as in doc/model.rst.\n")
    return beats


def make(name, root=CASES_DIR):
    generate, (lag_lo, lag_hi), seed, text = CASES[name]
    rng = np.random.default_rng(seed)
    tables_design = design(lag_lo, lag_hi)
    records = generate(rng)
    return write_case(name, records, tables_design.tables, tables_design.regs, text, root)


def main():
    parser = argparse.ArgumentParser(description="write the test cases under tests/cases")
    parser.add_argument("names", nargs="*", help="case names, all when omitted")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args()
    for name in args.names or CASES:
        make(name, args.out)
        print(f"wrote {args.out / name}")


if __name__ == "__main__":
    main()
