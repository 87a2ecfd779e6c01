Testbench
=========

The testbench ``ofp_tb`` (tb/ofp_tb.sv) drives the ports of ``ofp`` and checks
every result against the reference model. It knows the design only through
the Interface and Numerics chapters. It does not reach inside the design,
override parameters, use DPI or write files. The model's expected results
are read with ``$readmemh`` from the case folders under tests/cases, whose
format is given in the Model chapter.

A run is chosen with ``+test=NAME``. Sign-off builds the bench with Verilator
(``--binary --timing``) and runs it once for each entry of ``bench.plusargs``
in design.json, from the repository root. A run passes when its last line is
``BENCH PASS``. Every failed check prints one line that starts with
``BENCH FAIL`` and gives the time, the run and what differed.

Clocks and options
------------------

clk_core runs at ``+period_ns`` (8.70 ns by default), hclk at ``+hclk_ns``
(20 ns) and clk_smp at ``+smp_ns`` (50 ns). A run that sets ``+period_ns``
itself keeps its own value, because the first matching plusarg is taken.
Each clock starts at a random phase drawn from ``+seed``. A run fails when it
has no verdict after ``+watchdog_cycles`` clk_core cycles (500,000).

Every input has a defined value from time 0. The three resets start high and
fall 1 ps later, so that every asynchronous clear sees an edge. scan_en, scan_mode and scan_in
are held at 0. evt_ready is high except where a run applies back-pressure.
The bench models a bus with one master and this slave, so ahb_hready
follows ahb_hreadyout during this slave's data phase and is high otherwise.
The master issues pipelined transfers, with the next address phase driven
during the current data phase.

Inputs change 0.1 ns after the clock edge that launches them. Verilator lets
a nonblocking drive made at an edge reach the flops of that same edge, so
driving exactly at the edge would shift every transfer by one cycle.

Runs
----

============================================  ==========================================================
plusargs                                      checks
============================================  ==========================================================
``+test=workload``                            Case workload at the stated clock periods. Tables and
                                              registers are loaded over AHB, every record is processed
                                              back to back, and the throughput figure is printed.
``+test=ahb +seed=1``                         IDLE and BUSY with ahb_hsel high, register fields and
                                              unused bits, writes to read-only registers, every wrong
                                              size, unmapped addresses, another slave's wait states,
                                              a full table load and read-back, half-word writes,
                                              refused writes and reads while enabled and during an
                                              event (the result must still match), and NONSEQ reads
                                              and writes during rst_core_n.
``+test=records +seed=2``                     Samples without a start, a record cut by a start at
                                              sample 300, samples after word 511, a start while a
                                              complete record waits, and a record started while the
                                              copy runs at the full sample rate. Counters are read
                                              and cleared after each step.
``+test=copystart +seed=3``                   A record completes with the sequencer idle, and the next
``+test=copystart +seed=4 +period_ns=20``     start follows one sample later, so that it meets the start
``+test=copystart +seed=5 +period_ns=14``     of the copy. Five probes at different clk_smp phases, and
                                              three clock ratios (5.75, 3.6 and 2.5 clk_core cycles a
                                              sample).
``+test=backpressure +seed=6``                evt_ready held low for 25,000 cycles after the first
                                              result, then toggled at random with bursts of 20 to 400
                                              low cycles, while records keep arriving.
``+test=resets +seed=7``                      Each reset alone in mid-traffic, and an access in the
                                              first cycle after each reset ends.
``+test=resetmin +seed=8``                    Every reset at its minimum length of 400 ns, alone and
``+test=resetmin +seed=9 +period_ns=11.3``    together, from the start state and in mid-traffic, and
                                              asserted in each cycle of an AHB register access and of
                                              the last sample's crossing into clk_core.
``+test=cases +seed=10``                      Cases pulse_pair (back to back), exponents (one record
                                              at a time), fullscale and halves.
``+test=window +seed=11``                     Cases window and window_empty, one record at a time.
============================================  ==========================================================

The copy start runs keep at least two clk_core cycles to a sample. At a
higher sample rate the record written behind the copy takes the record buffer
port so often that it overtakes the copy and overwrites words not yet read,
which the design does not have to handle at its stated clocks (a run at
31 ns, 1.6 cycles a sample, fails in this way).

After each core reset the bench reloads the tables. Every case of the model
uses the same tables, so the reload cannot show that new contents are used.
The bench changes the case instead, so that other registers and records
follow the reset.

Result checks
-------------

The bench keeps a queue of expected results, each taken from expected.hex of
the case in use. Every result received on the event stream is compared bit
for bit with the head of the queue, except the number field, which must equal
the bench's own count of results since the last core reset. A result that
arrives with the queue empty, or a queue that is not empty when a run waits
for it, is a failure.

In case exponents, record 2 must equal record 0 and so must their expected
results, apart from the number, so a state carried from one event into the
next is seen as a mismatch.

In case halves only the real halves of channel 2 reach 2^14 in the copy
(even samples at +24000 and -24000, odd samples of noise), so the shift of
two for its first rank must come from a real half alone.

After a run or a case, the bench reads EVENT_COUNT, the three sample link
counters, EXPONENTS (against exps.hex of the last result) and STATUS. A run
that processes one record at a time checks EXPONENTS and STATUS.BIN_SAT after
every result.

Assertions
----------

The following are checked in every cycle of every run.

=========================================  ====================================================
signal                                     rule
=========================================  ====================================================
evt_valid, evt_data                        While evt_valid is high and evt_ready low, both hold
                                           at the next edge.
evt_data[63]                               Beats alternate 0, 1, starting with 0 after every
                                           core reset.
evt_valid                                  Low while rst_core_n is low, and low within 10 ps of
                                           its assertion.
ahb_hreadyout, ahb_hresp                   The data phase of IDLE or BUSY with ahb_hsel high ends
                                           at once with OKAY.
ahb_hreadyout, ahb_hresp                   ERROR takes two cycles, hreadyout low with hresp high,
                                           then both high.
ahb_hreadyout, ahb_hresp                   High and low while hresetn is low, as AHB-Lite
                                           requires.
ahb_hrdata                                 Sampled only at the edge that ends a read data phase.
ahb data phase                             Ends within 2,000 hclk cycles.
=========================================  ====================================================

Throughput figure
-----------------

The workload run loads case workload and streams its records (eight in the
present case). Record k is sent once the first beat of result k-2 has
appeared, plus 40 clk_smp cycles, so that it starts during the copy of record
k-1. Record k is then complete about 3,200 clk_core cycles after event k-1
has started, long before that event ends, so the sequencer always finds a
complete record waiting. evt_ready is held high.

The bench notes the clk_core cycle in which beat 0 of each result is taken.
``FIGURE event_cycles N`` is the mean distance between consecutive beats 0,
that is the cycles from the first to the last beat 0 divided by the number of
results less one. Sign-off reads it as bench_event_cycles, and its limit is
11,000 cycles.

Outcomes left open
------------------

Where the Interface chapter leaves an outcome open, the bench accepts each
allowed one and prints which it saw.

- A start that arrives before the copy of a waiting record has begun
  discards its record (DISCARD_COUNT 1). If it arrives in or after the copy's
  first cycle it is written behind the copy and its result must match. The
  copy start probes accept either, but the waiting record's own result must
  always match.
- rst_smp_n asserted while the last sample of a record crosses into clk_core
  either completes the record, whose result must then match, or drops it with
  TRUNC_COUNT 1.
- hresetn during a register write leaves the old or the new value.
- rst_core_n during an AHB access may end it with OKAY or ERROR, but it must
  end.
- When all three resets are asserted together during a partial record,
  TRUNC_COUNT may read 0 or 1 afterwards.
- A write to ID, STATUS, EVENT_COUNT or EXPONENTS may get either response,
  but must change nothing.

Limits
------

The bench sees only the ports. It cannot report the FIFO high-water mark,
and it cannot corrupt the macros to show that a core reset leaves the tables
undefined. An RC counter increment in the same cycle as its clearing write is
not aimed at, because the increment time is not visible at the ports.

Surviving mutants
-----------------

The mutants below change no output for any legal input. They stay listed
as survivors, since the sign-off proof does not settle them.

================================================  ==============================================
mutant                                            reason
================================================  ==============================================
ofp_lane_array.sv:266, saturated value 0x7fef     The input 0x8000 (-32768) never reaches the
instead of 0x7fff                                 negation of the split.
ofp_lane.sv:125, bit 18 of the carry row          The rounding constant never has bit 18 set.
rows_im[126] of lane 1 inverted in x & z
ofp_lag.sv:257, chain_valid[10] stuck at 1 for    The extra updates of best_lag never meet a
best_lag                                          chi-square below the best.
ofp_fft_addr.sv:181, mode == MODE_INV stuck at 1  Rank 8 is reached only in the inverse.
in inv_done
================================================  ==============================================

Two further mutants survive the draw of the RTL change after freeze, and no
argument is given for them. Both point at inputs that the testbench does not
reach.

================================================  ==============================================
mutant                                            missing stimulus
================================================  ==============================================
ofp_fft_addr.sv:545, 8192 read as 8704 in the     no copied sample half lies between 8192 and
flag of the copy words                            8703 while deciding the first forward shift
ofp_sram_512x64.sv:23, !write stuck at 1 in       a record buffer read that would show a
read_access of u_rec_buf                          read during a write (set aside before the
                                                  change)
================================================  ==============================================

Split negation
~~~~~~~~~~~~~~

Let P be the peak of rank 7's outputs of a channel and s = s(P). E2 and O2
have halves of at most 2P. With the expected twiddle table |W| stays below
2^15, so the halves of T / 2^15 are at most |O2|, which is at most
2 sqrt(2) P. Every half of V is then at most (2 + 2 sqrt(2)) P / 2^(1+s)
plus rounding. The shift rule keeps P / 2^s at or below 8192, so |V| stays
below 19,778. Any other table contents give halves of T / 2^15 of at most
4P, because each twiddle half is at most 2^15 in magnitude, and |V| stays
below 24,578. The input 0x8000 of the saturating negation is not reached
in either case.

Lane carry row
~~~~~~~~~~~~~~

The mutated term is the AND of carry row 108 to 143 of the imaginary
product with the rounding constant, at bit 18. The rounding constant is
2^(14 + split + shift). The shift of a lane comes from the block
floating-point rule or is 0, so it is at most 2, and split + shift is at
most 3. Bit 18 of the constant is always 0, and the term stays 0 with or
without the inversion.

Best-lag update
~~~~~~~~~~~~~~~

With the mutant, best_lag takes compare_index in every cycle in which
best_empty is set or chi2_now is strictly below best_chi2, while the other
registers of the comparison still wait for chain_valid[10]. Before the
first valid compare this loads LAG_LO, which the first valid compare loads
again. After the scan the lanes keep running on the last word read from
each bank. Lane 1 pairs every q word with the M products of that same word,
so chi2_now only shows chi2(t) for lags t of the window (the last lag, the
last lag of the best lag's bank and the best lag at its re-read). None of
these is strictly below best_chi2, so best_lag is unchanged when RESULT
takes it. Between events best_lag can change, but the next lag start sets
best_empty again and the first valid compare loads best_lag.

Inverse done
~~~~~~~~~~~~

The rank counter resets to 0 on every start. The forward transform leaves
its mode after rank 7 and the split after one pass, so rank is 8 only in
the inverse or in MODE_NONE, where cycle_last is 0. inv_done is then the
same with or without the mode term.

