Specification
=============

The ofp block is a four-channel correlated-noise optimal filter for one
detector of an underground cryogenic experiment. For every 512-sample record
of its four sensor channels it returns the amplitudes of two pulse templates,
the chi-square of the fit and the best lag. Each channel is transformed to the
frequency domain, every bin is whitened by the inverse 4x4 noise covariance
and correlated against both templates, and one inverse transform gives the
filter output at all 512 lags. The lag stage then applies the inverse normal
matrix at every lag and keeps the lag with the smallest chi-square.

The block is implemented flat as one level, ``ofp``, on IHP SG13G2 with ten
single-port SRAM macros. It is qualified for 15 years of continuous operation,
and it is timed with the long-life grade change in force. Every port, register
and reset effect is given in the Interface chapter, and every computed value
in the Numerics chapter.

Data path
---------

Samples arrive on clk_smp and pass an eight-entry asynchronous FIFO into the
record buffer. The event sequencer in clk_core runs six stages on a complete
record. Every multiply and add of the transforms, the bin stage and the lag
stage is done by the lane array, which has LANES lanes (3 or 4, see
`Lane count`_). Each lane contains a 16x16 complex multiplier, the butterfly
adders, an accumulator and a round-and-shift stage.

==================================================  =================  ================================================
module                                              clock              function
==================================================  =================  ================================================
ofp                                                 all                top level, instances only
ofp_smp_capture                                     clk_smp            record framing from smp_start and smp_valid,
                                                                       FIFO write side
ofp_async_fifo                                      clk_smp, clk_core  eight entries of 65 bits (sample and start),
                                                                       Gray-coded pointers
ofp_record_ctrl                                     clk_core           record buffer writes, record state, copy reads,
                                                                       sample link counters
ofp_ahb_slave                                       hclk               AHB-Lite front end, request half of the bridge
ofp_regs                                            clk_core           registers, counters, table access arbitration
ofp_seq                                             clk_core           event sequencer
ofp_fft_addr                                        clk_core           rank and butterfly addresses, bank mapping,
                                                                       twiddle index, drain
ofp_bfp                                             clk_core           block exponents and per-rank peak detector
ofp_lane_array                                      clk_core           the lanes, operand selector, cross-lane adders
ofp_lane                                            clk_core           complex multiplier, butterfly adders,
                                                                       accumulator, round and shift
ofp_bin_ctrl                                        clk_core           bin schedule, covariance unpacking, exponent
                                                                       alignment
ofp_lag                                             clk_core           lag schedule, amplitudes, chi-square, best lag
ofp_evt_out                                         clk_core           output register with a skid stage
ofp_sram_512x64, ofp_sram_512x32, ofp_sram_64x64    clk_core           macro wrappers with the read register
ofp_clock_gate                                      any                sg13g2_slgcp_1 wrapper
ofp_sync, ofp_reset_sync                            any                synchronizer and reset synchronizer
==================================================  =================  ================================================

The macro wrappers tie the BIST inputs off and A_DLY to 1, and hold the macro
enable off while scan_mode is 1.

Event schedule
--------------

The sequencer starts an event when CTRL.ENABLE is 1, a complete record waits
in the record buffer and the previous result has entered the output register.
A stage starts when the previous stage has drained. The cycle counts below
hold when records are always waiting and evt_ready is held high.

========  ================================================  ========  ========  ========
stage     work                                               LANES 4   LANES 3   LANES 2
========  ================================================  ========  ========  ========
copy      record buffer read once in ascending order,            625       625       625
          256 words written to each channel buffer
forward   four 256-point transforms in lockstep, 8 ranks       4,160     4,160     4,160
          of 512 cycles, each with an 8-cycle drain
split     real-input split, 129 pairs of four port               524       524       524
          cycles and an 8-cycle drain
bin       bins 1 to 256, 28 complex multiplies a bin,          1,808     2,576     3,600
          256 x ceil(28/LANES) + 16
inverse   one 512-point packed inverse in four banks,          2,376     2,376     2,376
          9 ranks of 256 cycles, each with an 8-cycle
          drain
lag       512 lags, one a cycle, 16 cycles of fill and           528       528       528
          drain
hand-off  stage starts and the result                             50        50        50
total                                                         10,071    10,839    11,863
reserve   against 11,000 cycles                                  929       161      -863
========  ================================================  ========  ========  ========

Only the bin stage depends on LANES. The transforms are bound by the single
port of each SRAM, since a radix-2 butterfly needs two reads and two writes,
and they use about one complex multiply a cycle. The lag stage needs six real
products a lag, which the multipliers of two lanes already provide.

During the copy, FIFO writes take the record buffer port ahead of copy reads,
so no sample waits. At the full sample rate a sample arrives every 5.75
clk_core cycles, which stretches the 512 reads to 512 x 5.75/4.75 = 620
cycles, plus the read latency. A narrower lag window does not lengthen the
lag stage.

The testbench measures throughput as ``FIGURE event_cycles``, the mean number
of clk_core cycles between consecutive results over at least four events run
back to back. It must be at most 11,000.

Butterfly timing
~~~~~~~~~~~~~~~~

In the forward transforms each channel buffer repeats a four-cycle rhythm of
two reads and two writes. The operand that takes the twiddle is read first.
Its product passes two multiply stages, add and shift, and round and
saturate, so the two results are written six and seven cycles after the first
read, in the write slots of the rhythm. In the inverse, reads and writes
alternate every cycle, so the read-to-write distance is odd (seven cycles).
Both are within the 8 cycles that the schedule assumes, and no SRAM port is
given two requests in one cycle. Every rank ends with an 8-cycle drain,
because a rank reads what the previous one wrote.

Best-lag loop
~~~~~~~~~~~~~

The best-lag update is a one-cycle loop of two 32-bit signed compares and a
select, with its operands taken directly from registers. The compares are
signed because chi2(t) can fall a few units below zero at an exact fit. The
tie rule and the lag window are given in the Numerics chapter.

Numeric formats
---------------

The Numerics chapter defines every value bit for bit, and the reference model
follows it. The formats are summarized here.

=========================  ===================================================
quantity                   format
=========================  ===================================================
sample                     16-bit two's complement
channel buffer word        complex, 16-bit real and imaginary halves
twiddle                    Q1.15 complex, W^0 exactly 1 (table entry 0 unread)
covariance, templates      16-bit halves, scale set by software
M00, M01, M11              16 bits, scale set by software
block exponent             5 bits, one for each channel and one for the
                           inverse
chi2_0 accumulator         44 bits
amplitude (output)         24-bit signed, saturated
chi-square (output)        32-bit signed, saturated
lag (output)               9 bits, 0 to 511
=========================  ===================================================

Both amplitudes and the chi-square leave the block on a scale that does not
depend on the event's exponents. The amplitudes are shifted by the exponent
sum K and the winning chi-square by 2K before they saturate. A result is two
64-bit beats, with the beat number in bit 63 (Interface chapter, Event
stream).

Block floating point
~~~~~~~~~~~~~~~~~~~~

Each transform keeps one exponent, and every rank chooses its own input shift
from the peak of the previous rank's outputs:

- shift by two when the peak is at least 2^14,
- shift by one when the peak is at least 2^13,
- no shift otherwise.

The shift is added to the exponent. The copy measures the peak for the first
forward rank. The split and every inverse rank follow the same rule.

The rule bounds every output half of a forward rank, the split and an inverse
rank to at most 19,776, below 8192(1 + sqrt 2) = 19,777.2. When the input
halves are at most p in magnitude, a butterfly output half is at most p(32768
+ abs(wr) + abs(wi))/32768 before the shift. The largest abs(wr) + abs(wi) in
the twiddle table is 46,340 (W^64, at pi/4), so the gain is at most 2.4142.
With p below 2^15, the three cases of the rule give at most 32,767 x 2.4142/4,
16,383 x 2.4142/2 and 8,191 x 2.4142, and all three stay at or below 19,776
after rounding. A peak of exactly 32,768 can only appear at the inputs of
forward rank 0 (samples) and inverse rank 0 (bin stage outputs), and both
ranks use only W^0, whose gain is 2.0. The split forms each half from two
input halves and divides by two more, so its gain is the same 2.4142 and the
same bound holds. No half therefore reaches the 16-bit saturation bound, and
both the model and the RTL flag a clip as an error.

The bound assumes the twiddle table holds the expected values. The hardware
uses whatever the table holds.

Memories
--------

==================  ===============================  =========================================
instance            macro                            contents
==================  ===============================  =========================================
u_rec_buf           RM_IHPSG13_1P_512x64_c2_bm_bist  one record, written by the FIFO and read
                                                     by the copy
u_chan_buf[0..3]    RM_IHPSG13_1P_512x32_c2_bm_bist  words 0 to 255 the transform of channel
                                                     c, words 256 to 511 one bank of the
                                                     inverse
u_cov_buf[0..1]     RM_IHPSG13_1P_512x64_c2_bm_bist  Hermitian-packed inverse covariance,
                                                     two words a bin in each macro
u_tpl_buf[0..1]     RM_IHPSG13_1P_512x64_c2_bm_bist  templates A and B, two words a bin
u_twd_buf           RM_IHPSG13_1P_64x64_c2_bm_bist   W^k for k = 0 to 127, two a word
==================  ===============================  =========================================

Every macro's read data goes directly into its read register in the wrapper,
with no logic in between. The register is placed in the rows next to the
macro's data pins (see `SRAM read path`_).

Record buffer
~~~~~~~~~~~~~

=========  ===========  ==========================================
word       bits         contents
=========  ===========  ==========================================
n          16c+15:16c   sample n of channel c, as on smp_data
=========  ===========  ==========================================

The buffer holds the record being copied and the record being filled. The
copy reads in ascending order, and a record that starts during the copy
writes behind it from word 0.

Channel buffers
~~~~~~~~~~~~~~~

===========  ============  ======================================================
words        stage         contents of u_chan_buf[c]
===========  ============  ======================================================
0 to 255     copy          word bitrev8(m) holds x_c[2m] + j x_c[2m+1]
0 to 255     forward       word k holds Z_c[k] after rank 7
1 to 255     split         word k holds bin X_c[k]
0            split         X_c[0] in bits 15:0, X_c[256] in bits 31:16
256 to 511   inverse, lag  bank c of the 512 inverse points, 128 words
===========  ============  ======================================================

The inverse works in the upper halves of the four channel buffers, which the
forward transform leaves free. The bank of an inverse point is a parity
function of its index, chosen so that both operands of every butterfly, and
the two butterflies issued together, lie in four different banks. The
function and the word address within a bank are given in the Core chapter.
Inverse point 0 is written with zero by the bin stage in every event, because
its word still holds the previous event's output.

Tables
~~~~~~

==============  ===============  ===============================================
macro           words            contents
==============  ===============  ===============================================
u_cov_buf[0]    2(k-1), 2k-1     bin k: C00, C11, C22, C33, C01, C02
u_cov_buf[1]    2(k-1), 2k-1     bin k: C03, C12, C13, C23
u_tpl_buf[0]    2(k-1), 2k-1     bin k: S_a0, S_a1, S_a2, S_a3
u_tpl_buf[1]    2(k-1), 2k-1     bin k: S_b0, S_b1, S_b2, S_b3
u_twd_buf       i                W^2i in bits 31:0, W^(2i+1) in bits 63:32
==============  ===============  ===============================================

Bins run from k = 1 to 256, so every word of the 512-word tables is used. The
field order within each word is given in the Numerics chapter, and the AHB
addresses in the Interface chapter. The inverse normal matrix (M00, M01,
M11), the lag window and the shifts are held in registers.

Tables are written and read over AHB only while CTRL.ENABLE is 0 and
STATUS.BUSY is 0, because the sequencer owns the table ports while it runs. A
32-bit write changes one half of a 64-bit word through the macro's bit mask.

Record handling
---------------

A smp_start always opens a record at word 0. A record that has started but
not finished is dropped and counted as truncated when another start arrives
or rst_smp_n is asserted. A start that arrives while a complete record waits
to be copied is discarded with its samples and counted, because the sample
link has no back-pressure. Samples without a preceding start are discarded
and counted. The counters are 16 bits wide and saturate, and any write
clears them. The full state table is in the Interface chapter, Sample link.

Record buffer writes take the port ahead of copy reads, with one exception.
The copy's read of word 0 is issued before any write of a record that started
in the copy's first cycle, and that record's start waits in the FIFO until
then. The FIFO has room for the wait, which is a few cycles.

Clocks, resets and modes
------------------------

=========  =========  ===================  ===========================================
clock      period     setup uncertainty    contents
=========  =========  ===================  ===========================================
clk_core   8.70 ns    0.261 ns             processing, registers, all macros
hclk       20.0 ns    0.600 ns             AHB-Lite front end
clk_smp    50.0 ns    1.500 ns             sample capture, FIFO write side
=========  =========  ===================  ===========================================

The three clocks are asynchronous to each other. Each clock must stay within
1% of its rated frequency, and the hold-offs and reset lengths are derived for
these frequencies. Hold uncertainty is 0.050 ns. clk_core is timed at the slow
corner (1.08 V, 125 C) for setup, and hold is also checked at the fast corner.

Each clock has an active-low reset (rst_core_n, hresetn, rst_smp_n). It is
asserted asynchronously and released synchronously to its own clock, as the
AMBA 3 AHB-Lite Protocol Specification (chapter Clock and Reset) defines
HRESETn. A reset is used directly in its own domain, with recovery and
removal timed, so a port accepts a transfer in the first cycle after its reset
ends. Where a reset enters another domain it passes a two-stage reset
synchronizer and clears the bridge half there at a clock edge. The same
synchronized flag tells the local logic what to drop. No flop has its
asynchronous clear driven by another domain's reset. Synchronized FIFO
pointers and bridge requests pass two stages more than the reset flag, so a
pointer or request changed by a reset is always blocked by the flag. The
bridge address, data and response registers have no reset.

The effect of each reset is given in the Interface chapter, Resets. The
points that matter for integration are the following.

- rst_core_n drops evt_valid at once. A result being sent is lost, and the
  receiver realigns on bit 63 of the next beat.
- After rst_core_n the table contents are undefined, because the
  asynchronous reset can change a macro's address or enable inside its setup
  and hold window. CTRL.ENABLE resets to 0, and software must reload the
  tables before it sets ENABLE.
- NONSEQ and SEQ transfers get the two-cycle ERROR response for up to three
  hclk cycles after rst_core_n is released. IDLE and BUSY get a zero-wait
  OKAY.

Every reset must be held low for at least 400 ns. The need of each reset is
derived in `Reset length`_.

The modes are ``func`` and ``shift``. In shift, all three clocks run at 40 ns
(25 MHz), scan_mode and scan_en are 1, the resets are held inactive at the
ports, the clock gates are open through their test input and the SRAM enables
are held off. Every flop is scanned. There are eight chains, six on clk_core,
one on hclk and one on clk_smp. Each chain stays within one clock domain, so
no lockup latch is needed, and no chain ends on the first stage of a
synchronizer.

Floorplan
---------

The outline is an L-shaped polygon with a bounding box of about 1.4:1. The
northeast notch, 40% of the width by 40% of the height, belongs to the chip's
front-end deserializer and trigger block. It contains no rows, grid or wires
of ofp. Signals route on Metal1 to Metal5.

The macros wrap the lane array on its west and south sides, with their pin
edges facing it:

- The four channel buffers form a row along the south edge, mirrored so that
  their pins face north into the lane array.
- The covariance, template and twiddle buffers form a column along the west
  edge, mirrored in pairs so that two macros share a routing channel that
  opens east toward the lanes.
- The record buffer lies under the south edge of the notch, with the FIFO and
  capture logic at the notch's inner corner between it and the sample pins.

The AHB front end and the registers take the open part of the west arm, where
the west edge keeps a stretch free of macros for the AHB pins at the mouth of
one channel. The lag stage and output register take the southeast corner next
to the event pins. The clk_core pin lies in the gap between the two pairs of
channel buffers.

Macros are placed in R0 or MX only, because the Metal5 grid must cross their
vertical Metal4 supply pins. Halos are 40 um, except on the pin edge, where
the halo only keeps pin access clear so that the read registers can sit in
the first rows beside the pins. Shared channels are at least 120 um wide. The
exact coordinates and the scripts are given in the Floorplan chapter.

Clocking
--------

clk_core is built as a trunk from its pin to the centre of the lane array,
followed by a balanced tree down to the leaf buffers. Insertion delay must be
at most 3.0 ns and skew at most 0.6 ns, at the slow corner with the aging
derate. Skew is the spread of arrival times over every clk_core sink,
including the SRAM clock pins.

Every clock net above the leaf buffers is routed on Metal4 and Metal5 only,
apart from pin access, with a non-default rule of double width and double
spacing. Liberty's fanout limit of 8 applies to clock nets too, and clock pin
slew is held to 150 ps at the typical corner.

The SRAM clock pins are taken off the tree before it is built and joined to
it afterwards, at a point no later than the clock of their read registers.
The read register is clocked through its own clock gate, so taking the macro
clock from the gate's input lets it lead the register clock by the gate's
delay. An early SRAM clock within the skew target helps both the read path
and the hold at the SRAM inputs.

hclk and clk_smp have small local trees at their interfaces.

Power grid
----------

Standard-cell rails are on Metal1. TopMetal1 carries vertical stripes that
are also the block's supply pins (VDD and VSS), and the rails reach them
through via stacks where they cross. Metal5 carries no stripes over the
standard cells, because pdngen could not place Metal5 stripes along the rails
(PDN-0179), so Metal5 is used only by the SRAM grids below and by signals.
TopMetal2 is left to the chip.

Every SRAM gets its own macro grid of Metal5 straps, placed from its instance
box so that a strap of each net crosses every one of its supply bands. This
matters for the twiddle macro, whose VDDARRAY! band is only 18.9 um tall and
would be missed by a regular stripe pitch. Global connects tie VDD! and
VDDARRAY! to VDD and VSS! to VSS, because the platform's default patterns do
not match these pins.

Static IR drop must be at most 3% per rail, measured from the feed points
where the chip's TopMetal2 straps cross the TopMetal1 pins. The feed pitch
and the share of the drop between the block and the chip are given in the
Integration chapter. Stripe widths and pitches are set from that budget at
the power of the testbench workload, leaving Metal5 tracks for signals over
the macros.

Grade change
------------

The long-life grade tightens the installed kit and never loosens it. A script
applied at build time writes a changed copy of the kit's views under build/,
and it fails on any change that would loosen a value.

=====================================  =========================================
item                                   value
=====================================  =========================================
late derate, cell and net delays,      1.134 (5% OCV and 8% aging)
slow corner
max transition, data nets              0.6 ns
max transition, clock nets             0.35 ns
clock nets above the leaf buffers      Metal4 and Metal5 only, double width and
                                       double spacing
=====================================  =========================================

The constraints of each mode read the same values. The clock routing report
on the routed database lists every clock net segment above the leaf buffers
with its layer and width, and it must show no exception.

Sizes and margins
-----------------

Lane count
~~~~~~~~~~

A 16x16 multiplier in sg13g2 takes about 1,300 cells, since the library has
no full-adder cell, so four lanes are expected near 38,000 to 42,000 cells.
The design is synthesized at LANES = 2 and LANES = 4, and the cost of a lane
is the difference of the two counts divided by two, without ABC buffers,
clock tree, hold or tie cells. LANES is then set to the value whose count
comes nearest 32,000 instances, among the lane counts whose event takes at
most 11,000 cycles. From the schedule above these are 3 and 4, because two
lanes need 11,863 cycles.

The syntheses (runs/synthesis.rst) gave 42,678 instances at two lanes and
58,980 at four, so a lane costs about 8,150 instances and every lane count
lies well above the planned 32,000. Three lanes come nearest, and LANES is 3.
The size check of sign-off allows at most 1.5 times the planned cells
(48,000 instances). It fails, because the three-lane netlist with the
repairs after freeze has 56,891 synthesized instances, 1.78 times the plan.
The testbench measures 10,767 cycles an event at three lanes, 2.1% inside
the limit.

Outline
~~~~~~~

Utilization is the standard-cell and macro area of the synthesized netlist
over the L-shaped core area, and it starts at 52%. The macro area is fixed.

=====================================  ================================  ==============
item                                   calculation                       area
=====================================  ================================  ==============
five 512x64 macros                     5 x 784.48 x 191.34 um            0.750 mm2
four 512x32 macros                     4 x 416.64 x 191.34 um            0.319 mm2
one 64x64 macro                        784.48 x 64.36 um                 0.050 mm2
standard cells (estimate)              32,000 x 18.75 um2                0.600 mm2
core area                              1.720 mm2 / 0.52                  3.307 mm2
bounding box                           3.307 mm2 / (1 - 0.4 x 0.4)       3.937 mm2
=====================================  ================================  ==============

At 1.4:1 the bounding box is about 2,350 um by 1,680 um, and the notch about
940 um by 670 um. A script derives the outline from the current netlist at
every synthesis. The outline is fixed at RTL freeze from the frozen,
scan-ready netlist at the chosen LANES.

RTL freeze is declared on the RTL of commit 7608132 (LANES = 3), which
carries the one change after the first freeze on commit ae96010 (see `RTL
change after freeze`_), and the frozen RTL is repaired on commit 53984c4
(see `Repairs after freeze`_). The outline in flow/ofp/outline_frozen.tcl comes from
the netlist of ae96010 and is kept. After freeze, an RTL change needs a
reason from a report, a review or a failing test.

RTL change after freeze
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off report of run 2026-12-23-capscale is the reason for one RTL
change after freeze. Its setup report at the slow corner (func, 1.134 late
derate, extracted wires) reads::

    Startpoint: u_fft_addr.cycle[1]$_DFFE_PN0P_
    Endpoint: u_bfp.inv_pending[1]$_DFF_PN0_
                                       10.2836   data arrival time
                                        9.9944   data required time
                                       -0.2891   slack (VIOLATED)

Two endpoints miss (u_bfp.inv_pending[1] and [0]) at the 8.70 ns period.
The path runs for about 30 logic levels from the cycle counter of
ofp_fft_addr through the channel buffer write multiplexer, the peak
comparators, the OR over the channels and the collect gate.

=======================  ===================================================
module                   change
=======================  ===================================================
ofp_fft_addr             compares every source register of the channel
                         buffer writes instead of the write data, registers
                         the flags with the source of each write and
                         selects them on chan_write_flags
ofp_bfp                  takes chan_write_flags and registers the collect
                         condition of the write cycle beside them
ofp_sram_512x64,         hold the macro enable off while scan_mode is 1,
ofp_sram_512x32,         which makes scan_mode the test mode input that the
ofp_sram_64x64           Interface chapter (Modes) and ofp_shift.sdc give
=======================  ===================================================

The flags of a write join the peak in the same cycle as before, so every
exponent, shift and result is unchanged and the last writes before a latch
or clear land in the same block. The lane carry tree is not changed. A
version that summed the lanes' carry-save rows a cycle ahead of the P
registers was bit-exact in all bench runs, but its path from the first
multiply stage into the tree placed at -0.524 ns against -0.321 ns for the
existing tree, and it added about 10,500 um2 of cells.

The figures below come from ``make test`` and ``make place check`` on the
changed RTL, against the same targets on the freeze commit. The worst
placed path after the change runs from u_fft_addr.cycle[0] to the inputs of
u_chan_buf[0]. The path into ofp_bfp keeps about three quarters of its cells
(the source decode, the flag select, the OR over the channels and the
exponent add) but no longer the write multiplexer or the comparators.

=========================================  ===============  ===============
figure                                     before           after
=========================================  ===============  ===============
bench_event_cycles (workload run)          10,767           10,767
last butterfly write after first read      7 / 7 cycles     7 / 7 cycles
placed setup WNS, func, slow corner        -0.80 ns         -0.40 ns
worst path from u_fft_addr to u_bfp        -0.804 ns,       +2.257 ns,
                                           33 cells         25 cells
starting utilization                       51.99%           52.09%
=========================================  ===============  ===============

The butterfly cycles are those of the schedule (forward / inverse), which
the change does not touch, and the butterfly check of ofp_fft_addr (at most
8 cycles) held in all twelve bench runs.

Repairs after freeze
~~~~~~~~~~~~~~~~~~~~

Four faults of the frozen RTL, each shown by a failing test, are repaired on
commits d7b6ed0, 53984c4 and a5b915c. The outline is kept.

=======================  ===================================================
module                   change
=======================  ===================================================
ofp_fft_addr,            W^0 and W^128 are exact (Numerics, Twiddles). The
ofp_lane_array,          twiddle index marks them, the operand selector
ofp_lane                 feeds -2^15 and negates every product, and the
                         lane has a fourth negate input for its first
                         product. Reason: the lag sweep of the model's
                         accuracy test (Model, Accuracy), template A at
                         20,000 counts up to 0.223% low
ofp_regs                 bridge_rdata and bridge_error have no reset.
                         Reason: a core reset in the last two hclk cycles
                         of an access ended it OKAY with 0 (bench)
ofp_lag, ofp             EXPONENTS shows exponents registered with the
                         result. Reason: reads between two results showed
                         the running event (bench)
ofp_lane, ofp_bin_ctrl   the butterflies, the split and the exponent
                         alignment round a tie to odd (Numerics, rno).
                         Reason: round-half-up's bias at the exact W^0 and
                         W^128 summed at output 0 of the inverse, and a
                         template-B pulse at lag 511 gave lag 0 (model
                         tests test_template_b_at_every_lag and
                         test_template_b_at_last_lag, bench case last_lag)
=======================  ===================================================

The event cycles (10,767) are unchanged, and the synthesized netlist grows
from 56,570 to 57,603 instances (56,891 before the tie rounding).

Routing channels
~~~~~~~~~~~~~~~~

Two macros that share a channel place 128 read registers in it
(sg13g2_sdfrbpq_1, 63.5 um2 each) together with the delay cells for the hold
of about 280 macro inputs. At up to two sg13g2_dlygate4sd3_1 (16.3 um2) an
input, this is about 17,000 um2. With 40 um halos on both sides, a 100 um
channel would leave a 20 um strip of rows (15,700 um2), which these cells
alone would overfill. With the halo on the pin edge reduced to pin access, a
120 um channel along a 784 um macro gives about 94,000 um2, which leaves most
of the channel for the buses.

SRAM read path
~~~~~~~~~~~~~~

The read path runs from the macro clock through the macro to its read
register. The clock-to-output time is taken from the kit's Liberty at
slow_1p08V_125C with a clock slew of 0.35 ns (the clock transition limit) and
10 fF of load. The setup is the largest of sg13g2_sdfrbp_1 and
sg13g2_sdfrbpq_1 at the D pin for data slews up to 0.15 ns and clock slews of
0.15 to 0.35 ns (0.35 ns). The macro clock and the register clock are
assumed to arrive together.

========================================  ===========  ===========  ===========
term (ns)                                 512x64       512x32       64x64
========================================  ===========  ===========  ===========
clock period                                    8.700        8.700        8.700
less setup uncertainty                          0.261        0.261        0.261
less scan flop setup                            0.350        0.350        0.350
time available                                  8.089        8.089        8.089
clock to output, Liberty                        6.529        6.494        5.287
clock to output with the 1.134 derate           7.404        7.365        5.995
margin                                          0.685        0.724        2.094
========================================  ===========  ===========  ===========

The margin of the 512-word macros is smaller than the 0.6 ns skew target. A
macro whose clock arrived 0.6 ns after its read register's clock would keep
only 0.085 ns, which is why the macro clock must not arrive later than the
register clock, and why no logic may sit between the macro and the register.
The clock gate in front of the read register adds to the margin, and is not
counted here.

The SRAM inputs need up to 0.64 ns of hold at the fast corner (fast_1p32V_m55C
views, which serve the fast corner) and up to 1.38 ns at the slow corner.
These are the largest Liberty entries, on the address pins. About a thousand
macro input pins therefore take delay cells, and the cell estimate includes
them.

Clock insertion
~~~~~~~~~~~~~~~

With about 6,000 clk_core sinks (an estimate until synthesis) and a fanout
of at most 8, the tree needs five levels below the trunk. An sg13g2_buf_8
driving 8 buffers and their wire takes about 0.27 ns at the slow corner, or
0.31 ns with the derate. Five levels take 1.55 ns, and the trunk from the
south edge to the lane array, the input buffer and the clock gates add about
1 ns, for an estimated insertion delay of 2.6 ns against the 3.0 ns target.

Reset length
~~~~~~~~~~~~

A reset that enters another domain must last until that domain has seen its
flag and until every pointer or request that the reset changed has passed
the four receiving stages while the flag still blocks it. The flag asserts
within two receiving cycles and stays asserted at least one receiving cycle
after the release. The changed values arrive within four receiving cycles.
A reset is therefore long enough when it lasts four cycles of the slowest
clock that it enters.

==========  ==============================================  ===========  =========
reset       cleared across the boundary                     clock        minimum
==========  ==============================================  ===========  =========
rst_core_n  FIFO write pointer and sample discard, bridge   clk_smp      200 ns
            request and response state
hresetn     bridge request at clk_core, plus up to 10       clk_core     122 ns
            cycles for an access in progress to finish
rst_smp_n   FIFO read side and record state                 clk_core     35 ns
==========  ==============================================  ===========  =========

A bridge access in the core must finish within ten clk_core cycles. The
Interface chapter sets one minimum of 400 ns (eight clk_smp cycles) for every
reset, which is twice the longest figure above. After rst_core_n ends,
ERROR is returned for up to three hclk cycles and samples are discarded for
up to three clk_smp cycles, the two synchronizer stages and one cycle of
sampling uncertainty.

IR budget
~~~~~~~~~

The block's share of the static drop is 3% per rail, which is 36 mV at the
1.20 V typical supply where the workload power is computed. It is counted
from the feed points on the TopMetal1 pins down to the Metal1 rails of every
cell and to the supply pins of every macro. The drop of the chip grid from
its pads to the feed points adds to it, and it is budgeted in the
Integration chapter.
