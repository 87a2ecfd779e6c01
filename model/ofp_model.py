#!/usr/bin/env python3
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

POINTS = 256
SAMPLES = 512
CHANNELS = 4
BINS = 256


class ClipError(Exception):
    pass


# arithmetic primitives

def rsh(value, n):
    if n == 0:
        return value
    return (value + (1 << (n - 1))) >> n


# round half to odd: a tie goes to the odd neighbour. Ties are frequent where the discarded
# bits are exact (the butterflies and the split at W^0 and W^128, the exponent alignment), and
# round-half-up would add half an LSB at each, which sums in the DC bin and at output 0 of the
# inverse.
def rno(value, n):
    if n == 0:
        return value
    rounded = (value + (1 << (n - 1)) - 1) >> n
    if value & ((1 << n) - 1) == 1 << (n - 1):
        rounded |= 1
    return rounded


def shift(value, n):
    if n >= 0:
        return value << n
    return rsh(value, -n)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def block_shift(peak):
    if peak >= 16384:
        return 2
    if peak >= 8192:
        return 1
    return 0


def peak_of(points):
    return max((max(abs(re), abs(im)) for re, im in points), default=0)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field_of(word, low, bits=16):
    return signed(word >> low, bits)


def pack_fields(values, bits=16):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


# twiddles

UNIT = 1 << 15


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def twiddle_words():
    halves = []
    for k in range(128):
        wr = round_away(32767 * math.cos(2 * math.pi * k / 512))
        wi = -round_away(32767 * math.sin(2 * math.pi * k / 512))
        halves.append(pack_fields([wr, wi]))
    return [halves[2 * i] | (halves[2 * i + 1] << 32) for i in range(64)]


# a negated half is exact, so a table half of -32768 gives +32768 here. The expected table
# never holds -32768, and the RTL folds the sign into its products instead.
# W^0 is exactly 1 and entry 0 is not read, because 32767 would bias the rounding by the sign of b.
def twiddle(table, k):
    if k == 0:
        return UNIT, 0
    if k < 128:
        word = table[k >> 1] >> (32 * (k & 1))
        return field_of(word, 0), field_of(word, 16)
    wr, wi = twiddle(table, k - 128)
    return wi, -wr


def conj_twiddle(table, k):
    wr, wi = twiddle(table, k)
    return wr, -wi


# stage state

@dataclass
class Tables:
    cov0: list
    cov1: list
    tpl_a: list
    tpl_b: list
    twd: list


@dataclass
class Registers:
    whiten_shift: int = 0
    corr_shift: int = 0
    chi_align_shift: int = 0
    amp_shift: int = 0
    chi_out_shift: int = 0
    lag_lo: int = 0
    lag_hi: int = 511
    m00: int = 0
    m01: int = 0
    m11: int = 0

    def __post_init__(self):
        for name in ("whiten_shift", "corr_shift", "chi_align_shift", "amp_shift", "chi_out_shift"):
            if not 0 <= getattr(self, name) <= 63:
                raise ValueError(f"{name} {getattr(self, name)} does not fit its 6-bit field")
        for name in ("lag_lo", "lag_hi"):
            if not 0 <= getattr(self, name) <= 511:
                raise ValueError(f"{name} {getattr(self, name)} is not a lag")
        for name in ("m00", "m01", "m11"):
            if not -32768 <= getattr(self, name) <= 32767:
                raise ValueError(f"{name} {getattr(self, name)} does not fit 16 bits")

    @property
    def shifts(self):
        return (self.whiten_shift | self.corr_shift << 6 | self.chi_align_shift << 12
                | self.amp_shift << 18 | self.chi_out_shift << 24)

    @property
    def lag_window(self):
        return self.lag_lo | self.lag_hi << 16

    @property
    def minv0(self):
        return (self.m00 & 0xFFFF) | (self.m01 & 0xFFFF) << 16

    @property
    def minv1(self):
        return self.m11 & 0xFFFF

    def words(self):
        return [self.shifts, self.lag_window, self.minv0, self.minv1]

    @classmethod
    def from_words(cls, words):
        shifts, window, minv0, minv1 = words
        return cls(whiten_shift=shifts & 63, corr_shift=shifts >> 6 & 63,
                   chi_align_shift=shifts >> 12 & 63, amp_shift=shifts >> 18 & 63,
                   chi_out_shift=shifts >> 24 & 63,
                   lag_lo=window & 511, lag_hi=window >> 16 & 511,
                   m00=field_of(minv0, 0), m01=field_of(minv0, 16), m11=field_of(minv1, 0))


@dataclass
class Event:
    channel_ranks: list = field(default_factory=list)
    channel_shifts: list = field(default_factory=list)
    exponents: list = field(default_factory=list)
    spectra: list = field(default_factory=list)
    forward_exponent: int = 0
    aligned: list = field(default_factory=list)
    bins: object = None
    inverse_input: list = field(default_factory=list)
    inverse_ranks: list = field(default_factory=list)
    inverse_shifts: list = field(default_factory=list)
    inverse_exponent: int = 0
    chi2_0: int = 0
    chi2_0_aligned: int = 0
    chi2_curve: dict = field(default_factory=dict)
    lag: int = 0
    amp_a: int = 0
    amp_b: int = 0
    chi2: int = 0
    empty: bool = False
    bin_sat: bool = False
    chi_sat: bool = False
    amp_sat: bool = False
    clips: list = field(default_factory=list)

    @property
    def exponents_register(self):
        return self.forward_exponent | self.inverse_exponent << 8


def check_clip(clips, where, *flags):
    if any(flags):
        clips.append(where)


# butterfly

def butterfly(a, b, w, s, clips=None, where=""):
    pr = b[0] * w[0] - b[1] * w[1]
    pi = b[0] * w[1] + b[1] * w[0]
    n = 15 + s
    top_r, c0 = saturate(rno((a[0] << 15) + pr, n), 16)
    top_i, c1 = saturate(rno((a[1] << 15) + pi, n), 16)
    bot_r, c2 = saturate(rno((a[0] << 15) - pr, n), 16)
    bot_i, c3 = saturate(rno((a[1] << 15) - pi, n), 16)
    if clips is not None:
        check_clip(clips, where, c0, c1, c2, c3)
    return (top_r, top_i), (bot_r, bot_i)


def radix2_rank(buffer, rank, s, table, inverse, clips, where):
    h = 1 << rank
    result = list(buffer)
    for i in range(len(buffer)):
        if i & h:
            continue
        k = (i % h) << (8 - rank)
        w = conj_twiddle(table, k) if inverse else twiddle(table, k)
        result[i], result[i + h] = butterfly(buffer[i], buffer[i + h], w, s, clips, where)
    return result


# copy

def copy(record):
    buffers = []
    for c in range(CHANNELS):
        samples = [field_of(word, 16 * c) for word in record]
        buffer = [None] * POINTS
        for m in range(POINTS):
            buffer[bitrev(m, 8)] = (samples[2 * m], samples[2 * m + 1])
        buffers.append(buffer)
    return buffers


# forward transform

def forward(buffer, table, clips=None):
    ranks = []
    shifts = []
    peak = peak_of(buffer)
    for rank in range(8):
        s = block_shift(peak)
        buffer = radix2_rank(buffer, rank, s, table, False, clips, f"forward rank {rank}")
        peak = peak_of(buffer)
        ranks.append(buffer)
        shifts.append(s)
    return ranks, shifts


# split

def split(spectrum, table, clips=None):
    s = block_shift(peak_of(spectrum))
    bins = [None] * (BINS + 1)
    flags = []
    for k in range(129):
        ar, ai = spectrum[k]
        br, bi = spectrum[(POINTS - k) % POINTS]
        e2r, e2i = ar + br, ai - bi
        o2r, o2i = ai + bi, br - ar
        wr, wi = twiddle(table, k)
        tr = o2r * wr - o2i * wi
        ti = o2r * wi + o2i * wr
        n = 16 + s
        ur, c0 = saturate(rno((e2r << 15) + tr, n), 16)
        ui, c1 = saturate(rno((e2i << 15) + ti, n), 16)
        vr, c2 = saturate(rno((e2r << 15) - tr, n), 16)
        vi, c3 = saturate(rno((e2i << 15) - ti, n), 16)
        vi_neg, c4 = saturate(-vi, 16)
        flags.append(c0 or c1 or c2 or c3 or c4)
        if k == 0:
            bins[0] = (ur, 0)
            bins[BINS] = (vr, 0)
        elif k == 128:
            bins[128] = (ur, ui)
        else:
            bins[k] = (ur, ui)
            bins[BINS - k] = (vr, vi_neg)
    if clips is not None:
        check_clip(clips, "split", *flags)
    return bins, s


def split_words(bins):
    words = [bins[k] for k in range(POINTS)]
    words[0] = (bins[0][0], bins[BINS][0])
    return words


# bin stage

def covariance(cov0, cov1, w):
    c = [[None] * 4 for _ in range(4)]
    diag = [field_of(cov0[w], 16 * i) for i in range(4)]
    for i in range(4):
        c[i][i] = (diag[i], 0)
    pairs = [((0, 1), cov0[w + 1], 0), ((0, 2), cov0[w + 1], 32),
             ((0, 3), cov1[w], 0), ((1, 2), cov1[w], 32),
             ((1, 3), cov1[w + 1], 0), ((2, 3), cov1[w + 1], 32)]
    for (i, j), word, low in pairs:
        re, im = field_of(word, low), field_of(word, low + 16)
        c[i][j] = (re, im)
        c[j][i] = (re, -im)
    return c


def template(table, w):
    values = []
    for word in (table[w], table[w + 1]):
        values.append((field_of(word, 0), field_of(word, 16)))
        values.append((field_of(word, 32), field_of(word, 48)))
    return values


def cmul(x, y):
    return x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0]


def cmul_conj(x, y):
    return x[0] * y[0] + x[1] * y[1], x[0] * y[1] - x[1] * y[0]


def sat_rsh(value, n, flags):
    re, c0 = saturate(rsh(value[0], n), 16)
    im, c1 = saturate(rsh(value[1], n), 16)
    flags.append(c0 or c1)
    return re, im


def align(spectra, exponents):
    top = max(exponents)
    return [[(rno(re, top - e), rno(im, top - e)) for re, im in bins]
            for bins, e in zip(spectra, exponents)], top


@dataclass
class BinResult:
    inverse_input: list
    chi2_0: int
    bin_sat: bool
    whitened: list
    correlations: list
    terms: list
    whiten_peak: int
    corr_peak: int


def bin_stage(aligned, tables, regs):
    flags = []
    whitened = [None] * (BINS + 1)
    correlations = [None] * (BINS + 1)
    terms = [0] * (BINS + 1)
    z = [(0, 0)] * SAMPLES
    whiten_peak = corr_peak = 0
    for k in range(1, BINS + 1):
        w = 2 * (k - 1)
        x = [aligned[c][k] for c in range(CHANNELS)]
        cov = covariance(tables.cov0, tables.cov1, w)
        y16 = []
        for c in range(CHANNELS):
            yr = yi = 0
            for d in range(CHANNELS):
                pr, pi = cmul(cov[c][d], x[d])
                yr += pr
                yi += pi
            whiten_peak = max(whiten_peak, abs(yr), abs(yi))
            y16.append(sat_rsh((yr, yi), regs.whiten_shift, flags))
        sums = []
        for tpl in (tables.tpl_a, tables.tpl_b):
            s = template(tpl, w)
            pr = pi = 0
            for c in range(CHANNELS):
                tr, ti = cmul_conj(s[c], y16[c])
                pr += tr
                pi += ti
            corr_peak = max(corr_peak, abs(pr), abs(pi))
            sums.append(sat_rsh((pr, pi), regs.corr_shift, flags))
        terms[k] = sum(x[c][0] * y16[c][0] + x[c][1] * y16[c][1] for c in range(CHANNELS))
        whitened[k] = y16
        correlations[k] = sums

        (par, pai), (pbr, pbi) = sums
        if k < BINS:
            zr, c0 = saturate(par - pbi, 16)
            zi, c1 = saturate(pai + pbr, 16)
            mr, c2 = saturate(par + pbi, 16)
            mi, c3 = saturate(pbr - pai, 16)
            flags.append(c0 or c1 or c2 or c3)
            z[k] = (zr, zi)
            z[SAMPLES - k] = (mr, mi)
        else:
            z[BINS] = (par, pbr)

    chi2_0 = 0
    for k in range(1, BINS + 1):
        chi2_0 += terms[k] * (2 if k < BINS else 1)
        if saturate(chi2_0, 44)[1]:
            raise ClipError("chi2_0 accumulator beyond 44 bits")
    return BinResult(z, chi2_0, any(flags), whitened, correlations, terms, whiten_peak, corr_peak)


# inverse transform

def inverse(z, table, clips=None):
    buffer = [None] * SAMPLES
    for k in range(SAMPLES):
        buffer[bitrev(k, 9)] = z[k]
    ranks = []
    shifts = []
    peak = peak_of(buffer)
    for rank in range(9):
        s = block_shift(peak)
        buffer = radix2_rank(buffer, rank, s, table, True, clips, f"inverse rank {rank}")
        peak = peak_of(buffer)
        ranks.append(buffer)
        shifts.append(s)
    return ranks, shifts


# lag stage

def lag_stage(q, chi2_0, forward_exponent, inverse_exponent, regs):
    k_sum = forward_exponent + inverse_exponent
    chi2_0_aligned, align_clip = saturate(rsh(chi2_0, 2 * inverse_exponent + regs.chi_align_shift), 32)
    if regs.lag_lo > regs.lag_hi:
        return dict(empty=True, lag=0, amp_a=0, amp_b=0, chi2=0, amp_sat=False, chi_sat=False,
                    chi2_0_aligned=chi2_0_aligned, curve={})
    curve = {}
    best = None
    for t in range(regs.lag_lo, regs.lag_hi + 1):
        qa, qb = q[t]
        aa = regs.m00 * qa + regs.m01 * qb
        ab = regs.m01 * qa + regs.m11 * qb
        qmq = saturate(qa * saturate(rsh(aa, 15), 16)[0] + qb * saturate(rsh(ab, 15), 16)[0], 32)[0]
        chi2_t = saturate(chi2_0_aligned - qmq, 32)[0]
        curve[t] = chi2_t
        if best is None or chi2_t < best[1]:
            best = (t, chi2_t, aa, ab)
    t, chi2_t, aa, ab = best
    amp_a, sat_a = saturate(shift(aa, k_sum - regs.amp_shift), 24)
    amp_b, sat_b = saturate(shift(ab, k_sum - regs.amp_shift), 24)
    chi2, sat_chi = saturate(shift(chi2_t, 2 * k_sum - regs.chi_out_shift), 32)
    return dict(empty=False, lag=t, amp_a=amp_a, amp_b=amp_b, chi2=chi2,
                amp_sat=sat_a or sat_b, chi_sat=sat_chi or align_clip,
                chi2_0_aligned=chi2_0_aligned, curve=curve)


# result words

def pack_result(event, number):
    if event.empty:
        beat0 = 0
        beat1 = 1 << 63 | 1 << 51 | (number & 0xFFFF)
        return beat0, beat1
    beat0 = (event.lag & 0x1FF) << 48 | (event.amp_b & 0xFFFFFF) << 24 | (event.amp_a & 0xFFFFFF)
    beat1 = (1 << 63 | int(event.bin_sat) << 50 | int(event.chi_sat) << 49
             | int(event.amp_sat) << 48 | (event.chi2 & 0xFFFFFFFF) << 16 | (number & 0xFFFF))
    return beat0, beat1


def unpack_result(beat0, beat1):
    return dict(lag=beat0 >> 48 & 0x1FF, amp_b=signed(beat0 >> 24, 24), amp_a=signed(beat0, 24),
                empty=bool(beat1 >> 51 & 1), bin_sat=bool(beat1 >> 50 & 1),
                chi_sat=bool(beat1 >> 49 & 1), amp_sat=bool(beat1 >> 48 & 1),
                chi2=signed(beat1 >> 16, 32), number=beat1 & 0xFFFF)


# whole event

def process(record, tables, regs):
    event = Event()
    for buffer in copy(record):
        ranks, shifts = forward(buffer, tables.twd, event.clips)
        bins, s = split(ranks[-1], tables.twd, event.clips)
        event.channel_ranks.append(ranks)
        event.channel_shifts.append(shifts + [s])
        event.exponents.append(sum(shifts) + s)
        event.spectra.append(bins)

    event.aligned, event.forward_exponent = align(event.spectra, event.exponents)
    event.bins = bin_stage(event.aligned, tables, regs)
    event.inverse_input = event.bins.inverse_input
    event.chi2_0 = event.bins.chi2_0
    event.bin_sat = event.bins.bin_sat

    event.inverse_ranks, event.inverse_shifts = inverse(event.inverse_input, tables.twd, event.clips)
    event.inverse_exponent = sum(event.inverse_shifts)

    result = lag_stage(event.inverse_ranks[-1], event.chi2_0, event.forward_exponent,
                       event.inverse_exponent, regs)
    event.chi2_0_aligned = result["chi2_0_aligned"]
    event.chi2_curve = result["curve"]
    event.empty = result["empty"]
    event.lag = result["lag"]
    event.amp_a = result["amp_a"]
    event.amp_b = result["amp_b"]
    event.chi2 = result["chi2"]
    event.amp_sat = result["amp_sat"]
    event.chi_sat = result["chi_sat"]
    if event.empty:
        event.bin_sat = False
    return event


# case files

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def load_case(case_dir):
    case_dir = Path(case_dir)
    tables = Tables(*(read_hex(case_dir / f"{name}.hex")
                      for name in ("cov0", "cov1", "tpl_a", "tpl_b", "twd")))
    regs = Registers.from_words(read_hex(case_dir / "regs.hex"))
    count = read_hex(case_dir / "meta.hex")[0]
    samples = read_hex(case_dir / "records.hex")
    if len(samples) != count * SAMPLES:
        raise ValueError(f"{case_dir}: records.hex holds {len(samples)} words, expected {count * SAMPLES}")
    records = [samples[SAMPLES * r:SAMPLES * (r + 1)] for r in range(count)]
    return tables, regs, records


def run_case(case_dir, out=sys.stdout):
    case_dir = Path(case_dir)
    tables, regs, records = load_case(case_dir)
    expected = read_hex(case_dir / "expected.hex")
    exps = read_hex(case_dir / "exps.hex")
    failures = 0
    for r, record in enumerate(records):
        event = process(record, tables, regs)
        beats = pack_result(event, r)
        want = tuple(expected[2 * r:2 * r + 2])
        want_exps = exps[r] if r < len(exps) else None
        good = beats == want and event.exponents_register == want_exps and not event.clips
        failures += not good
        fields = unpack_result(*beats)
        print(f"result {r}: {beats[0]:016x} {beats[1]:016x} E={event.forward_exponent} "
              f"e_inv={event.inverse_exponent} lag={fields['lag']} amp_a={fields['amp_a']} "
              f"amp_b={fields['amp_b']} chi2={fields['chi2']} "
              f"{'ok' if good else 'MISMATCH'}", file=out)
        if beats != want:
            print(f"  expected {want[0]:016x} {want[1]:016x}", file=out)
        if event.exponents_register != want_exps:
            print(f"  exponents {event.exponents_register:08x}, expected {want_exps}", file=out)
        if event.clips:
            print(f"  clipped in {', '.join(sorted(set(event.clips)))}", file=out)
    if len(expected) != 2 * len(records):
        print(f"expected.hex holds {len(expected)} beats for {len(records)} records", file=out)
        failures += 1
    print(f"{len(records) - failures} passed, {failures} failed", file=out)
    return failures


def main(argv):
    if len(argv) != 2:
        print("usage: ofp_model.py CASE_DIR", file=sys.stderr)
        return 2
    return 1 if run_case(argv[1]) else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
