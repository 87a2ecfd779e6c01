Processing core
===============

The processing core turns one record into one result. It runs in clk_core
and consists of the event sequencer, the transform address generator, the
block-floating-point unit, the lane array and the controllers of the bin and
lag stages. The values it computes are defined in the Numerics chapter and
match the reference model bit for bit. This chapter gives the schedule that
produces them.

Units
-----

==================  ==========================================================
module              function
==================  ==========================================================
ofp_seq             stage order, stage start pulses, busy
ofp_fft_addr        copy, forward, split and inverse addresses, slot rhythm,
                    twiddle reads, every port of the four channel buffers
ofp_bfp             peak detectors, shifts, channel and inverse exponents,
                    channel alignment
ofp_lane_array      LANES lanes, operand selector, cross-lane adder tree
ofp_lane            complex multiplier, butterfly adders, round and saturate
ofp_bin_ctrl        bin schedule, covariance and template words, whitening,
                    correlation, inverse input, chi2_0, BIN_SAT
ofp_lag             lag scan, best-lag register, output shifts, result
                    register
==================  ==========================================================

LANES is a parameter of ofp and takes 2, 3 or 4. The default is 3. Two
lanes take more than 11,000 cycles per event, and three lanes synthesize to
fewer cells than four. The forward transform, the split, the inverse
transform and the lag stage use lanes 0 and 1 only, so only the bin stage
depends on LANES.

Event schedule
--------------

The sequencer starts an event when CTRL.ENABLE is 1, a complete record waits
(rec_ready) and the previous result has been taken by the output register.
It pulses copy_start and raises busy in that cycle. Each later stage starts
with a one-cycle pulse after the previous stage has drained. busy falls in
the cycle after the result is accepted.

==========  ============================  =======  =======  =======
stage       cycles                        LANES 4  LANES 3  LANES 2
==========  ============================  =======  =======  =======
copy        set by the record buffer      625      625      625
forward     1 + 8 x 520                   4,161    4,161    4,161
split       1 + 527                       528      528      528
bin         1 + 258 x S + 10              1,817    2,591    3,623
inverse     1 + 9 x 264                   2,377    2,377    2,377
lag         see Lag stage                 544      544      544
total                                     10,052   10,826   11,858
==========  ============================  =======  =======  =======

S is the bin slot length, ceil(28 / LANES), which is 7, 10 or 14. The copy
takes 514 cycles when the record buffer delivers a word in every cycle and
about 625 at the full sample rate, when sample writes take the buffer port
ahead of copy reads. The lag figure is for the full window with the shift
settings of the workload case. Events do not overlap. The top-level
workload run gives the following cycles between results:

=======  ======
LANES    cycles
=======  ======
4        9,993
3        10,767
2        11,799
=======  ======

Lanes
-----

Every lane forms four exact 16x16 products of its operands b and w,

::

    p0 = b_re * w_re    p1 = b_im * w_im
    p2 = b_re * w_im    p3 = b_im * w_alt

and adds them with a sign for each of p1, p2 and p3 into P_re = p0 +- p1 and
P_im = +-p2 +- p3. A complex multiply uses w_alt = w_re, a conjugate multiply
inverts the signs of p1 and p2, and a dot product adds both pairs. The
quadrant symmetry of the twiddles (W^k = wi - j wr for k of 128 and above)
and the conjugate of the inverse are applied as product signs, so no operand
is negated. The lag stage sets w_alt to M11.

The butterfly forms base + P and base - P, where base is a * 2^15 plus half
an LSB less one (2^(14+s) - 1, 2^(15+s) - 1 in the split), then shifts by
15 + s (16 + s in the split), sets bit 0 on a tie (rno of the Numerics
chapter) and saturates to 16 bits. The second multiply stage reduces the
partial products, the external addend, a * 2^15 and the rounding constant in
carry-save form and ends in four carry-propagate adders, which give P and
the two butterfly sums of each part. A product with a negative sign enters
as its complement plus 257, and base - P is formed from the complemented
carry-save rows. A tie leaves every discarded bit of a sum set, which holds
exactly when its two carry-save rows differ in each of those bits, so a tie
flag for each output is registered from the XOR of the rows beside the add.
The last stage only selects the shifted field, sets bit 0 where its tie flag
is set and saturates, with the overflow test taken from the top bits of the
sum.

=====  ==========================================================
cycle  content, counted from the issue cycle i
=====  ==========================================================
i      operands on the lane inputs
i+1    operand registers, first multiply stage (b split into a
       signed high byte and an unsigned low byte)
i+2    second multiply stage and sign adds, external addend (split),
       base from a, which is sampled at the end of i+1, butterfly sums
i+3    P and butterfly sum registers, shift and saturate
i+4    top and bottom results
i+5    top and bottom results, delayed by one cycle
=====  ==========================================================

The adder tree of the bin stage sums the P registers of all lanes in cycle
i+3 and registers the group sum for cycle i+4. With fewer than four lanes a
group of four products spans two cycles, so the tree splits the lanes into
those that finish the open group and those that start the next one, and
carries the partial sum. The lane masks for this split are decoded from
bin_low_count two cycles ahead and held in registers. The open sum and the
selected P registers are compressed in carry-save form into one
carry-propagate adder.

Copy
----

Record words arrive on copy_valid, copy_index and copy_data in ascending
order, with gaps allowed. An even word is held, and the odd word that
follows is written in the next cycle to all four channel buffers at word
bitrev8(index / 2), with the even sample in bits 15:0 and the odd sample in
bits 31:16. The copy ends with the write of words 510 and 511.

Forward transform
-----------------

The four channels run in lockstep, offset by one cycle each, so that lane 0
serves every butterfly. In cycle u of a rank, u = 0 to 519, butterfly
j = floor(u / 4) of channel c = u mod 4 starts, and channel buffer c repeats
this rhythm:

======  ==============  ===========================================
cycle   access          operand
======  ==============  ===========================================
4j+c    read            b = word i + h, and the twiddle word
4j+c+1  read            a = word i
4j+c+2  write           top of butterfly j-1, issued 6 cycles earlier
4j+c+3  write           bottom of butterfly j-1, 7 cycles after its
                        first read
======  ==============  ===========================================

Here h = 2^r and i is j with a zero inserted at bit r. The twiddle word is
read once every four cycles and serves the four channels. The last write of
a rank is in cycle 518, and the next rank starts at cycle 520, so every rank
ends with an eight-cycle drain.

Split
-----

The split uses the same four-cycle rhythm with pair k = floor(u / 4) of
channel u mod 4, k = 0 to 128. A = word k is read in the first slot and
B = word (256 - k) mod 256 in the second. Lane 0 takes A and lane 1 takes B,
each with its halves exchanged, and lane 1 adds the product of lane 0 in its
second multiply stage, so that it holds T = W^k O2 exactly. E2 comes from A
and B delayed in the lane array. U is written to word k 7 cycles after the
first read, in the fourth slot, and the conjugated V to word 256 - k after
10 cycles, in the third slot of a later pair. For k = 0 the word
{Vr, Ur} is written in the U slot and no V is written. For k = 128 only U is
written. Each word is read and written once, so the split has no hazard
between pairs. The split takes 516 + 11 cycles.

Bin stage
---------

The bin stage runs 258 slots of S cycles. Slot q issues the four whitening
groups Y_0 to Y_3 of bin q (q = 1 to 256), then the groups P_a, P_b and c of
bin q - 1 (q = 2 to 257). Job n of a slot runs on lane n mod LANES in step
floor(n / LANES), and jobs 4g to 4g + 3 form group g, with term d = n mod 4
being channel d.

======  =========================  ==========================  =========
group   b                          w                           products
======  =========================  ==========================  =========
0 to 3  X'_d of bin q              C_gd (conjugate if g > d)   complex
4       Y16_d of bin q - 1         S_ad                        conjugate
5       Y16_d of bin q - 1         S_bd                        conjugate
6       X'_d of bin q - 1          Y16_d of bin q - 1          dot
======  =========================  ==========================  =========

The memories are read one slot ahead:

=======  ======================================  =======================
step     read                                    captured
=======  ======================================  =======================
S-5      COV word 2q of both macros              end of step S-3
S-4      COV word 2q+1, TPL word 2(q-1),         end of steps S-2 and
         word q+1 of every channel buffer        S-1 (aligned X')
S-3      TPL word 2(q-1)+1                       end of step S-1
=======  ======================================  =======================

X' and Y16 are held in two sets, selected by the parity of the bin, because
each is read in the slot after the one that writes it. A group result passes
two rounding stages into Y16, Pa16 or Pb16. The Z words of bin k are written
3 and 4 cycles after Pb16, to inverse indices bitrev9(k) and bitrev9(512 - k),
and never in step S-4, when the channel buffers are read. Z(0) = 0 is written
in the first cycle of the stage. chi2_0 is accumulated in 44 bits from the c
groups, doubled for bins 1 to 255. The addend is registered first, so a c
group enters chi2_0 two cycles after the adder tree delivers it. The stage
ends 10 cycles after slot 257.

The second rounding stage adds the rounding bit to the low 17 bits only.
Its saturation is decided from the bits of the first-stage value v and the
rounding bit r: the result saturates high when v > 65535 - r and low when
v < -65536 - r.

Inverse transform
-----------------

The inverse works in words 256 to 511 of the four channel buffers, which
form four banks of 128 words. Index i (9 bits) lies in

::

    bank = {i[8], ^i}        channel buffer number
    word = 256 + i[7:1]

The two operands of a butterfly differ in bit r, so they have different
parity. Two butterflies are issued together: in ranks 0 to 7 the second is
the first with bit 8 inverted, and in rank 8 with bit 0 inverted. The four
operands then lie in four different banks, and both butterflies use one
twiddle word (in rank 8, its two halves). In rank r the pair
p = 0 to 127 is read in cycle 2p, and its four results are written in cycle
2p + 7, so every bank reads in even cycles and writes in odd ones. Lane 0
takes the first butterfly and lane 1 the second. A rank is 256 cycles and
an eight-cycle drain.

Lag stage
---------

The lag stage first aligns chi2_0 with a sequential shifter (4 bits or 1 bit
a cycle). It then reads z[t] at inverse index t, one lag a cycle from LAG_LO
to LAG_HI. Lane 0 forms aa and ab from the read data, the rounded and
saturated aa16 and ab16 are registered, and lane 1 forms qMq four cycles
later from z[t] held in a delay line. chi2(t) is registered 11 cycles after
the read, and the best-lag register compares it in one cycle with the best
value so far (a signed compare, both operands from registers). After the
last lag the stage reads z[t*] again, takes aa and ab from lane 0, and
applies the output shifts to amp_a, amp_b and chi2 in three sequential
shifters. A right shift by n is done as floor shifts by n - 1 and a final
(v + 1) >>> 1. The increment takes two cycles, the first for bits 23:0 and
the second for bits 47:24 with the carry, together with the shift. A left
shift clamps to 48 bits, which always saturates the output field.

=======================  ======================================
part                     cycles
=======================  ======================================
align chi2_0             up to 37
scan                     LAG_HI - LAG_LO + 1
drain and re-read        11 + 6
output shifts            up to 21
result                   1, then until the result is accepted
=======================  ======================================

With an empty window the result (lag, amplitudes and chi-square 0, only the
empty flag set) is ready in the cycle after lag_start.

Block floating point
--------------------

Each written half is compared with 2^13 and 2^14. The copy and the forward
ranks collect a peak for each channel buffer, the bin-stage Z writes and the
inverse ranks one common peak. At the first cycle of every forward rank, at
the split start and at the first cycle of every inverse rank, the shift s is
taken from the collected peak, added to the exponent and the peak cleared.
The channel alignment E - e_c and exp_forward are registered at the bin
start. exp_inverse is cleared at the bin start and is final after inverse
rank 8.

The comparison results of a write are registered before they join the peak,
so the shift is taken from the peak together with the results still pending
from the previous cycle. A write in the cycle that takes the shift or clears
the peak is not collected.

ofp_fft_addr compares every register that can be written to a channel buffer
(the copy words, the lane results, the split words and the Z word) in every
cycle and registers the results, together with the source chosen for each
channel buffer write. ofp_bfp receives the results of the previous cycle's
writes on chan_write_flags and registers the collect condition of the write
cycle beside them. The write multiplexer therefore lies on no path into
ofp_bfp, and the exponents and shifts are the same as with a comparator on
the written word.

Assertions
----------

The RTL contains three immediate assertions, each seen to fail on a modified
schedule:

=============================================  ==============================
assertion                                      place
=============================================  ==============================
no channel buffer port gets two requests in    ofp_fft_addr
one cycle
every forward and inverse butterfly writes     ofp_fft_addr
its last result at most 8 cycles after its
first read
no butterfly result of the forward, split or   ofp_lane_array
inverse clips in round and saturate
=============================================  ==============================

The butterfly check keeps, for each channel buffer, the first reads of the
last eight cycles and the number of open butterflies, which complete in
order. A bin-stage check also confirms that the adder tree delivers a group
for every group tag.
