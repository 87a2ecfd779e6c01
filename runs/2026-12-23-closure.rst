Run 2026-12-23-closure
======================

The first full run with the RTL of the freeze commit 7608132 (peak flags
registered at their sources, SRAMs held off by scan_mode), the platform's
standard-cell Liberty (runs/2026-12-23-libraries.rst), the clock tree of
runs/2026-12-23-clock.rst and the tie cells, slew margin and incremental ECO
of runs/2026-12-23-slew.rst. It ran in two steps, each in a clean clone of
the repository:

- Run r1: ``make finish THREADS=8`` at commit 8692cc4 in an empty build folder, then ``make gds
  handoff`` and ``make signoff`` at commit 1a4b58c, whose changes after
  8692cc4 touch only the ECO stage, so every earlier stage was skipped on its
  content hash. The sign-off of ``make signoff`` ran on this build.
- Run r2: the ECO of commit 361c73f on r1's 6_1_fill.odb (build copied with
  its stamps, every earlier stage skipped), then GDS and the views, and
  ``signoff run --record`` at commit fc1d34b, which holds this build's views.

Stage times of r1 at 8 threads: 8 minutes to placement, 5 for the clock tree,
13 for global route, 34 for detailed route, 1 for fill and 21 for the ECO.

Flow figures
------------

Slow corner with the 1.134 late derate and the 1.12 capacitance scale, fast
corner hold, from build/ofp/reports/*_timing_summary.rpt and
*_electrical.rpt.

==============================  =============  =============  ===========
step                            slow setup     fast hold      electrical
==============================  =============  =============  ===========
placement                       -0.13 ns                      51
clock tree (estimate)           -0.022 ns      -0.028 ns      45
global route                    -0.181 ns      +0.029 ns      43
6_1_fill.odb, extracted         +0.216 ns      -0.013 ns      87
r1 final.odb (ECO 1a4b58c)      +0.263 ns      -0.034 ns      59
r2 final.odb (ECO 361c73f)      +0.241 ns      +0.041 ns      9
==============================  =============  =============  ===========

The placed setup of -0.13 ns compares with -0.80 ns in run 2026-12-23-capscale
(kit Liberty, RTL of ae96010) and -0.40 ns for the new RTL on the kit
Liberty. Global route had no overflow, the route stage no marker.

Sign-off of r1
--------------

``make signoff`` on r1 ended SIGNOFF FAIL with 22 checks passed::

    FAIL  routing      fail opens: 118 of 80289 signal nets open: clk_smp (clkbuf_0_clk_smp/A
                       on Metal1 at 1196.450 1362.895 um does not reach port clk_smp), hclk ...
    FAIL  parasitics   118 of 80287 loaded nets have no or partial parasitics
    FAIL  lvs          118 opens: clkhoist_14_net is in 2 pieces, ...
    FAIL  drc          M4.b 2, M4.d 76, M5.d 133 (Min. Metal4/Metal5 area)
    FAIL  slack        nothing fails under the pending row ofp:slack: remove the row
    FAIL  clocks       nothing fails under the pending row ofp:clocks: remove the row
    ERROR rebuilt      there is no file build/ofp/handoff/ofp_*.lib
    FAIL  record       setup_slack_ns: 0.26282, recorded as -0.28913
    OPEN  electrical   58 pins over; worst _88756_/A 2.018 ns (at most 0.6)

Setup (+0.263 ns at slow in func) and hold (+0.021 ns, shift mode) are met
in every mode and corner, and every clock item passes: the hclk port skew
and the typical clock-pin slew that run 2026-12-23-capscale missed are now
within their limits. Power is 35.4 mW and the IR check passes.

Two causes account for every other failure.

Clock nets redrawn in part. All 118 open or partially extracted nets are
double-width clock nets above the leaves whose pins the ECO did not change.
Compared with 6_1_fill.odb, every one has the same pins at the same places and
a different wire length: the detailed router of the incremental ECO, working
around the changed nets, rerouted parts of them and left each in two pieces
without a marker of its own. The Min_Area markers lie on the same nets. The
slow Liberty view refused the SPEF for the same reason (``ofp_slow.spef misses
the parasitics of nets with loads``), so no Liberty model was written and the
rebuilt check had nothing to compare. Fix (commit 361c73f): the ECO records
the wire length of every net with a non-default rule before it changes
anything, and after the detailed route each such net whose wire changed loses
its wire and is routed again whole, for up to two rounds.

scan_mode. Since the RTL holds the SRAM enables off with scan_mode, the port
reaches 46 pins. The func SDC holds it at 0, and the resizer leaves a constant
net alone, so the net stayed unbuffered at 2.02 ns of slew; 46 of the 58 slew
pins are on it. Fix: the ECO frees scan_mode with scan_en for its repair
(commit 361c73f), and the place, clock and global-route stages do the same
(commit 5b9e09e, not yet run).

The slack and clocks rows of signoff/pending were stale and are removed, and
runs/signoff.csv now holds this run's figures.

Own checks on r1: scan shift and the scan_mode capture check pass on the
final netlist, the four-state reset and the floorplan check pass, the SRAM
read setup is +0.736 ns at slow and the SRAM input hold +0.135 ns at fast.
scripts/clock_report.tcl read 0.798 ns of clk_core skew and 2.157 ns of
insertion; its extracted arrivals rest on the open clock nets, so the skew
figure is not a measure of the tree. The clock routing report counts 1,656
exception shapes (1,169 on 5_2_route.odb, before the ECO).

Sign-off of r2
--------------

On r2's final.odb the flow's own session finds 0 partially annotated
drivers (118 on r1). The ECO repaired 154 nets on the SPEF, put in 551 hold
buffers, repaired 163 nets again on placement estimates (among them scan_mode)
and routed 3,110 changed nets. After its detailed route, all 1,180 nets with
the clock rule read another wire length and were routed again whole, in both
rounds; the second round would have been needed only for nets that the first
redrew again, so the length comparison flags more than it should, which cost
about 20 minutes.

``signoff run signoff/ofp.toml --record --out build/ofp/signoff_rec`` at
commit fc1d34b (the views of this build under views/, signoff/pending as
committed with it) on r2's build, 38 minutes, wrote runs/signoff.csv:

==============  ========  ==============================================================
check           result    detail
==============  ========  ==============================================================
routing, lvs    PASS      no open net, no marker (118 opens in r1)
parasitics      PASS      every loaded net annotated
slack           PASS      setup +0.241 ns, hold +0.087 ns, every mode and corner
clocks          PASS      hclk port skew and typical clock-pin slew within limits
electrical      OPEN      8 pins at slow, 2 at typical, 2 at fast; worst
                          u_tpl_buf[0].u_macro/A_DIN[24] 0.856 ns against 0.595 ns
rebuilt         PASS      views/ofp.lef and views/ofp_*.lib equal the build's
power, ir       PASS      35.7 mW at the workload's activity; IR drop 0.118% on VDD,
                          0.081% on VSS
drc             PASS      no violation of the kit's deck (211 Metal4/Metal5 markers in r1)
verdict         OPEN      SIGNOFF OPEN, 29 checks passed, electrical open
==============  ========  ==============================================================

Own checks on r2: scan shift and capture pass on the final netlist, the SRAM
read setup is +0.738 ns at slow and the SRAM input hold +0.128 ns at fast.
scripts/clock_report.tcl reads 0.701 ns of clk_core skew (over 0.6 ns) and
2.262 ns of insertion, and the clock routing report 1,628 exception shapes.
The floorplan check and the four-state reset ran on r1's placed database and
in CI and pass.

Before and after
----------------

==================================  ==================  ==================
figure                              run capscale        closure r2
==================================  ==================  ==================
setup, sign-off                     -0.289 ns           +0.241 ns
hold, sign-off                      +0.066 ns           +0.087 ns
slew pins slow / typ / fast         68 / 7 / 9          8 / 2 / 2
hclk port skew                      0.620 ns (over)     passed
clock-pin slew, typical             155.7 ps (over)     passed
clk_core skew, own report           0.557 ns            0.701 ns (over)
clock routing exceptions            985                 1,628
ECO stage                           61 min, full route  49 min, changed
                                                        nets and redraws
==================================  ==================  ==================

Not run on this database: ``make analyses``, and a ``make signoff`` from a
clean checkout of the current commit, whose place, clock and global-route
stages free scan_mode too (commit 5b9e09e).

Next
----

The slew misses lie on SRAM inputs whose limit is the SRAM Liberty's 0.595 ns
rather than the grade's 0.6 ns, at the far end of repair-buffer chains from
the core across the west column. The clk_core skew rose when the ECO routed
every clock net again; a comparison that flags only nets whose pieces changed
(the shapes, not the length) would keep most of the tree's wires. The clock
routing exceptions need a cause per class beyond the strap columns.

