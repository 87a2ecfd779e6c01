Run 2026-12-24-release
======================

The release run of the block: the RTL of the freeze commit 7608132, the flow
of runs/2026-12-23-closure.rst with scan_mode freed for the resizer in every
stage (commit 5b9e09e), and an ECO that finds broken and over-limit nets on
an extraction of its own route and delays early SRAM clocks. The machine of
the earlier runs was replaced, so every stage ran again from the committed
files.

It ran in one clean clone of the repository with an empty build folder:
``make signoff THREADS=8`` at commit 90b7d16 up to the fill stage, then the
ECO, GDS and the views at commit 016f402 (the commits between change only
the ECO stage and the documents, so every earlier stage was skipped on its
content hash), and ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at the
release commit 39ce6cf, which adds the views of this build and skipped every
stage. Three ECO starts before 016f402 were stopped and are not counted:
at 90b7d16 by hand, at 073083a on a call to a removed procedure, and at
ca61fc8 to add the SRAM clock step.

Stage times at 8 threads, with a second flow of the same size running beside
it from the global route on: 6 minutes for synthesis, 12 to placement, 6 for
the clock tree, 17 for global route, 57 for detailed route, 1 for fill and
99 for the ECO (three probe rounds), 6 for GDS and 10 for the views.

Flow figures
------------

Slow corner with the 1.134 late derate and the 1.12 capacitance scale, fast
corner hold, from build/ofp/reports/*_timing_summary.rpt and the pins marked
in *_electrical.rpt.

==============================  =============  =============  ===========
step                            slow setup     fast hold      electrical
==============================  =============  =============  ===========
placement                       -0.13 ns                      9
clock tree (estimate)           -0.049 ns      -0.028 ns      2
global route                    -0.217 ns      +0.048 ns      24
6_1_fill.odb, extracted         +0.115 ns      -0.012 ns      46
final.odb, extracted            +0.197 ns      +0.058 ns      3
==============================  =============  =============  ===========

Global route had no overflow and 7 congestion markers, the route stage and
the ECO no router marker. The placed electrical count fell from 51 in run
2026-12-23-closure to 9, since scan_mode is now freed for the resizer in
every stage (46 of its pins had 2.02 ns of slew).

Clock skew
----------

On the extracted wires of 6_1_fill.odb, scripts/clock_report.tcl reads
0.656 ns of clk_core skew against 0.6 ns::

    registers                                      5191    1.695    2.228
    u_twd_buf.u_macro/A_CLK                           1    1.572    1.572
    all clk_core sinks                             5201    1.572    2.228
    FIGURE clock_skew_ns 0.656

The registers alone spread over 0.533 ns. The SRAM clock pins come early,
u_twd_buf's by 0.12 ns ahead of the first register, because each SRAM's own
clock buffer was balanced on placement estimates and its routed feed came
out shorter. The ECO now puts up to two sg13g2_buf_2 stages ahead of the own
clock buffer of each SRAM whose clock comes more than 0.5 ns ahead of the
latest clk_core sink (flow/lib/eco.tcl, delay_early_macro_clocks)::

    u_twd_buf.u_macro: clock at 1.835 ns, 2 stages, then 1.998 ns, latest sink 2.491 ns
    u_chan_buf\[3\].u_macro: clock at 1.942 ns, 1 stages, then 2.036 ns, latest sink 2.491 ns
    5 stages put in ahead of early SRAM clocks

(The ECO's arrivals include the 0.263 ns of the port net, which the clock
report subtracts.)

Clock nets broken by the ECO's route
------------------------------------

In run 2026-12-23-closure r1 the ECO's detailed route left 118 clock nets in
two pieces without a marker, and r2 routed every ruled net again because a
comparison of wire lengths flagged all 1,180. The ECO now saves its routed
database and extracts it in a session of its own (flow/ofp/eco_probe.tcl),
then takes the wires off only the nets whose loads the extraction does not
reach, and repairs pins over a limit on that extraction::

    FIGURE eco_probe_round_0 114 nets without full parasitics, 5 pins over a limit
    [INFO RSZ-0038] Inserted 2 buffers in 5 nets.
    114 nets without full parasitics lose their wires
    FIGURE eco_probe_round_1 0 nets without full parasitics, 3 pins over a limit
    2 nets changed, 2 of them lose their wires
    FIGURE eco_probe_round_2 0 nets without full parasitics, 1 pins over a limit
    FIGURE router_violations 0

The probe's list of this run was overwritten by its later rounds. In the ECO
of commit 10a5985 beside it, round 0 listed 118 nets, among them the clk_core
and clk_smp port nets, hoisted clock-gate nets and clock leaf nets. In both
runs one reroute joined every listed net. Each round takes about
25 minutes, most of it in the detailed router's pin access and antenna
round. The pin that stays over its limit, place33776/A (0.73 ns at the slow
corner), ends a 453 um vertical net from an sg13g2_buf_8 at x 123 um in the
west column whose route carries 0.447 pF of wire, about four times its span,
around the SRAMs. repair_design on the extraction did not change that net in
the last two rounds: it sizes its repair on a Steiner estimate of the net,
which does not see the detour. A repeater at the middle of the routed path
has not been tried.

Clock routing exceptions, third attempt
---------------------------------------

The class with most exception shapes is the Metal4 landing beside the pin
(493 of 744 traced shapes in run 2026-12-23-capscale), where a signal net
holds the Metal4 tracks above a clock pin. The third attempt cut half the
Metal4 capacity of the global-routing cell at each pin of a net above the
leaves (3,769 cells), leaving out cells within one routing cell of an SRAM or
a TopMetal1 stripe, where the earlier reservation had underflowed. The
global route ran clean (no overflow, 7 congestion markers, as without the
cut), but scripts/clock_route_report.tcl on the routed databases of the same
placement and clock tree read:

==================================  ============  ============
5_2_route.odb                       without cut   with cut
==================================  ============  ============
clock nets above the leaf level     717           719
pin-access shapes                   9,400         9,482
exception shapes                    1,124         1,146
==================================  ============  ============

The cut did not lower the count, so the detailed router's choice of access
point and landing, and not the global route's Metal4 capacity, sets these
jogs. The change was not kept in the flow; it ran in a clone of its own
(commit a72c31d) with the stages up to the clock tree copied from this run.
Three attempts have now missed this class: the Metal4 reservation of run
2026-12-23-clock, the stripe clearance of the clock stage, and this cut.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at 39ce6cf ended::

    SIGNOFF OPEN ofp (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record
    OPEN  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst place33776/A 0.7284 ns (at most 0.6)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst place33776/A 0.7284 ns (at most 0.6)
    PASS  drc          3 of 3 items passed, 3873 s

==============  ========  ==============================================================
check           result    figure
==============  ========  ==============================================================
slack           PASS      setup +0.197 ns (func, slow), hold +0.095 ns (fast), every mode
                          and corner
clocks          PASS      22 of 22 items
routing, lvs,   PASS      no open, no short, no marker of the kit's deck
drc, antenna
parasitics      PASS      every loaded net annotated
electrical      OPEN      1 pin at slow (place33776/A 0.728 ns), none at typical and fast
rebuilt         PASS      views/ofp.lef and views/ofp_*.lib equal the build's
power, ir       PASS      35.66 mW at the workload's activity; IR drop 0.119% on VDD,
                          0.078% on VSS
coverage        PASS      98.7% lines, 96.0% branches
mutants         PASS      27 of 30 and 18 of 20 control caught
verdict         OPEN      SIGNOFF OPEN, 29 checks passed, electrical open
==============  ========  ==============================================================

The DRC deck took 65 minutes, with a CI run on a clean clone beside it for
its first half hour.

Own checks
----------

The own checks of ``make signoff`` on the same build: scan shift through all
eight chains and the capture cycles with scan_mode at 1 (no SRAM enable at 1
on 4,414 edges) pass on the final netlist, the four-state reset simulation
and scripts/check_floorplan.tcl (52.09% starting utilization) pass, the SRAM
read setup is +0.686 ns at slow and the SRAM input hold +0.138 ns at fast.
scripts/clock_report.tcl reads 2.284 ns of clk_core insertion and 0.597 ns of
skew, within 0.6 ns. scripts/clock_route_report.tcl counts 1,321 exception
shapes and fails, so ``make signoff`` fails (76 minutes in all). ``make analyses`` on this build wrote the excerpts in
runs/2026-12-24-release/: clock routing, skew and insertion, power and IR of
the sign-off run, SRAM paths at slow and fast, the best-lag loop (+2.030 ns)
and the butterfly paths at the slow corner with the aging derate (read to
multiplier register +3.871 ns, write to the SRAM +4.299 ns), and the scan
shift.

Before and after
----------------

==================================  ==================  ==================
figure                              run 2026-12-23-     this run
                                    closure r2
==================================  ==================  ==================
setup, sign-off                     +0.241 ns           +0.197 ns
hold, sign-off                      +0.087 ns           +0.095 ns
slew pins slow / typ / fast         8 / 2 / 2           1 / 0 / 0
clk_core skew, own report           0.701 ns (over)     0.597 ns
clk_core insertion, own report      2.262 ns            2.284 ns
clock routing exceptions            1,628               1,321
nets routed again after the ECO     1,180 (every ruled  114 (unjoined)
                                    net), twice
power at the workload               35.7 mW             35.66 mW
IR drop VDD / VSS                   0.118% / 0.081%     0.119% / 0.078%
==================================  ==================  ==================

Not run or not checked
----------------------

The lane carry tree was not split, since setup is met without it. The
remaining slew pin was not given a repeater by hand, and the clock routing
exceptions have no fix; both stay in signoff/pending. ``signoff run
--release`` was not run, because the verdict is OPEN. The own clock report
passes by 3 ps, so a later ECO that touches the clock tree must read it
again.
