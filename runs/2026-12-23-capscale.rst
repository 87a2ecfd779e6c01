Run 2026-12-23-capscale
=======================

Flow of commit 18ce855, RTL of the freeze commit ae96010, three lanes. The
flow now gives its estimates and every SPEF it reads sign-off's corner
capacitance spread (12% more at the slow corner, 12% less at the fast one,
flow/lib/common.tcl); the ECO no longer rebalances clk_core and puts a buffer
ahead of hclk port registers that come more than 0.5 ns before the mean
arrival. ``make signoff THREADS=8`` ran as a whole from a clean clone of
18ce855 in an empty build folder: 127 minutes to GDS and the hand-off views,
then sign-off and the own checks (figures below). The sign-off figures are
those of ``signoff run signoff/ofp.toml --record --out build/ofp/signoff_rec``
on the same build, which wrote runs/signoff.csv. The picture
(2026-12-23-capscale.png, scripts/layout_picture.py on final.def) shows the
final database.

Why the spread
--------------

Run 2026-12-23-reroute read -0.045 ns of setup in the flow and -0.295 ns at
sign-off on the same wires. Sign-off's SPEF of the slow corner carries
``*C_UNIT 1.12 PF`` (its reading of the kit's nominal extraction rules at RC
max); the flow read the nominal SPEF. Timed with the flow's own SPEF scaled
so, run 2026-12-23-reroute's filled database went from -0.005 to -0.397 ns. A
check of via resistance (the platform's 2 Ohm against the technology LEF's
20 Ohm) changed no extracted figure, and was left out.

Flow figures
------------

Slow corner with the 1.134 late derate and the 1.12 capacitance scale; the
flow's own timing.

==============================  ===========================================
step                            figure
==============================  ===========================================
placement (5 min)               WNS -0.80 ns, TNS -10.6 ns
clock tree (4 min)              setup -0.721 ns after the tree's repair,
                                fast hold +0.033 ns; skew 0.515 ns,
                                insertion 2.224 ns (estimate,
                                scripts/clock_report.tcl)
global route (24 min)           overflow 0, 46 marker edges; setup -1.212 ns
                                before the repair, -0.790 ns after
detailed route (29 min)         0 markers
6_1_fill.odb, extracted         setup -0.758 ns, fast hold -0.114 ns, 137
                                electrical misses
ECO, final.odb (61 min)         setup -0.477 ns, fast hold +0.057 ns, 79
                                electrical misses, 0 markers; 7 leaf
                                buffers, 2 hclk port register buffers
==============================  ===========================================

The worst setup paths at every step are two: u_fft_addr.cycle to
u_bfp.inv_pending (the peak detector on the channel write data, about 30
logic levels) and the lane carry tree (u_lane_array.g_tree_carry.carry_im).

Sign-off
--------

``signoff run signoff/ofp.toml --record --out build/ofp/signoff_rec`` on the
final database (38 minutes, drc 36 of them), with signoff/pending as
committed with this run: SIGNOFF OPEN, 26 checks passed, slack, clocks and
electrical open. The sign-off inside ``make signoff`` gave the same figures;
it ended SIGNOFF FAIL only on record (the clone still held the figures of run
2026-12-23-routed) and read lock as N/A, because the clone had no locked
copy beside it.

==============  ========  ==============================================================
check           result    detail
==============  ========  ==============================================================
electrical      OPEN      68 slew pins at slow (157 in run 2026-12-23-reroute), worst
                          place39290/A 1.727 ns behind the long-wire repair buffer
                          wire47572; 7 at typical; 9 at fast, SRAM BIST inputs up to
                          0.540 ns against 0.38 ns; no capacitance or fanout miss
slack           OPEN      setup -0.289 ns on 2 endpoints (u_fft_addr.cycle[1] to
                          u_bfp.inv_pending[1]), 0.436 ns in all; hold +0.066 ns;
                          recovery, removal and output paths met
clocks          OPEN      hclk port skew 0.620 ns against 0.6 ns (1 of 89 port
                          registers, u_ahb_slave.state[0]); clock-pin slew 155.7 ps
                          against 150 ps at typical on 4 lane-2 flops
routing, lvs    PASS      no open net, no marker
drc, antenna    PASS      0 violations; antenna 1 of 1
parasitics      PASS      3 of 3
power, ir       PASS      35.26 mW on the workload, static drop 0.11%
others          PASS      lock, design, size, structure, placement, grid, equiv, bench,
                          crossings, coverage, macros, corners, gatesim, constrained,
                          exceptions, sdc, mutants (survivors 4, 30, 92, 102 as before),
                          rtl, goals
==============  ========  ==============================================================

Not judged: frozen (nothing frozen), rebuilt (no committed view), levels (no
hardened block), faults (none listed) and record, whose figures this run
wrote to runs/signoff.csv. The placed database holds 83,267 cells at 50.7%
of the core.

Own checks
----------

From ``make signoff`` in the clean clone, on its final database;
scripts/sram_paths.tcl was written after that run and run by hand on the same
database (``make signoff`` now runs it too).

===============================  ======================================================
check                            result
===============================  ======================================================
scripts/scan_shift.sh            PASS, all 8 chains flushed on the final netlist
scripts/reset_4state.sh          PASS
scripts/check_floorplan.tcl      PASS, 16 of 16 on the placed database
scripts/clock_report.tcl         PASS, skew 0.557 ns, insertion 2.222 ns (slow corner,
                                 1.134 derate, capacitance x1.12)
scripts/clock_route_report.tcl   FAIL, 985 exception shapes of 15,278 on 565 nets above
                                 the leaf level; Metal3 and Metal2 jogs of 2 to 8 um
                                 between a pin and its Metal4 landing, with their vias
scripts/sram_paths.tcl           report in 2026-12-23-capscale-sram.rpt: worst SRAM
                                 read-path setup +0.919 ns (u_cov_buf[1]) at slow, worst
                                 SRAM input hold +0.115 ns (u_chan_buf[2] A_DIN) at fast
hand-off views                   all built and checked: GDS, LEF, Liberty slow, fast and
                                 typ (a session each), SPEF, netlists, SDC func and
                                 shift, pin order
===============================  ======================================================

Of the M3 exception segments of run 2026-12-23-reroute, 112 lay within 1.5 um
of a TopMetal1 strap's via column and 255 did not, so the straps' via stacks
explain only part of the jogs.

make signoff from a clean checkout
----------------------------------

``make signoff THREADS=8`` in a clean clone of 18ce855 with an empty build
folder took 165 minutes (the last 40 beside the recorded sign-off run on the
same machine) and exited non-zero, as it must while sign-off is not PASS.
