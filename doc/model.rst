Model
=====

The reference model (model/ofp_model.py) computes every result of the block
from a record, the tables and the registers, following the Numerics chapter
step by step with Python integers. The RTL must equal it bit for bit. It needs
only the Python standard library. A double-precision optimal filter
(model/reference.py) computes the same fit with numpy and is used to check the
model, to build realistic tables and to choose the register shifts. The test
cases in tests/cases are written by model/make_cases.py, and
model/test_model.py holds the model tests.

Stage functions
---------------

Each stage is a function, so that intermediate values can be compared with the
RTL's memories and registers.

=====================  =======================================================
function               returns
=====================  =======================================================
copy(record)           the four channel buffers after the copy, point m at
                       word bitrev8(m)
forward(buffer, twd)   the buffer after each of the 8 ranks, and the shift of
                       each rank
split(spectrum, twd)   bins 0 to 256 of one channel, and the split shift
split_words(bins)      the channel buffer words after the split (bin 256 in the
                       imaginary half of word 0)
align(spectra, exps)   the aligned bins X' of all channels, and E
bin_stage(...)         the inverse input Z, chi2_0, BIN_SAT, Y16, Pa16, Pb16
                       and c_k for every bin
inverse(z, twd)        the inverse buffer after each of the 9 ranks, and the
                       shift of each rank
lag_stage(...)         chi2_0', chi2(t) over the window, the best lag and the
                       result fields
pack_result(event, n)  beat 0 and beat 1 of result number n
process(record, ...)   an Event holding all of the above
=====================  =======================================================

Every butterfly and split output that clips is listed in Event.clips. By the
block-floating-point rule this never happens with the expected twiddle table,
so the case generator refuses any record that clips.

The command ``python3 model/ofp_model.py tests/cases/workload`` runs a case
and prints, for every result, both beats, E, e_inv and the decoded fields,
marked ``ok`` or ``MISMATCH`` against expected.hex and exps.hex. It ends with
a line of the form ``8 passed, 0 failed`` and exits with 1 on any mismatch.

Double-precision reference
--------------------------

optimal_filter() in model/reference.py takes the real transform of each
channel, whitens every bin k = 1 to 256 with the inverse covariance,
correlates with both templates and forms q(t) by the inverse transform. Bins
1 to 255 count twice and bin 256 once, as in the packed inverse. The normal
matrix is M = sum over k of w_k Re(S^H Cinv S) with the same weights, and for
every lag it gives the amplitudes Minv q(t) and
chi2(t) = chi2_0 - q(t)^T Minv q(t). The best lag is the smallest chi2(t) in
the window. The reference uses the covariance and templates exactly as the
tables hold them, and the exact inverse of M, so a comparison measures the
fixed-point datapath and the 16-bit Minv.

Tables
------

The tables come from a detector model in ADC counts. The noise of each
channel is white noise plus a common-mode pink noise, which reaches each
channel through its own one-pole low-pass filter, so the covariance has
complex off-diagonal terms.

==========================  =================================================
parameter                   value
==========================  =================================================
white noise (rms)           12, 15, 10 and 18 counts on channels 0 to 3
common-mode pink noise      40 counts rms in bin 8, power falling as 1/k
coupling gain               1.0, 0.8, 0.9 and 0.7
coupling pole               0, 0.3, 0.5 and 0.7
template A                  rise 1.5, fall 12 samples, onset at sample 32,
                            channel shares 1.0, 0.55, 0.3 and 0.15
template B                  rise 6, fall 60 samples, onset at sample 32,
                            channel shares 0.6, 1.0, 0.8 and 0.45
==========================  =================================================

A template of amplitude 1 peaks at one count on its largest channel, so the
amplitudes are in counts. The covariance per bin is
C(k) = P(k) h(k) h(k)^H + 512 diag(sigma^2), with P the pink power and h the
coupling, in units of the unnormalized 512-point transform. With these units a
record of noise alone has a chi-square near 2044 (4 channels times 511
frequencies).

Scaling
-------

The tables hold C = round(Cinv 2^nC), S = round(S 2^nS) and
M = round(Minv 2^nM). Following the stages, with G = nC + nS - WHITEN_SHIFT -
CORR_SHIFT and K = E + e_inv:

==================  ===========================================================
value               scale
==================  ===========================================================
X'                  X 2^-E
Y16                 Cinv X 2^(nC - WHITEN_SHIFT - E)
Pa16, Pb16          P 2^(G - E)
qa, qb              q 2^(G - K)
aa, ab              Minv q 2^(nM + G - K)
chi2_0 (44 bits)    chi2_0 2^(nC - WHITEN_SHIFT - 2E)
qMq                 q^T Minv q 2^(2G + nM - 15 - 2K)
==================  ===========================================================

For amplitude fields in units of 2^-fA counts and chi-square fields in units
of 2^-fchi, the three remaining shifts follow:

::

    AMP_SHIFT       = nM + G - fA
    CHI_ALIGN_SHIFT = nC - WHITEN_SHIFT - 2G - nM + 15
    CHI_OUT_SHIFT   = 2G + nM - 15 - fchi

All five shifts must lie in 0 to 63. The scales are chosen in this order:

1. nC and nS are the largest that keep every table half within 32,767.
2. Minv is the inverse of M computed from the quantized tables. nM is the
   largest that keeps abs(M00) + abs(M01) and abs(M01) + abs(M11) at or below
   32,767/4. This keeps rsh(aa, 15) well within 16 bits.
3. WHITEN_SHIFT and CORR_SHIFT come from a stress set of full-scale pulses
   on noise (32,000 counts of A, 32,000 of B, and 20,000 of A with 12,000 of
   B). WHITEN_SHIFT = ceil(log2 Ypeak) - 14 keeps every Y16 half below 2^14.
   CORR_SHIFT = ceil(log2 Ppeak) - 13 keeps Pa16 and Pb16 below 2^13, so a
   packed Z half, the sum of two of them, stays below 2^14.

make_cases.py derives all of them from the detector model, and the cases hold
the result:

================  ============  =============================================
quantity          value         origin
================  ============  =============================================
nC                30            covariance table
nS                9             template tables
nM                7             Minv = (51.60, 7.63; 7.63, 27.71) counts^2
Ypeak             2^25.3        WHITEN_SHIFT = 12
Ppeak             2^26.9        CORR_SHIFT = 14, G = 13
fA, fchi          7, 2          amplitude LSB 1/128 count, chi-square LSB 1/4
AMP_SHIFT         13
CHI_ALIGN_SHIFT   0
CHI_OUT_SHIFT     16
SHIFTS            0x1034038C
MINV0             0x03D119CD    M00 = 6605, M01 = 977
MINV1             0x00000DDB    M11 = 3547
================  ============  =============================================

chi2_0' must stay below 2^31, which bounds the chi-square that an event can
carry to 2^(46 - 2G - nM + 2K) = 2^(13 + 2K). An event with K = 0 (no
pedestal and no pulse above a few hundred counts) can therefore carry up to
8,192, four times the expectation for noise. Beyond that chi2_0' clips and
chi_sat is set. A larger nM or G improves accuracy at high amplitude but
lowers this limit by the same factor, and a smaller CORR_SHIFT saturates Z on
full-scale pulses of template B.

Note that the DC bin, although unused, counts toward the forward exponent. A
pedestal of a few thousand counts raises E to 8 and costs precision on every
pulse, so the baseline should be kept within a few hundred counts of zero.

Test cases
----------

make_cases.py writes each case into tests/cases/NAME with a README naming the
generator. All records of a case are processed in order as separate events
with the same tables and registers. Records are drawn from the detector
model with a fixed seed per case, and the expected results come from
process().

=============  =======  ======================================================
case           records  contents
=============  =======  ======================================================
workload       8        pulses of A, B and both, 60 to 20,000 counts at lags
                        3 to 150, a noise-only record, pedestals of -310,
                        145, 40 and -85 counts
pulse_pair     2        28,000 counts of A at lag 0, then 300 counts at lag 90
exponents      3        record A (6,000 of A and 12,000 of B), record A
                        doubled, record A again. Every channel peak lies in
                        4,096 to 16,383, so doubling adds exactly one shift
                        to forward rank 0, E grows by one and the results
                        are exactly 2 and 4 times larger
fullscale      4        full-scale square waves, Nyquist square waves,
                        full-scale tones and uniform random samples within
                        2^14. No transform clips, and BIN_SAT, amp_sat and
                        chi_sat are all exercised
window         3        LAG_WINDOW 30 to 45, pulses at lags 37, 60 and 41
window_empty   2        LAG_LO 100, LAG_HI 99
halves         1        channel 2 with even samples at +/-24,000 and odd
                        samples of noise, so only real halves reach 2^14
                        in a rank. Its chi-square saturates
copy_peaks     3        pulses of A on the even (records 0 and 2) or the
                        odd samples (record 1) alone, with noise on the
                        others. Each channel peak is exactly 8192, 8320,
                        8448 or 8703 in records 0 and 1, and 8191, -8192,
                        16384 and -16384 in record 2
last_lag       2        noiseless template B at lag 511, 20,000 then 500
                        counts, where a bias at output 0 of the inverse
                        would give lag 0
=============  =======  ======================================================

Every file holds one hexadecimal word per line, without prefix.

===============  ========  ======  ============================================
file             lines     digits  contents
===============  ========  ======  ============================================
meta.hex         1         1+      number of records R
cov0.hex         512       16      COV0, table word 0 first
cov1.hex         512       16      COV1
tpl_a.hex        512       16      TPL_A
tpl_b.hex        512       16      TPL_B
twd.hex          64        16      TWIDDLE
regs.hex         4         8       SHIFTS, LAG_WINDOW, MINV0, MINV1
records.hex      512 R     16      record r word n at line 512r + n, channel c
                                   in bits 16c+15 to 16c
expected.hex     2 R       16      result r beat 0, then beat 1 with number r
exps.hex         R         8       EXPONENTS after result r
===============  ========  ======  ============================================

A testbench compares the number field modulo its own count of results since
the last core reset.

Accuracy
--------

Against double precision on the same input, forward transform and split
outputs lie within 2.9 LSB of the final exponent (1.2 LSB rms) for
full-scale square waves, Nyquist tones, full-scale tones in every bin and
random records within 2^14, the DC bin within 1.8 LSB. The inverse of the
full-scale inputs of the model tests lies within 2.4 LSB (1.2 LSB rms),
output 0 within 0.7 LSB (``python3 model/transform_errors.py``).

Results for pulses on noise, model against reference
(``python3 model/reference.py``):

======  ======  ===  =====================  =====================  ==================
A       B       K    amp_a                  amp_b                  chi2
======  ======  ===  =====================  =====================  ==================
0       0       0+0  -20.66 / -20.83        -7.79 / -7.73          2,042.0 / 2,042.5
40      0       0+0  40.42 / 40.41          1.59 / 1.61            2,019.5 / 2,019.3
0       60      0+1  -15.37 / -15.34        59.08 / 59.11          2,103.8 / 2,104.6
150     100     0+2  165.01 / 164.97        108.73 / 108.85        2,092.2 / 2,092.3
500     0       0+3  506.58 / 506.80        -6.55 / -6.53          2,012.2 / 2,008.6
0       800     2+3  2.04 / 2.02            802.74 / 803.02        2,030.5 / 2,023.9
2,000   1,500   4+1  2,002.60 / 2,001.12    1,499.47 / 1,501.07    2,143.5 / 2,067.2
5,000   0       3+3  4,998.20 / 4,998.43    5.41 / 4.87            1,967.8 / 1,986.6
0       8,000   6+2  -17.60 / 0.24          7,983.60 / 7,998.72    8,487.0 / 1,999.5
12,000  4,000   5+2  11,997.98 / 12,001.58  3,995.14 / 3,995.68    3,428.8 / 2,006.9
20,000  0       5+3  20,006.60 / 20,008.02  -1.22 / -6.17          2,989.5 / 2,087.7
0       20,000  7+2  18.44 / 6.45           19,980.69 / 19,997.82  23,712.0 / 2,043.4
28,000  0       6+3  27,991.88 / 27,992.32  0.38 / -3.34           6,522.0 / 2,009.4
======  ======  ===  =====================  =====================  ==================

The best lag agrees on every event of this table, and the chi-square agrees
within a few units while chi2_0 stays below about 10^4.

Rounding errors that follow the signal add up at the best lag, so the
errors are measured on noiseless pulses at each of the 512 lags
(``python3 model/reference.py --sweep``). Errors are in counts, the
fraction is the larger error over the pulse's amplitude, and the
chi-square is that of the exact match, as a fraction of chi2_0.

==========  ===========  ===========  ========  =============  ==========
pulse       amp_a error  amp_b error  fraction  chi2 / chi2_0  best lag
==========  ===========  ===========  ========  =============  ==========
A 30,000    16.01        13.35        0.053%    0.100%         every lag
A 20,000    9.82         7.62         0.049%    0.085%         every lag
A 16,000    9.37         6.33         0.059%    0.097%         every lag
A 8,000     4.14         2.94         0.052%    0.113%         every lag
A 2,000     1.07         0.83         0.053%    0.111%         every lag
A 500       0.27         0.22         0.054%    0.129%         every lag
B 500       2.14         1.19         0.428%    0.369%         every lag
B 2,000     10.28        4.49         0.514%    0.371%         every lag
B 8,000     35.98        17.63        0.450%    0.390%         every lag
B 20,000    78.65        38.82        0.393%    0.325%         every lag
==========  ===========  ===========  ========  =============  ==========

The table gives examples; the errors vary irregularly with both amplitudes.
Bounds come from a grid of amplitudes A and B (0, 25, 50, every 100 counts
to 900 and every 500 from 1,000), every pair whose samples do not clip
(4,717 pairs), each at all 512 lags (``python3 model/reference.py --grid
FILE``, about two hours on 14 processes; runs/2026-12-26-accuracy-grid.txt):
amp_a lies within 0.086% of A plus 0.736% of B plus 1 count of the
reference, amp_b within 0.081% of A plus 0.378% of B plus 1 count, and the
chi-square of an exact match stays below 0.871% of chi2_0 plus 2. Template A
alone reads within 0.082% from 500 counts (18.68 counts at 23,000). The best
lag is right and no flag is set for every pulse of the grid. Template B's
spectrum falls steeply, so from bin 128 upward Pa16 and Pb16 are below half
an LSB and round to zero, and these bins add coherently at the best lag.
These limits come from the 16-bit correlation words, and no choice of the
shifts removes them without saturating Z or lowering the chi-square range
above.

Model tests
-----------

``python3 -m pytest model/test_model.py`` runs in about 65 s.

===========================  ===================================================
group                        checks
===========================  ===================================================
primitives                   twiddle table, rounding, block shift, saturation,
                             exact negation of -32768
block floating point         crafted rank-3 operands (16,000 + j16,000 at
                             W^64), full-scale square waves, Nyquist tones,
                             tones at all 257 bins, random records near 2^14,
                             full-scale inverse inputs: no clip, error within
                             6 LSB and 2 LSB rms. A butterfly without its
                             shift must flag a clip
chi-square baseline          exact template match below 1% of chi2_0, chi2_0
                             of full-scale records and of the extreme
                             44-bit case within range
exponents                    doubled records give 2 and 4 times the results
                             within 1% of chi2_0, and exactly in the
                             exponents case
double precision             the accuracy events above: same best lag from 500
                             counts up, amplitudes within 0.5% plus 0.5 count,
                             chi-square within 1% of chi2_0 plus 2, no
                             saturation. Noise alone averages near 2044
every lag                    noiseless template A at 20,000 counts at every
                             lag: right lag, amp_a within 0.05%, exact match
                             below 0.21% of chi2_0; template B at 20,000
                             counts at every lag and at lag 511 at 24
                             amplitudes from 100 to 30,000 counts: right lag
lag stage and words          tie rule, window, empty window, chi_sat from
                             chi2_0', packing and register round trips
cases                        every case recomputes its expected.hex and
                             exps.hex, a changed beat is reported, file
                             formats, and the tables and registers regenerate
                             unchanged
===========================  ===================================================
