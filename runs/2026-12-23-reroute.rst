Run 2026-12-23-reroute
======================

Flow of commit 10dfb12 (calibrated clock wire estimate, clock stage spreading,
repair on the global route, ECO with a fresh route of the whole design), RTL
of the freeze commit ae96010, three lanes. Built from the kit onward with
``make eco gds THREADS=8`` in a fresh build folder (87 minutes), then
``signoff run signoff/ofp.toml`` on its final database. The picture
(2026-12-23-reroute.png, scripts/layout_picture.py on final.def) shows the
final database.

Flow figures
------------

Slow corner with the 1.134 late derate; the flow's own timing.

==============================  ===========================================
step                            figure
==============================  ===========================================
placement                       WNS -0.27 ns, TNS -2.69 ns
clock tree, 4_cts.odb           insertion 2.248 ns, skew 0.528 ns (estimate)
after the tree's repair         setup -0.104 ns, fast hold +0.007 ns
global route                    overflow 0, 23 marker edges
before / after the grt repair   setup -0.979 / -0.378 ns; 288 slew pins / 59
detailed route                  0 markers, 26 minutes
6_1_fill.odb, extracted         setup -0.005 ns, fast hold -0.026 ns, 89
                                electrical misses, skew 0.579 ns, insertion
                                2.246 ns, 879 clock-route exception shapes
ECO (final.odb), extracted      setup -0.045 ns, fast hold -0.016 ns, 106
                                electrical misses, skew 0.667 ns, insertion
                                2.471 ns, 946 exception shapes, 0 markers
==============================  ===========================================

The calibrated clock wire estimate (flow/ofp/clock_rc.tcl) made the tree's
estimate meet extraction: 0.528 ns estimated against 0.579 ns extracted,
where the previous run read 0.465 against 0.967. The repair on the global
route brought the filled database from -0.641 ns and 360 electrical misses
(a run of the same flow without it) to -0.005 ns and 89.

The ECO balanced the tree again on the SPEF arrivals with 60 delay stages,
repaired, and routed the whole design afresh with no marker. It did not gain:
skew rose from 0.579 to 0.667 ns and setup moved from -0.005 to -0.045 ns. A
trial without the balancing (not committed) ended at setup -0.100 ns, fast
hold -0.020 ns, 89 electrical misses and skew 0.655 ns, so the fresh route
itself moves the skew by about as much as the balancing did.

Sign-off
--------

``signoff run signoff/ofp.toml --out build/ofp/signoff_A`` (35 minutes,
drc 32 of them), not with --record, so runs/signoff.csv still holds the
figures of run 2026-12-23-routed. The pending file then still listed the
rows of the previous run.

==============  ========  ==============================================================
check           result    detail
==============  ========  ==============================================================
routing         pass      no open net; failed only on its stale pending row
lvs             pass      failed only on its stale pending row
parasitics      pass      failed only on its stale pending row
drc             pass      failed only on its stale pending row
antenna         pass      failed only on its stale pending row
electrical      OPEN      157 slew pins at slow, worst SRAM A_DIN[39] 3.009 ns; no
                          capacitance miss
slack           OPEN      setup -0.295 ns on 3 lane endpoints; hold +0.065 ns;
                          recovery met
clocks          OPEN      clock-pin slew at typical passes; hclk port skew 0.626 ns
                          against 0.6 ns
record          FAIL      power 34.94 mW against 34.01 recorded
others          PASS      lock, design, size, structure, placement, equiv, bench,
                          grid, crossings, coverage, corners, macros, constrained,
                          exceptions, sdc, gatesim, power, mutants, ir, rtl, goals
==============  ========  ==============================================================

The rows of the five checks that now pass were taken out of signoff/pending
after this run; sign-off has not been run again with the new pending file.

Own checks
----------

scripts/clock_report.tcl FAIL (skew 0.667 ns); scripts/clock_route_report.tcl
FAIL (946 shapes). SRAM clock pins came 0.027 to 0.440 ns ahead of their
earliest read registers. scan_shift, the hand-off views and make signoff were
not run on this database.

make signoff from a clean checkout
----------------------------------

``make signoff THREADS=8`` ran as a whole from a clean clone of commit
32db49c in an empty build folder, in 99 minutes. It rebuilt to GDS and the
hand-off views, and ended in SIGNOFF OPEN with 21 checks passed and the misses
of run 2026-12-23-routed again (the flow is deterministic: the same figures);
scan_shift and reset_4state passed, check_floorplan passed 16 of 16, and the
clock report (skew 0.938 ns) and clock route report (1,719 shapes) failed.
