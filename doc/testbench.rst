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
in design.json, from the repository root. design.json holds at most twelve
runs, so further runs of the same bench are entries of ``[[extra_bench]]`` in
signoff/ofp.toml. Sign-off's bench check does not run them. The coverage and
mutants checks do, and the mutants check requires every run to pass with no
mutant in place, so a failing extra run fails that check. They do not count
at a release. A run passes when its last line is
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

================================================  ==========================================================
plusargs                                          checks
================================================  ==========================================================
``+test=workload``                                Case workload at the stated clock periods. Tables and
                                                  registers are loaded over AHB, every record is processed
                                                  back to back, and the throughput figure is printed.
``+test=ahb +seed=1``                             IDLE and BUSY with ahb_hsel high, register fields and
                                                  unused bits, writes to read-only registers, every wrong
                                                  size, unmapped addresses, another slave's wait states,
                                                  a full table load and read-back, half-word writes,
                                                  refused writes and reads while enabled and during an
                                                  event (the result must still match), and NONSEQ reads
                                                  and writes during rst_core_n.
``+test=records +seed=2``                         Samples without a start, a record cut by a start at
                                                  sample 300, samples after word 511, a start while a
                                                  complete record waits, and a record started while the
                                                  copy runs at the full sample rate. Counters are read
                                                  and cleared after each step.
``+test=copystart +seed=3``                       A record completes with the sequencer idle, and the next
``+test=copystart +seed=4 +period_ns=20``         start follows one sample later, so that it meets the start
``+test=copystart +seed=5 +period_ns=14``         of the copy. Five probes at different clk_smp phases, and
                                                  three clock ratios (5.75, 3.6 and 2.5 clk_core cycles a
                                                  sample).
``+test=backpressure +seed=6``                    evt_ready held low for 25,000 cycles after the first
                                                  result, then toggled at random with bursts of 20 to 400
                                                  low cycles, while records keep arriving.
``+test=resets +seed=7``                          Each reset alone in mid-traffic, and an access in the
                                                  first cycle after each reset ends.
``+test=resetmin +seed=8``                        Every reset at its minimum length of 400 ns, alone and
``+test=resetmin +seed=9 +period_ns=11.3``        together, from the start state and in mid-traffic, and
                                                  asserted in each cycle of an AHB register access and of
                                                  the last sample's crossing into clk_core. rst_core_n
                                                  swept over 0 to 440 ns after the address phase of an ID
                                                  read, a CTRL read and a refused table write.
``+test=resetrandom +seed=12``                    hresetn alone, rst_smp_n alone, rst_core_n alone and all
``+test=resetrandom +seed=13 +period_ns=11.3``    three together, each at its minimum length and at a
                                                  random moment of traffic (extra_bench). See `Resets from
                                                  a random state`_.
``+test=cases +seed=10``                          Cases pulse_pair (back to back), exponents (one record
                                                  at a time, then back to back with EXPONENTS read
                                                  throughout), fullscale, halves, copy_peaks and
                                                  last_lag (template B at lag 511).
``+test=window +seed=11``                         Cases window and window_empty, one record at a time.
================================================  ==========================================================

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

In case copy_peaks the peak of every channel lies between 8192 and 8703, on
the even samples in record 0 and on the odd samples in record 1, with noise
on the other samples. Each half of each channel then decides a first forward
shift of one on its own, between the rule's step at 8192 and the 8704 that
one inverted bit of the constant would give. Record 2 places the extremes at
8191, -8192, 16384 and -16384.

After a run or a case, the bench reads EVENT_COUNT, the three sample link
counters, EXPONENTS (against exps.hex of the last result) and STATUS. A run
that processes one record at a time checks EXPONENTS and STATUS.BIN_SAT after
every result.

Run cases then streams case exponents once more, with each record sent so that
its event starts as soon as the previous result has entered the output
register, and reads EXPONENTS back to back from the arrival of result 0 until
four reads after the last result. A read that ends before result r+1 appears
on the event stream must give line r of exps.hex, and a read that begins
after it must give line r+1. A read that spans the arrival may give either.
The case must hold two consecutive records with different exponents, because
a register that shows the running event's exponents is otherwise not seen.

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

Resets from a random state
--------------------------

Run resetrandom loads case workload, enables processing and then applies four
resets in turn: hresetn alone, rst_smp_n alone, rst_core_n alone and all three
together. Before each, traffic runs as in the workload run: records back to
back, register reads of random addresses with random gaps, and evt_ready low
in about one cycle of four. The reset is asserted at a random time 2 to 102 us
into the traffic, drawn from ``+seed``, so it meets the design in any stage of
an event, of a record and of a register access. It is held for 400 ns and
released 0.1 ns after the next rising edge of its own clock. Traffic stops at
the assertion, except that after hresetn alone the record being sent is
finished.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset
     - what must follow
   * - hresetn alone
     - A CTRL write in the first hclk cycle after the release gets OKAY, SHIFTS and CTRL read back unchanged, and every record sent before the reset gives its result.
   * - rst_smp_n alone
     - A record with smp_start in the first clk_smp cycle after the release gives its result. TRUNC_COUNT is 1 when the reset cut a record and 0 otherwise. When the last sample was at most four clk_smp cycles old it may be 0 or 1, and the record's result is then expected or not.
   * - rst_core_n alone, or all three together
     - CTRL, STATUS, SHIFTS, EVENT_COUNT, DISCARD_COUNT and NOSTART_COUNT read 0 from the fourth hclk cycle after the release, and TRUNC_COUNT reads 0 (0 or 1 with all three). The tables of another case are loaded, and its record 0 gives result number 0.

Each step ends with every result compared and the three sample link counters
at 0. A run takes about 2.5 s alone. In ``make test`` on the bench of commit
e29668f both runs passed in the coverage and mutants checks (lines 98.7%,
branches 95.9%, 28 of 30 and 18 of 20 mutants caught, the same four
survivors as before). Sign-off's gatesim check repeats every run,
resetmin's 400 ns power-up among them, from three random register states and
from all ones on the synthesized and the final netlist. That check belongs to
the full sign-off run and is not part of ``make test``.

Reset and hand-off cases
------------------------

Each case below names its run and the bench message that fails when the
design goes wrong. Runs are named as sign-off names them (``test=resets,seed=7``
for ``+test=resets +seed=7``).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - case
     - run
     - failing message
   * - rst_core_n alone in mid-traffic
     - resets (during an event, with an AHB read and write and the first samples of a record), resetrandom
     - ``AHB read during rst_core_n got no ERROR``, ``after rst_core_n during an event, CTRL`` and the other cleared registers, ``evt_valid high while rst_core_n is asserted``, and the result compare of the next record
   * - hresetn alone in mid-traffic
     - resets (during a STATUS read while an event runs), resetrandom
     - ``CTRL written in the first cycle after hresetn``, ``SHIFTS kept through hresetn``, ``during hresetn, hreadyout``
   * - rst_smp_n alone in mid-traffic
     - resets (at sample 300 while an event runs), resetrandom
     - ``after rst_smp_n at sample 300, TRUNC_COUNT`` and the result compare of the next record
   * - first AHB transfer after hresetn
     - resets, resetrandom (a CTRL write in the first hclk cycle)
     - ``AHB write at 0x0004 got ERROR, expected OKAY``, ``CTRL written in the first cycle after hresetn``
   * - first sample after rst_smp_n
     - resets, resetrandom (smp_start in the first clk_smp cycle)
     - the result compare of that record, or ``1 result(s) missing``
   * - first event read after rst_core_n
     - resets (beat 1 waiting at the reset, evt_ready high from the first clk_core cycle), resetrandom
     - ``beat 1 ... where beat 0 was due``, ``unexpected result``, and the number field of the first result after the reset
   * - every reset at 400 ns together, from the start state
     - resetmin (power-up), and scripts/reset_4state.sh from an unknown state
     - ``first access after the power-up resets``, and ``RESET4 FAIL`` in the four-state run
   * - every reset at 400 ns, alone and together, from a random state
     - resetrandom (seeds 12 and 13), gatesim in the full sign-off run
     - the register and counter messages of the table above, and the result compares
   * - hresetn in each hclk cycle of a register read and write (bridge)
     - resetmin (seeds 8 and 9)
     - ``first access after hresetn in cycle N of a read``, ``SHIFTS ... neither old nor new``
   * - rst_core_n in each hclk cycle of a register access (bridge)
     - resetmin
     - ``SHIFTS after rst_core_n in cycle N``, ``access after rst_core_n in cycle N``
   * - rst_core_n 0 to 440 ns after the address phase of an ID read, a CTRL read or a refused table write (bridge response)
     - resetmin (seeds 8 and 9)
     - ``ID read with rst_core_n 0 to 440 ns after its address phase: N of 220 ended wrongly``, and the same for the CTRL read and the refused table write
   * - rst_core_n in each of 8 clk_core cycles after a record's last sample (sample FIFO)
     - resetmin
     - ``STATUS after rst_core_n in cycle N of the last sample`` and the counters
   * - rst_smp_n in each of 7 clk_core cycles after a record's last sample (sample FIFO)
     - resetmin
     - ``TRUNC_COUNT N after rst_smp_n in cycle N`` and the result compare
   * - all three together in mid-traffic
     - resetmin, resetrandom
     - ``CTRL after all three resets`` and the other registers, and the result compare
   * - sustained workload
     - workload
     - the result compare, the ``workload end`` counters, and sign-off's goals check on bench_event_cycles

After rst_core_n the Interface chapter allows ERROR for three hclk cycles and
the discarding of samples for three clk_smp cycles, so the first register
access after it is made in the fourth hclk cycle and the first record starts
in the fourth clk_smp cycle.

Run resetmin also asserts rst_core_n alone at an offset after the hclk edge
that samples the address phase of a single access, with every reset released
and the bus idle before it. Access k is cut 2k ns plus a fraction of 2 ns
drawn from ``+seed`` after its address phase, for k = 0 to 219, so the 220
accesses of each kind span 0 to 440 ns. The kinds are a read of ID, a read of
CTRL and a table write. CTRL is written with 1 before the last two, because
each reset clears it, so the table write is refused. Every access must end
with the two-cycle ERROR or with its own response, which is ID 0x4F465031,
CTRL 1 with OKAY, and ERROR for the table write. The offsets that matter are
the two hclk cycles before the edge at which the acknowledge is seen (120 to
160 ns at the default clocks). hclk sees the reset two edges late there, so it
still takes the answer that the core gave before the reset.

The design has no event FIFO. The event stream is driven in clk_core by the
output register and the skid stage of beat 1, so no reset crosses a clock
there. Its cases are rst_core_n with beat 1 waiting (run resets) and
rst_core_n at random moments, some of which fall in a result transfer (run
resetrandom). The reset is not stepped through each cycle of the hand-off from
the lag stage into the output register.

The workload run streams the eight records of case workload and prints
``FIGURE event_cycles``, which sign-off reads as bench_event_cycles and holds
to at most 11,000 cycles in its goals check. The configuration has no
``[power]`` section, so sign-off's power check takes its activity from the
run named workload.

Design review
-------------

The runs and checks below cover the rows of the design review table (Design
review chapter). Rows without a bench run are covered by the checks named.

=====  =============================================  ====================================================
row    bench run                                      failing check
=====  =============================================  ====================================================
R1     every run, with the RTL assertion of the       the assertion in ofp_lane_array, which fails the
       lane array; model tests                        run; model tests test_fullscale_square_wave and the
                                                      others of the row
R2     cases (pulse_pair back to back)                result compare of pulse_pair record 1;
                                                      scripts/reset_4state.sh (``evt_data``)
R3     resets, resetrandom                            ``CTRL written in the first cycle after hresetn``,
                                                      the result compare of the record started in the
                                                      first clk_smp cycle
R4     records (start at sample 300), resets          ``record cut at sample 300 ... TRUNC_COUNT``,
       (rst_smp_n at sample 300), resetrandom         ``after rst_smp_n at sample 300, TRUNC_COUNT``,
                                                      ``twenty samples without a start, NOSTART_COUNT``
R5     resetmin (seeds 8 and 9)                       the messages of the crossing rows above; sign-off's
                                                      crossings check on the final netlist
R6     ahb                                            ``IDLE with ahb_hsel high did not get a zero-wait
                                                      OKAY``, ``AHB ... during rst_core_n got no ERROR``
R7     none                                           scripts/check_floorplan.tcl in CI; sign-off's
                                                      macros and grid checks
R8     records (record started during the copy)       result compare of records 2 and 4; the FIFO
                                                      high-water mark is not visible to the bench
R9     workload                                       ``FIGURE event_cycles`` in sign-off's goals check;
                                                      scripts/check_floorplan.tcl for utilization
R10    none                                           scripts/check_floorplan.tcl in CI
R11    every run, with the RTL assertions of          the assertions in ofp_fft_addr on the four channel
       ofp_fft_addr                                   buffers, which fail the run; the other macros have
                                                      no such assertion
R12    none                                           model tests test_exact_template_match,
                                                      test_chi2_0_without_overflow,
                                                      test_chi2_0_worst_case_fits
R13    none                                           scripts/sram_paths.tcl in ``make signoff``
                                                      (a report) and sign-off's slack check
R14    ahb                                            ``AHB write at ... got OKAY, expected ERROR``,
                                                      ``SHIFTS after refused writes``, the table
                                                      read-back and the result compare
R15    copystart (seeds 3, 4 and 5)                   result compare of the waiting record and of the
                                                      record written behind the copy
R16    resetmin, resetrandom                          the crossing messages above and the result compare
                                                      of the record after each reset
R17    cases (exponents)                              result compare, ``EXPONENTS after case exponents``;
                                                      model tests test_exponent_invariance and
                                                      test_exponents_case_is_exact
R18    resets, resetmin, resetrandom (another case    result compare of the first record after the reset
       loaded after each core reset)
R19    backpressure, resets                           ``evt_data changed ... while not taken``,
                                                      ``beat 1 ... where beat 0 was due``
R20    workload                                       goals check on bench_event_cycles
=====  =============================================  ====================================================

Checks seen to fail
-------------------

Run resetrandom was built once more, outside the repository, on a copy of the
RTL in which rst_core_n leaves WHITEN_SHIFT (SHIFTS bits 5:0) unchanged. Seed
12 then failed twice and passed on the unchanged RTL.

=============================  =================================================================
RTL                            run test=resetrandom,seed=12
=============================  =================================================================
as committed                   ``BENCH PASS``, 6 results checked, 2.4 s
WHITEN_SHIFT not reset         ``SHIFTS after rst_core_n: read 0x000c gave 0x0000000c, expected
                               0x00000000`` and the same after all three resets
=============================  =================================================================

The access sweep of run resetmin and the streamed exponents of run cases were
also built on the RTL of commit 343ec99, and run with that commit's cases.
There bridge_rdata and bridge_error were cleared by rst_core_n, and EXPONENTS
showed the block exponent unit directly. Every other check of the three runs
passed.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - RTL of commit 343ec99
     - RTL of commit 1721ab3
   * - test=resetmin,seed=8
     - ``ID read with rst_core_n 0 to 440 ns after its address phase: 20 of 220 ended wrongly, from 120.0 to 158.8 ns, the first with OKAY with 0x00000000``, and 20 of 220 for the CTRL read and for the refused table write
     - ``BENCH PASS``, 60 ID reads, 60 CTRL reads and 220 table writes ended with ERROR
   * - test=resetmin,seed=9,period_ns=11.3
     - 19, 20 and 20 of 220 ended OKAY with 0x00000000, from 120.1 to 193.4 ns
     - ``BENCH PASS``, 76, 67 and 220 ended with ERROR
   * - test=cases,seed=10
     - ``EXPONENTS between results 0 and 1 of case exponents streamed: 239 of 469 reads wrong, the first 0x00000007 at 47.8 us before result 1, expected 0x00000206``, and 240 of 467 between results 1 and 2
     - ``BENCH PASS``, 940 reads

Misses
------

The bench holds scan_mode at 0, so it does not see the SRAM enables held off
in scan. Every SRAM wrapper holds its macro enable off while scan_mode is 1,
and the capture check of the scan bench (``make scan_capture``, Checks
chapter), which CI runs on the placed database, covers the capture cycles.

The following are not tested by the bench:

- rst_core_n stepped through each cycle of a result's hand-off from the lag
  stage into the output register,
- all three resets together in each cycle of a crossing,
- the resetrandom runs at a release of sign-off, which counts only the runs
  of design.json.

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
- rst_core_n during an AHB access may end it with ERROR or with the access's
  own response, but it must end.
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
as survivors, since the sign-off proof does not settle them. Each argument
is written out by hand and is not a proof.

================================================  ==============================================
mutant                                            reason
================================================  ==============================================
ofp_lane_array.sv:279, saturated value 0x7fef     The input 0x8000 (-32768) never reaches the
instead of 0x7fff                                 negation of the split.
ofp_lane.sv:130, bit 18 of the carry row          The rounding constant, 2^(14+s) - 1 with s at
rows_im[126] of lane 1 inverted in x & z          most 4 (shift and split), never has bit 18
                                                  set.
ofp_lag.sv:259, chain_valid[10] stuck at 1 for    The extra updates of best_lag never meet a
best_lag                                          chi-square below the best.
ofp_sram_512x64.sv:23, !write stuck at 1 in       The copy never takes a word that the record
read_access of u_rec_buf                          buffer returned for a write.
================================================  ==============================================

The fifth survivor of earlier draws, ofp_fft_addr.sv:194 (mode == MODE_INV
stuck at 1 in inv_done: rank 8 is reached only in the inverse), is proved
equivalent in the draw of release 1.3's sign-off (mutant 100).

The draw after the RTL change also left ofp_fft_addr.sv:545 (8192 read as
8704 in the flags of the copy words, mutant 20) alive, because no case had a
peak between 8192 and 8703 in the channel and half that the mutated compare
reads. Case copy_peaks was added for it, and run test=cases,seed=10 now
fails on it with ``copy_peaks record 1: expected 002501a8d1fea999
800000d42a6b000b ..., seen 002501a8abfea9a8 800000d42bed000b``.

=====================================  =====================  =====================  =====================
run                                    ``make test``,         ``make test``,         ``make signoff``,
                                       commit b349104         commit 0fa4a18         commit 2b0f182
=====================================  =====================  =====================  =====================
mutants caught, all                    26 of 30 (86.7%)       27 of 30 (90.0%)       27 of 30 (90.0%)
mutants caught, control                18 of 20 (90.0%)       18 of 20 (90.0%)       19 of 20 (95.0%)
survivors                              4, 15, 20, 30, 92,     4, 15, 30, 92, 100     4, 15, 31, 92 (13, 21
                                       100                                           and 100 proved
                                                                                     equivalent)
lines / branches covered               98.7% / 96.0%          98.7% / 96.0%          98.9% / 96.2%
=====================================  =====================  =====================  =====================

The survivors of commit 2b0f182 (run 2026-12-26-tieodd) are the four
mutants of the table above.

Split negation
~~~~~~~~~~~~~~

Let P be the peak of rank 7's outputs of a channel and s = s(P). E2 and O2
have halves of at most 2P. With the expected twiddle table and the exact
W^0, ``|W|`` is at most 2^15, so the halves of T / 2^15 are at most ``|O2|``,
which is at most 2 sqrt(2) P. Every half of V is then at most
(2 + 2 sqrt(2)) P / 2^(1+s) plus rounding. The shift rule keeps P / 2^s at
or below 8192, so ``|V|`` stays below 19,778. Any other table contents give halves of T / 2^15 of at most
4P, because each twiddle half is at most 2^15 in magnitude, and ``|V|``
stays below 24,578. The input 0x8000 of the saturating negation is not reached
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

Record buffer read enable
~~~~~~~~~~~~~~~~~~~~~~~~~

With the mutant, u_rec_buf asserts A_REN in every write cycle as well as in
every read. The macro then writes through, so its output takes the written
word and the wrapper's read register loads it one cycle later. The write
itself is unchanged, and so are the contents of the array.

In any cycle the record buffer port serves either a record write or a copy
read, never both, because copy_read is copying and not write_word. The copy
takes rdata only when copy_valid is 1, exactly two cycles after its own
read, and the read register loads the macro output of that read at the edge
that starts this cycle. A written word reaches the register two cycles after
the write cycle, when copy_valid is 0 because that cycle held no read. The
next copy read loads the register again before its own copy_valid cycle, so
the copy takes the same words with and without the mutant. This holds for
the read of word 0 that precedes the write of word 0 of a record started in
the copy's first cycle. Nothing else reads rec_buf_rdata, and scan_mode
holds the macro off in both cases.

Runs records, copystart and workload write records during the copy, and
every run passes with the mutant in place. The RTL has no scan chains. On the scanned netlist a capture cycle after a
record write could load the written word from the macro output into a
chain, which the mutants check does not cover.
