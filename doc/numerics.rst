Numerics
========

This chapter defines every value that the block computes, bit for bit. The
reference model (model/ofp_model.py) follows it step by step, and the RTL
must give the same result word for every input.

Notation
--------

All values are two's-complement integers. A complex value has a real and an
imaginary half. ``>>>`` is an arithmetic right shift (floor).

- ``rsh(v, n)`` is ``(v + 2^(n-1)) >>> n`` for n > 0 and v for n = 0.
- ``rno(v, n)`` rounds a tie to odd: ``(v + 2^(n-1) - 1) >>> n``, with bit 0
  set where the n low bits of v are exactly 2^(n-1), for n > 0, and v for
  n = 0. It is used where ties are frequent, since rsh adds half an LSB at
  each tie.
- ``shift(v, n)`` is ``v * 2^n`` for n >= 0 and ``rsh(v, -n)`` for n < 0.
- ``satN(v)`` clamps v to the range of an N-bit signed integer.
- ``s(p)`` is the block-floating-point shift for a peak p: 2 if p >= 16384,
  1 if p >= 8192, else 0.
- The peak of a set of complex values is the largest absolute value of any
  real or imaginary half (the absolute value of -32768 is 32768).
- ``bitrevN(i)`` reverses the N low bits of i.

Formats
-------

=====================  =====================================================
quantity               format
=====================  =====================================================
sample x_c[n]          16 bits, channel c = 0 to 3, n = 0 to 511
channel word           32 bits, real half in 15:0, imaginary half in 31:16
twiddle W^k            32 bits, wr in 15:0, wi in 31:16, k = 0 to 127 stored
covariance entry       16 bits, software scale
template value         32 bits complex, software scale
M00, M01, M11          16 bits, software scale
=====================  =====================================================

Twiddles
--------

The twiddle table holds W^k = e^(-j 2 pi k / 512) for k = 0 to 127, two to a
word: word i holds k = 2i in bits 31:0 and k = 2i+1 in bits 63:32. The
expected contents are wr = round(32767 cos(2 pi k/512)) and
wi = -round(32767 sin(2 pi k/512)), rounding half away from zero. The
hardware uses whatever the table holds for k = 1 to 127. Entry 0 is not
read, and W^0 is exactly 2^15 + j0 in every butterfly of the forward
transform, the split and the inverse. A stored 32767 would make each
product b * W^0 fall short of b * 2^15 by b, so that every rounding
followed the sign of b and the errors added up at the best lag. For
k = 128 to 255, W^k = wi(k-128) - j wr(k-128), which needs no rounding, so
W^128 is exactly -j 2^15. Their products are exact, so a butterfly with a
shift meets a tie whenever the discarded bits of a + b are exactly half an
LSB, and the butterfly rounds ties to odd (rno), which adds no bias. The
inverse uses the conjugate (wr, -wi). These negations are exact, so a table
half of -32768 gives +32768, and the products stay exact.

Butterfly
---------

For inputs a and b, twiddle W and shift s, the products
``Pr = br*wr - bi*wi`` and ``Pi = br*wi + bi*wr`` are exact. The outputs are,
for each half,

::

    top = sat16(rno(a * 2^15 + P, 15+s))
    bot = sat16(rno(a * 2^15 - P, 15+s))

With the shift rule below, no half can reach the saturation bound, and the
model and the RTL both flag it as an error if one does.

Copy
----

Channel c's 512 samples become 256 complex points z_c[m] = x_c[2m] +
j x_c[2m+1]. Point m is written to channel buffer c at word bitrev8(m). The
peak of each channel's points is measured during the copy and sets the
shift of its first rank. Each channel has its own exponent e_c, starting
at 0.

Forward transform
-----------------

A 256-point decimation-in-time transform runs in place on each channel
buffer, ranks r = 0 to 7. In rank r the span is h = 2^r, and for every
word index i with bit r clear the butterfly takes a = word i, b = word
i + h, with twiddle W^k, k = (i mod h) * 2^(8-r), and writes top to word
i and bot to word i + h. The shift of a rank is
s(peak of the previous rank's outputs of the same channel), or of the copy
for rank 0, and is added to e_c. The result is Z_c[k] in natural order at
word k.

Split
-----

The split forms bins X_c[k] of the 512-point real transform from Z_c, with
the shift s(peak of rank 7's outputs), added to e_c. For k = 0 to 128, with
A = Z_c[k] and B = Z_c[(256 - k) mod 256]:

::

    E2 = (Ar + Br) + j (Ai - Bi)
    O2 = (Ai + Bi) - j (Ar - Br)
    T  = W^k * O2                                  exact
    U  = rno(E2 * 2^15 + T, 16+s)                  each half
    V  = rno(E2 * 2^15 - T, 16+s)                  each half
    X[k]       = sat16(Ur) + j sat16(Ui)
    X[256 - k] = sat16(Vr) - j sat16(Vi)   (the negation saturates too)

For k = 0, word 0 holds X[0] in its real half and X[256] (real) in its
imaginary half, taken from Ur and Vr. For k = 128 both results are the
same word, which holds the U result. Bin k for k = 1 to 255 is then at
word k, bin 256 in the imaginary half of word 0.

Bin stage
---------

The channels are aligned to E = max(e_c): X'_c[k] = rno(X_c[k], E - e_c)
for each half. Bin 256 is taken as X'_c[256] + j0. For every bin
k = 1 to 256, with the table words at index w = 2(k-1) and w + 1:

================  ==========================================================
word              contents, 16 bits each, from bit 0 up
================  ==========================================================
COV0[w]           C00, C11, C22, C33
COV0[w+1]         C01r, C01i, C02r, C02i
COV1[w]           C03r, C03i, C12r, C12i
COV1[w+1]         C13r, C13i, C23r, C23i
TPL_A[w]          S_a0 (real, imaginary), S_a1
TPL_A[w+1]        S_a2, S_a3
TPL_B             the same for S_b
================  ==========================================================

C is Hermitian, C_dc = conj(C_cd), with a real diagonal. The conjugate is
exact, as for the twiddles.

::

    Y_c   = sum over d of C_cd * X'_d                   exact
    Y16_c = sat16(rsh(Y_c, WHITEN_SHIFT))               each half
    P_a   = sum over c of conj(S_ac) * Y16_c            exact
    P_b   = sum over c of conj(S_bc) * Y16_c            exact
    Pa16  = sat16(rsh(P_a, CORR_SHIFT))                 each half
    Pb16  = sat16(rsh(P_b, CORR_SHIFT))                 each half
    c_k   = sum over c of (X'r_c * Y16r_c + X'i_c * Y16i_c)

The inverse input is written for k = 1 to 255 as

::

    Z[k]       = sat16(Pa16r - Pb16i) + j sat16(Pa16i + Pb16r)
    Z[512 - k] = sat16(Pa16r + Pb16i) + j sat16(Pb16r - Pa16i)

and for k = 256 as Z[256] = Pa16r + j Pb16r. Z[0] = 0 in every event.
chi2_0 is the sum of 2 c_k for k = 1 to 255 and c_256, in 44 bits.
BIN_SAT is set when any saturation of this stage clips.

Inverse transform
-----------------

Z[k] is written to inverse index bitrev9(k). A 512-point decimation-in-time
transform runs on the indices, ranks r = 0 to 8, span h = 2^r, twiddle
conj(W^k) with k = (i mod h) * 2^(8-r). The shift of rank 0 is s(peak of
all Z halves), of later ranks s(peak of the previous rank). Their sum is the
inverse exponent e_inv. The output at index t is z[t] = qa(t) + j qb(t).

Lag stage
---------

The exponent sum is K = E + e_inv. chi2_0 is aligned once:

::

    sc      = 2 e_inv + CHI_ALIGN_SHIFT
    chi2_0' = sat32(rsh(chi2_0, sc))

For every t from LAG_LO to LAG_HI in ascending order:

::

    aa(t)   = M00 qa + M01 qb                           exact
    ab(t)   = M01 qa + M11 qb                           exact
    qMq(t)  = sat32(qa * sat16(rsh(aa, 15)) + qb * sat16(rsh(ab, 15)))
    chi2(t) = sat32(chi2_0' - qMq(t))

The best lag t* is the first t whose chi2(t) is strictly less than that of
every earlier t in the window (signed compare, the earliest of equal values
wins). The result is

::

    amp_a = sat24(shift(aa(t*), K - AMP_SHIFT))
    amp_b = sat24(shift(ab(t*), K - AMP_SHIFT))
    chi2  = sat32(shift(chi2(t*), 2K - CHI_OUT_SHIFT))

so both amplitude and chi-square are on a scale that does not depend on the
event's exponents. amp_sat is set when either sat24 clips. chi_sat is set
when the sat32 of chi2 clips or when chi2_0' clipped, because a clipped
chi2_0' offsets every chi2(t). If LAG_LO > LAG_HI the window is empty, and
the result has the empty flag set and lag, amplitudes, chi-square, amp_sat,
chi_sat and bin_sat 0.
