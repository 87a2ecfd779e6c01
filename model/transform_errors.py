#!/usr/bin/env python3
"""Largest and rms error of the forward transform with the split, and of the inverse, against
double precision, on the inputs of the model tests (Model chapter, Accuracy)."""
import numpy as np

import make_cases
import ofp_model as fixed
from test_model import TWIDDLES, forward_error


def forward_inputs():
    for period, phase in ((512, 0), (64, 0), (16, 3), (8, 1), (2, 0), (2, 1)):
        yield f"square wave {period}/{phase}", make_cases.square_wave(period, phase)
    for k in range(257):
        yield f"tone {k}", make_cases.tone(k, 0.37 * k)
    rng = np.random.default_rng(21)
    for record in range(4):
        samples = rng.integers(-16384, 16384, size=(4, 512))
        for c in range(4):
            yield f"random {record}/{c}", samples[c]


def inverse_inputs():
    rng = np.random.default_rng(22)
    for k in (1, 100, 256, 511):
        z = [(0, 0)] * 512
        z[k] = (32767, -32768)
        yield f"bin {k}", z
    yield "random", [tuple(v) for v in rng.integers(-32768, 32768, size=(512, 2))]
    yield "constant", [(32767, 32767)] * 512


def inverse_error(z):
    ranks, shifts = fixed.inverse(z, TWIDDLES, [])
    exponent = sum(shifts)
    model = np.array([complex(*v) for v in ranks[-1]]) * 2.0 ** exponent
    exact = np.fft.ifft(np.array([complex(*v) for v in z])) * 512
    return np.abs(model - exact) / 2.0 ** exponent


def report(title, errors):
    peak_name, peak = max(((name, e.max()) for name, e in errors), key=lambda item: item[1])
    worst_rms_name, worst_rms = max(((name, np.sqrt(np.mean(e ** 2))) for name, e in errors), key=lambda item: item[1])
    dc = max(e[0] for _, e in errors)
    print(f"{title}: largest {peak:.2f} LSB ({peak_name}), largest rms {worst_rms:.2f} LSB ({worst_rms_name}), "
          f"largest at index 0 {dc:.2f} LSB")


def main():
    report("forward and split", [(name, forward_error(samples)[1]) for name, samples in forward_inputs()])
    report("inverse", [(name, inverse_error(z)) for name, z in inverse_inputs()])


if __name__ == "__main__":
    main()
