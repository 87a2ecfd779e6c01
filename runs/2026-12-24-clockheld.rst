Run 2026-12-24-clockheld
========================

The second development run of the clock-first route (doc/routing.rst, Clock
nets first and Held wires), aimed at release 1.2. It takes up the two faults
that stopped run 2026-12-24-clockfirst: the route stage's crash with the ruled
nets held, and the 128 ruled nets that lost their wires in the grt stage.
Everything before the clock tree is that of release 1.1 (run
2026-12-24-detour).

This run is not a release and did not reach the ECO. Its build from an empty
folder at commit 41ff0d7 ran the kit to the global route stage at one commit
and stopped in the route stage on DRT-0218. The route stage of the head,
which routes the signals in one detailed route with the ruled nets held, ran
as a trial on that build's 5_1_grt.odb (see The route of the signals).
Sign-off, the ECO, the views and the own checks of ``make signoff`` did not
run. Release 1.2 still needs ``make signoff SIGNOFF_FLAGS=--record`` from an
empty folder at one commit.

How it was built
----------------

Each build is ``make views`` in a clean clone of the commit with an empty
build folder; the clone of 41ff0d7 is built at one commit from the kit on.

=======  =================================================================
commit   what the build did
=======  =================================================================
fc60534  kit to 5_1_grt from an empty folder at 12 threads; the route stage
         ran without crash and stopped on its own check after the first
         route of the ruled nets (see below)
41ff0d7  kit to 5_1_grt from an empty folder at 14 threads, every stage at
         this commit; the route stage stopped on DRT-0218 in its second
         detailed route (see below)
=======  =================================================================

The route stage's crash
-----------------------

The crash of run 2026-12-24-clockfirst was taken up on that run's
5_1_grt.odb, in four OpenROAD sessions side by side, each with a detailed
route of two passes (-droute_end_iter 1); runs/2026-12-24-clockheld/trials.txt
holds their lines, the scripts are not committed.

=====  ==============================================  =============================
trial  before the detailed route                       end
=====  ==============================================  =============================
A      1,052 ruled nets held, global route loaded      aborted after the route
       from the database (as the route stage)          ("out of memory", signal 6)
C      global route run again in the session, then     signal 11 in
       the nets held                                   odb::dbITerm::setAccessPoint
D      the 7,526 access points in the database         routed, exit 0
       destroyed, then the nets held
B      no net held                                     stopped by hand once D ended
=====  ==============================================  =============================

The guess of the last record, that the route stage crashed because it loaded
its global route from the database, is wrong (trial C). Destroying the access
points that the clock stage's detailed route wrote is the one difference
between A and D. The probable mechanism, which was not read in the router's
source, is that the grt stage's resizer sized and moved cells after those
access points were written, and the router's write-back of its own then met
stale ones. The route of the ruled nets and the signals (route_clock_first, from ba175a3
route_with_ruled_held) now destroys the
stored access points before it routes (drop_access_points in
flow/lib/route.tcl), in the route stage and the ECO alike; the detailed
router computes its access points again in every session in any case. Commits fc60534 and 41ff0d7 also ran the global route again in the route
stage's session; commit ba175a3 no longer does, since trial C shows that it
does not bear on the crash.

The lost wires
--------------

A listing of the ruled nets of 5_0_clock.odb and 5_1_grt.odb of run
2026-12-24-clockfirst, with each pin's instance, master and location, gave
127 ruled nets that had a wire after the clock stage and none after the grt
stage: 106 with every pin as before, 21 with a register sized from
sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2 or moved by 0.48 um. The hook that was
to take the wires of moved nets named only 2 of them, since the others had
lost their wires before it ran. The global router destroys the wire of every
net that the resizer marks dirty, whether or not its pins moved (the update of
dirty nets, GlobalRouter::updateDirtyNets in OpenROAD's
src/grt/src/GlobalRouter.cpp, read in an excerpt of its source).

The grt stage now detaches the ruled nets' wires for the time of the repair
and puts each back where the net's pins stand as before (detach_net_wires and
attach_net_wires in flow/lib/route.tcl). It fails if more ruled nets lack a
wire than before the stage plus those whose registers moved. In the build of
fc60534 the stage detached 1,179 wires, 19 nets lost theirs to moved or
resized registers, and 20 ruled nets (with clk_smp) went to the route stage
without a wire, against 128 before.

The first route of the ruled nets
---------------------------------

In the route stage of the build of fc60534 the 20 ruled nets without a wire
were routed first, alone, with 79,407 nets held (the other ruled nets with
their wires, every signal net unrouted). On Metal4 and Metal5 the router left
9 markers; the nets at them lost their wires and the pass with every layer
open left 18, at six ruled nets, which went to the signal route. The stage
then stopped on its own check: three held ruled nets were named at markers
beside the routed nets (for example clkhoist_15_net beside
clknet_leaf_37_u_lane_array.g_lane[0].u_lane.lane_clk, a Metal4 short), and
the check counted every named net that had a wire after the held wires were
put back. A held net's wire is not drawn by the route, so from commit 41ff0d7
the check runs before the held wires go back and counts only the nets that
the route drew, and the nets that lose their wires at faults are those with a
wire then.

The route of the signals
------------------------

In the build of 41ff0d7 the route stage went on to the signals after its
first route: the three nets left at faults went to the signal route, and the
second detailed route of the session, with 1,177 ruled nets held, stopped on
DRT-0218 ("Guide is not connected to design") for 1,001 signal nets, with
warnings that their pins were not covered by guides. A trial of the same
stage with a fresh global route between the two detailed routes stopped the
same way, so the guides put back on the nets held unrouted are not the cause.
The probable cause, not read in the router's source, is that those nets had
been special in the session's first detailed route and the router kept that
view of them into its second. The one detailed route of
trial D above, with no route before it in the session, had routed. Commit
ba175a3 therefore routes the ruled nets without a wire with the signals, in
one detailed route with the other ruled nets held (route_with_ruled_held), in
the route stage and the ECO. The first route of those nets alone stays in the
clock stage, where it is the only detailed route of its session.

The route stage of ba175a3 ran as a trial on the 5_1_grt.odb of the build of
41ff0d7, at 15 threads in an OpenROAD session of its own (not under make),
and the finish stage after it; runs/2026-12-24-clockheld/trial_route.txt holds
the excerpts. The stage dropped 7,526 access points, held 1,160 ruled nets,
routed the signals and the 20 ruled nets without a wire in one detailed
route with 0 markers after its antenna rounds (39 nets with antenna
violations after the first route, none after the repair), changed none of
the held nets and left no ruled net unrouted. On its database
scripts/clock_route_report.tcl reads **no exception shape** on the 721 clock
nets above the leaf level (19,237 shapes, 9,164 of them pin access), against
1,318 in release 1.1; the 20 nets routed with the signals came out without
one too. On the finish stage's extraction, setup is +0.136 ns and hold
+0.060 ns at the slow corner, hold +0.020 ns at the fast corner, so the
-0.559 ns of the grt stage's report is not on the extracted wires; 72 lines of
the electrical report are over a limit (SRAM A_BM inputs of u_cov_buf at
1.22 ns of slew, among others), which the ECO repairs. The clk_core skew is
0.628 ns with 2.213 ns of insertion (scripts/clock_report.tcl), over the
limit of 0.6 ns before the ECO; in release 1.1 the ECO did not balance the
tree again (doc/routing.rst, Fill, ECO and GDS), so the aim of 0.55 ns on the
final database needs a change of the tree or the ECO. runs/2026-12-24-clockheld/trial_route_signals.png
(scripts/zoom_picture.py on a DEF written from the trial's database) shows
the window of run 2026-12-24-clockfirst's pictures, x 1062 to 1092 um and y
698 to 750 um, with the signals routed round the held clock wires; at this
scale the clock wires are not told apart from the signals.

Figures by stage
----------------

Skew and insertion are scripts/clock_report.tcl at the slow corner, at 4_cts
on placement estimates and at 5_0_clock on the extraction of the ruled nets
alone (the leaf nets without wire parasitics, so the figure is not comparable
with an extracted full design). Both equal those of run
2026-12-24-clockfirst, whose stages up to 5_0_clock had the same inputs.

==============  ==================================  ===========  ===========
database        clock route report                  clk_core     insertion
                                                    skew
==============  ==================================  ===========  ===========
4_cts           no wires                            0.493 ns     2.226 ns
5_0_clock       1 exception: clk_smp not routed     0.572 ns     2.071 ns
                (left to the route stage)
5_2_route       0 exceptions on 721 nets (trial     -            -
                of ba175a3)
6_1_fill        not measured (trial of ba175a3)     0.628 ns     2.213 ns
==============  ==================================  ===========  ===========

The grt stage's timing
----------------------

The grt stage's report before its repair read +0.767 ns of setup and
-0.559 ns of hold at the slow corner, on the global route's estimates with
the clock stage's extraction read on top. repair_timing began at a setup WNS
of -1.047 ns and its hold repair at -0.023 ns, and the stage's report after
the repair reads +0.767 ns and -0.559 ns again. The worst hold path of that
report is the SRAM input hold at u_rec_buf A_DIN[0] from
u_async_fifo.read_pointer[0], with 1.02 ns of library hold time at the slow
corner. The resizer and the reports time the clock differently. The probable
cause, not yet tried, is that the resizer estimates each ruled clock net
that it touches from the global route, which has no route for it, and so
drops the net's wire from the clock arrivals. Release 1.1's grt stage read
-0.217 ns and +0.176 ns in the same report. The ECO, which repairs on
extracted wires, did not run.

Not done
--------

* The ECO, the views, sign-off and the own checks of ``make signoff`` did not
  run with the clock-first flow; the skew aim of 0.55 ns and the ECO's clock
  hold are unmeasured.
* Release 1.2 is not recorded.
* The grt stage's repair timing above is not mended.
