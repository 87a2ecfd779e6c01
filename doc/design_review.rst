Design review
=============

The architecture was reviewed before design work, from the requirements and
the architecture alone, by working concrete cases through it. Every row below
is a fault that was shown with a failing case, followed by the change made to
the design and the check that covers it. R15 to R20 come from a second reading
of the revised architecture. A fault is high when it gives a wrong result or
loses data without a flag in normal operation, and medium when it appears only
at a limit, in a budget or in the physical design.

A check described as planned does not exist yet. It must cover the row
before sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A half can grow 2.414 times in one rank (twiddle at pi/4). With a shift
       of one at 2^14, a = b = 16,000 + j16,000 at W^64 gives 38,627 and
       clips. A full-scale square wave clips too (39,552).
     - high
     - Shift by two at 2^14, by one at 2^13, else none, in every forward rank,
       the split and every inverse rank. The copy measures the first peak.
       Exponents are 5 bits. The model is also checked against double
       precision.
     - Model tests test_fullscale_square_wave, test_crafted_rank3_operands,
       test_nyquist_tone, test_fullscale_tone_at_every_bin,
       test_random_records_near_full_scale and test_against_double_precision.
       RTL assertion that round and saturate never clips, active in every
       bench run.
   * - R2
     - Inverse point 0 was never written, so every lag of event N+1 carried
       q_N(0). A full-scale pulse followed by a small one was offset tenfold,
       and the first event after reset read an unwritten word.
     - high
     - The bin stage writes Z(0) = 0 in every event.
     - Bench run cases (case pulse_pair, bit-exact). scripts/reset_4state.sh,
       in which evt_data of the first event after reset is never unknown.
   * - R3
     - hresetn released at one edge and a NONSEQ write at the next was
       answered OKAY and dropped, because a reset synchronizer still held the
       front end. A smp_start in the first two clk_smp cycles after rst_smp_n
       was missed the same way.
     - high
     - Each reset is released synchronously to its own clock by the chip and
       used directly in its own domain, with recovery and removal timed.
       Synchronizers are used only where a reset enters another domain.
     - Bench run resets: each reset released on an edge and the port used in
       the next cycle (AHB write and read back, smp_start in the first
       cycle).
   * - R4
     - rst_smp_n or a new start at sample 300 left the record filling. The
       next record was spliced onto the old one without a flag, or never
       accepted until rst_core_n.
     - high
     - A start always opens a record at word 0. A partial record is dropped
       and counted as truncated on a new start or on rst_smp_n. Samples
       without a start are discarded and counted.
     - Bench runs records and resets: a start at sample 300, rst_smp_n at
       sample 300, samples without a start, each with its count and a
       bit-exact next record.
   * - R5
     - rst_smp_n cleared the FIFO read pointer 0.1 ns before a clk_core edge,
       which changed the empty flag inside the setup window of running
       registers and wrote a mixed sample. hresetn on a table write and
       rst_core_n on the FIFO write side fail the same way.
     - medium
     - No flop has its asynchronous clear driven by another domain's reset. A
       foreign reset passes a reset synchronizer and clears the bridge half
       at a clock edge.
     - Bench runs resetmin (two clock ratios) assert each reset in every
       cycle of a transfer between clocks. The netlist listing of flops
       cleared by another domain's reset is planned, and sign-off's
       crossings check judges the reset scheme after layout.
   * - R6
     - During a core reset, an IDLE transfer answered with ERROR stalls the
       other slaves' transfers and gives the CPU a bus fault for a cycle it
       never requested.
     - medium
     - NONSEQ and SEQ get the two-cycle ERROR response. IDLE and BUSY get a
       zero-wait OKAY.
     - Bench run ahb: protocol assertions, IDLE and BUSY with ahb_hsel high,
       NONSEQ read and write during rst_core_n.
   * - R7
     - Metal5 stripes at a regular 40 um pitch can miss the twiddle macro's
       VDDARRAY! band (18.9 um tall), leaving the array unpowered. The
       platform's global connects do not match VDD!, VDDARRAY! or VSS!.
     - medium
     - Each SRAM gets a macro grid placed from its instance box, so that a
       strap of each net crosses every band. Global connects are explicit.
     - scripts/check_floorplan.tcl in CI: check_power_grid on VDD and VSS and
       no SRAM supply pin without a via. Sign-off's macros and grid checks
       are planned with the routed database.
   * - R8
     - If copy reads won the record buffer port, 8 or 9 samples waited in the
       8-entry FIFO, whose full flag lags two clk_smp cycles, and samples were
       lost without a signal.
     - medium
     - FIFO writes take the port ahead of copy reads. The copy takes 625
       cycles and reads in ascending order.
     - Bench run records: a record started during the copy at the full sample
       rate, every sample of both records checked through the results. The
       bench cannot see the FIFO high-water mark. The periphery unit bench
       measured 5 of 8 entries.
   * - R9
     - An outline fixed from a first synthesis at four lanes (38,000 to 42,000
       cells) gives 48.8% utilization after a move to three lanes. At three
       lanes the bin stage takes 10 cycles a bin, not 4/3 of 7.
     - medium
     - Synthesis at LANES = 2 and 4 gives the lane cost, and LANES is chosen
       from it. A script derives the outline at every synthesis and it is
       fixed at RTL freeze. The bin stage takes 256 x ceil(28/LANES) + 16
       cycles.
     - runs/synthesis.rst gives both syntheses by module. The CI floorplan
       check reports utilization of the L core and holds 52 +/- 0.5% once the
       outline is frozen. FIGURE event_cycles at three lanes.
   * - R10
     - Read registers cannot be placed near the pins behind a 40 um halo, and a
       100 um channel shared by two macros leaves 20 um of rows for 128 read
       registers with their ties and hold cells (69% full before the clock
       tree).
     - medium
     - On the pin edge the halo only keeps pin access clear. Read registers
       sit in the first rows beside the pins. Shared channels are at least
       120 um wide.
     - scripts/check_floorplan.tcl in CI: each read register's distance to
       its DOUT pin (worst 22.2 um) and the row fill of each shared channel.
       Overflow at the channel mouths is judged at global route.
   * - R11
     - With two reads then two writes on one port, results ready seven or
       eight cycles after the first read land on the next butterfly's read
       slot or wait until cycle 11. In the inverse an even read-to-write
       distance collides.
     - medium
     - The twiddled operand is read first, and the forward writes come six
       and seven cycles after the first read. The inverse uses an odd
       distance of seven.
     - RTL assertions, active in every bench run, that no SRAM port gets two
       requests in one cycle and that every forward and inverse butterfly
       writes at most eight cycles after its first read.
   * - R12
     - The inverse counts bins 1 to 255 twice and bin 256 once, so a chi2_0
       summed once per bin makes an exact match read about -chi2_0. chi2_0
       and q^T a carried different exponents, chi2_0 can reach 2^41 and
       overflow 40 bits, and chi2(t) can fall below zero.
     - medium
     - chi2_0 is weighted as the inverse counts bins, held on the scale of
       q^T a and accumulated in 44 bits. The best-lag compares are signed.
     - Model tests test_exact_template_match, test_chi2_0_without_overflow
       and test_chi2_0_worst_case_fits.
   * - R13
     - The derated clock-to-output of a 512-word macro is about 7.4 ns, which
       leaves under 0.1 ns when the macro clock is 0.6 ns later than its read
       register's. SRAM input hold needs delay cells on about a thousand pins
       that no budget counted.
     - medium
     - SRAM clock pins join the tree no later than their read registers.
       Delay cells are counted in the cell budget.
     - Placed SRAM read-path slack is reported after placement. Routed
       reports of every SRAM read path and SRAM input hold path at both
       corners are planned.
   * - R14
     - Clearing ENABLE does not stop an event already in its bin stage, so a
       table write mixes old and new tables. MINV and the lag window span
       several registers and are not written atomically.
     - medium
     - Table, SHIFTS, LAG_WINDOW and MINV writes are accepted only while
       ENABLE is 0 and the sequencer is idle. Otherwise they get ERROR and
       change nothing.
     - Bench run ahb: a table word, SHIFTS and MINV written during an event
       get ERROR, the contents are unchanged and the result equals the
       model's.
   * - R15
     - A record that started as the copy started overwrote word 0 before the
       copy read it.
     - high
     - The copy's read of word 0 is issued before any write of a record that
       started in the copy's first cycle. The start waits in the FIFO.
     - Bench runs copystart at three clk_core periods move a new start across
       the start of a copy, and every result is bit-exact. No probe has been
       seen to land the start before the copy began.
   * - R16
     - A reset changed a FIFO pointer before the other domain saw the reset
       flag, so a stale slot stored as word 511 completed a record that should
       have been truncated. hresetn cleared the bridge address while the core
       acted on a synchronized request.
     - high
     - Synchronized pointers and requests pass two receiving stages more than
       the reset flag, which blocks them. The bridge address and data
       registers have no reset.
     - Bench runs resetmin assert each reset in every cycle of a transfer
       between clocks. Zero-delay simulation does not show metastability.
   * - R17
     - Only the amplitudes carried the exponent sum, so the chi-square was
       output on a scale that changed from event to event.
     - medium
     - The winning chi-square is shifted by twice the exponent sum and
       saturated. The double-precision check covers the final amplitudes and
       chi-square.
     - Model tests test_exponent_invariance and test_exponents_case_is_exact,
       and bench case exponents in run cases.
   * - R18
     - An asynchronous core reset can corrupt stored tables, because the SRAM
       address and enable change inside the macro's setup and hold window.
     - medium
     - rst_core_n leaves the table contents undefined and resets ENABLE to 0,
       so software must reload the tables before it enables processing.
     - Bench runs load another case's tables after a core reset and check
       its results. The bench cannot reach inside the macros to corrupt
       them, which is a limit of the test.
   * - R19
     - The result did not fit one 64-bit beat, and the stream had no framing.
     - high
     - A result is two beats, with the beat number in bit 63.
     - Bench run backpressure (evt_ready low for 25,000 cycles, then random)
       and run resets (core reset during a result transfer).
   * - R20
     - The rule for choosing LANES could select two lanes, which take 11,863
       cycles an event against the limit of 11,000.
     - medium
     - LANES is chosen nearest 32,000 instances only among lane counts whose
       event takes at most 11,000 cycles (3 and 4).
     - runs/synthesis.rst and FIGURE event_cycles: 10,767 cycles at three
       lanes, 9,993 at four and 11,799 at two.

Some lesser points were settled in the specification without a change to the
architecture. They are the twiddle W^0 (exactly 1), the packing of the
result beats, the width and saturation of the sample link counters, evt_valid
when rst_core_n is asserted during a transfer, and the number of hclk cycles
after a core reset during which ERROR is still returned.
