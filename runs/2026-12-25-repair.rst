Run 2026-12-25-repair
=====================

The layout of the RTL repairs after freeze, aimed at release 1.2. It did not
reach a final database: the ECO stopped in its probe round, and sign-off, the
views and the own checks of ``make signoff`` did not run. The RTL
differs from release 1.1 (run 2026-12-24-detour, commit 7608132's RTL) in
three repairs (doc/specification.rst, Repairs after freeze): W^0 is exactly 1
in every butterfly (commit d7b6ed0), and the bridge's response registers keep
their value through rst_core_n while EXPONENTS is registered with the result
(commit 53984c4). Synthesis gives 56,891 cells against 56,570. The flow is
the clock-first route of run 2026-12-24-clockheld (doc/routing.rst, Clock
nets first and Held wires), which had not reached the ECO before, with two
changes that this run's builds called for: the clk_smp pin reaches 2 um into
the core (commit 5631991), and a route with held clock wires that leaves
markers routes the nets at them once more (commits ecd2c1b and bead264).

How it was built
----------------

Each build is ``make views THREADS=8`` in a clean clone with an empty build
folder at the commit given, and a later commit in the same clone reruns only
the stages whose inputs changed.

=======  =================================================================
commit   what the build did
=======  =================================================================
53984c4  kit to the ECO from an empty folder; cut off in the ECO's route
         when the machine stopped
67a3696  the same stage inputs as 53984c4, from an empty folder: every
         stage to the finish stage gave the same figures line for line; the
         ECO's first route left 8 markers through all 64 iterations, and the
         build was stopped (see The ECO's faults)
5631991  clk_smp pin 2 um deep, from an empty folder; the clock stage left
         no fault; the route stage's antenna round left 4 to 5 markers and
         the build was stopped
7614dd1  the route stage again, with the held routes ended after 20
         iterations and a second route of the nets at markers; the second
         route stopped on DRT-0053, and the build was stopped
64c54d6  the route stage and every later stage again, with only the clock
         trunk nets held (every earlier stage of the build of 5631991
         skipped on its content hash); route and finish passed, the ECO's
         route stopped on DRT-0206
1e930ba  the ECO again, with the ruled nets that drive sinks routed afresh;
         its route passed, and the detour repeater of its first probe
         round stopped on a multi-load net
1f0f87f  the ECO again, with such loads left out of the detour repeater;
         its first route and first probe round passed, and the route of
         the probe round stopped on the held-wire check (see The ECO's
         route)
=======  =================================================================

The machine was replaced between the build of 53984c4 and the next, so the
build of 67a3696 started from an empty folder again.

The clk_smp pin
---------------

In every build up to 67a3696 the clock stage left the clk_smp port net to
the signal route: its Metal2 pin of 0.72 um on the notch's south edge ends at
the notch's obstruction, and each Metal4 landing of a via stack on it broke
the spacing to that obstruction (six markers at (1541.1, 1084.6) um, on
Metal4 alone and again with every layer open). The signal route then drew it
with a Metal3 segment and a Via3 at x 1,339 to 1,343 um, y 1,275 um, 4 um
from the input of its root buffer clkbuf_0_clk_smp: the two exception shapes
that scripts/clock_route_report.tcl counted on the finish stage of the build
of 53984c4, both on clk_smp. A trial of the clock stage on the 4_cts.odb of
the build of 67a3696, with the pin drawn 2 um deep from the same edge, routed
all 1,179 ruled nets with no fault, and the clock route report counted no
exception shape on its database. Commit 5631991 draws the pin so
(deepen_pin in flow/lib/floorplan.tcl); the clock stage of its build left no
fault and deferred no net.

Markers beside held wires
-------------------------

With every ruled net held, two routes left markers that no iteration
removed:

* the ECO of the build of 67a3696: 8 markers on Metal2 at three places,
  shorts and spacing between net40756, net41283 and
  u_lane_array.g_lane[1].u_lane.part_lo[50] and the leaf nets
  clknet_leaf_91, clknet_leaf_16 and clknet_leaf_47 of the lanes' trees,
  from the fifth iteration to the 64th; the build was stopped there;
* the route stage of the builds of 5631991 and 7614dd1: 4 to 8 markers, shorts and cut
  shorts on Metal2 and Via1 between net32476 and clknet_leaf_212_clk_core,
  in the route of the first antenna round, from the fifth iteration on.

In each case a cell that antenna repair or the ECO's legalizer had put
beside a held wire needed the place of that wire, and the router cannot
move a held wire. A trial of the ECO on the 6_1_fill.odb of the build of
67a3696, at 6 threads, repeated the floor (4 markers from the fifth
iteration) and was stopped. The build of 7614dd1 routed the nets at the
markers once more with their wires taken off, in the same session; that
second detailed route stopped on DRT-0053 ("updateGCWorker cannot find frNet
in DRWorker").

Every net at these markers drives sinks as well as clock stages. The clock
routing rule binds only the nets that drive clock stages and no sink, so
commit 64c54d6 holds only those 723 trunk nets; the 458 other ruled nets are
routed with the signals around their wires, as leaves are. Its route stage
reached no marker by the seventh iteration and after each antenna round.

The ECO's route
---------------

In the ECO of the build of 64c54d6 the detailed router routed around the
clock stage's wires of the ruled nets that drive sinks, which it was free to
redraw, and its end check stopped on DRT-0206: 40 of them, among them
clknet_leaf_11_clk_core, had pins that their wires no longer reached (for
that net a Metal4 stub and a via stack down to the CLK pin of
u_lag.lag_w1[29], cut off from the rest of the wire). From commit 1e930ba
these 438 nets lose their wires before the ECO's route and are routed with
the signals on their guides; that route reached no marker by its fifth
iteration.

The first probe round of that ECO found no net without full parasitics and
13 pins over a limit, and the detour repeater (doc/routing.rst, step of the
ECO) put its first repeater on net47176 (2,569 um routed over 791 um of
span, to a template SRAM data pin) and then stopped on net47199, whose
decoded wire did not join the pin of an SRAM pin diode among its loads to
the driver. This was the first net with several loads that the procedure
met. From commit 1f0f87f such a load is left out of the choice, and a net
with none left gets no repeater. In the ECO of 1f0f87f the repeater left out
loads of three nets (net47199 twice, net47173 once, an SRAM data pin) and put
one repeater on net47176. The probable cause of the parts, not tried, is that
wire_segments in flow/lib/eco.tcl starts each branch after a JUNCTION op at
its next point, so the branch's first segment from the junction is lost; a
two-pin net has no junction.

The probe round's route then held 702 trunk nets and routed 26 ruled nets
with the signals, and on putting the held wires back the stage stopped on its
own check: u_async_fifo.g_entry[1].entry_clk "was routed while it was held".
That net had been routed with the signals in the ECO's first route, as one of
the 614, and was a held trunk net in the second. Why the router gave a held
(special) net a wire has not been found. The ECO therefore has no final
database, and the stages after it did not run.

Stages of the build
-------------------

Figures of the stages from the logs and reports of the build, slack in ns at
the slow corner with the 1.134 late derate; the reports of the global route
stage are estimates.

=======================  ===========================================================
stage                    figures
=======================  ===========================================================
synthesis                56,891 cells (56,570 in release 1.1)
floorplan                52.21% starting utilization of the L core, outline frozen;
                         scripts/check_floorplan.tcl 16 passed
place                    setup WNS -0.65, TNS -6.54
cts                      setup -0.151, hold -0.023 at slow and -0.049 at fast
clock_route              1,181 ruled nets routed on Metal4 and Metal5, no fault, none
                         deferred
grt                      overflow 0; 24 ruled nets lose their wires to moved or resized
                         registers; report after the stage: setup +0.753, hold -0.496
                         at slow and -0.196 at fast
route                    723 trunk nets held; no marker; scripts/clock_route_report.tcl
                         on 5_2_route.odb: 719 nets above the leaf level, no
                         exception shape
finish (extracted)       setup -0.303 (two SRAM data pins of u_chan_buf[0] from
                         u_bin_ctrl.z_bin[0]), hold +0.157 at slow and -0.001 at
                         fast; 74 electrical VIOLATED lines; scripts/clock_report.tcl:
                         clk_core insertion 2.170 ns, skew 0.599 ns
ECO, before its route    537 tie cells put back beside their loads, 5 stages ahead of
                         early SRAM clocks, 530 hold buffers; 176 ruled nets changed
                         and lose their wires, and with the 438 that drive sinks
                         614 are routed with the signals; 572 trunk nets stay held
=======================  ===========================================================

runs/2026-12-25-repair.png shows the route stage's database (5_2_route.odb
of the build of 64c54d6, written to DEF and drawn by
scripts/layout_picture.py). runs/2026-12-25-repair/clock_route.txt and
clock.txt hold the summaries of the clock route report on that database and
of the clock report on the finish stage's extraction.

Clock routing
-------------

=================================  ==================  ==================
figure                             release 1.1         this run
=================================  ==================  ==================
clock nets above the leaf level    715                 719
exception shapes, route stage      1,124 (run 2026-    0
                                   12-24-release)
exception shapes, final database   1,318               no final database
ruled nets deferred by the clock   1 (clk_smp, from    0
stage                              run 2026-12-24-
                                   clockfirst on)
clk_core skew / insertion at the   0.533 ns registers  0.599 / 2.170 ns
finish stage's extraction          alone
=================================  ==================  ==================

The ECO changes clock stages (5 stages ahead of early SRAM clocks, hold
buffers and legalization beside the tree), and the trunk nets that it
changes are routed with the signals, so exception shapes may come back in
the ECO even where the route stage has none; the count after the ECO has not
been measured.

Not run or not checked
----------------------

The ECO has no final database, so the GDS, the hand-off views, ``make
signoff`` (sign-off with the long-life grade, the scan shift and capture on
the final netlist, the four-state reset, the SRAM path report and the own
clock reports on final.odb) and ``make analyses`` did not run. Release 1.2
is not recorded, and runs/signoff.csv is that of release 1.1. The figures
above come from the stage logs and reports and from the project's own
scripts run by hand on the stage databases. The builds of 67a3696 and
5631991, and the trial of the ECO, were stopped by hand once the cause of
their faults was read; the build of 53984c4 ended when the machine stopped.
