Run 2026-12-24-clockfirst
=========================

A development run of the clock-first route, aimed at release 1.2. It changes
the routing of the clock nets above the leaf level, the nets that carry the
rule clock_double: they are routed in a stage of their own after the clock
tree, alone and on Metal4 and Metal5, and their wires are held while the
signals are routed and through the ECO (doc/routing.rst, Clock nets first and
Held wires). Everything before the clock tree is that of release 1.1 (run
2026-12-24-detour).

This run is not a release and did not reach the ECO. The build from an empty
folder (``make views THREADS=14`` in a clean clone) stopped at the new stages
several times; each fix was taken up in the same build at the fixed commit,
so its stages come from several commits. It ended in the route stage, where
OpenROAD crashed (signal 11) at the end of the detailed route with the ruled
nets held. Sign-off, the ECO, the views and the own checks of ``make
signoff`` did not run. Release 1.2 still needs ``make signoff
SIGNOFF_FLAGS=--record`` from an empty folder at one commit.

How it was built
----------------

The development build was a copy of run 2026-12-24-detour's build, whose
stages up to the clock tree have the same inputs as every commit of this run;
the trials of the next section ran on its 4_cts database. The clean clone's
build started from an empty folder at each of the commits below, at 14 threads;
the first four runs were stopped by hand when a later commit changed the new
stages before they were reached.

=======  =================================================================
commit   what the build did
=======  =================================================================
2f8e0d5  stopped by hand in synthesis (the ECO's first route of changed
         clock nets was still on every layer)
c11e802  stopped by hand in the placement
427019a  stopped by hand in synthesis (a fault report naming no net would
         have stopped the clock stage)
536d2a1  kit to 5_0_clock from an empty folder; the clock stage stopped on
         six markers at the clk_smp port after its repair pass
78e0d0d  kit to 5_0_clock from an empty folder, the clk_smp port net left to
         the route stage; 5_1_grt stopped on DPL-0033 (two locked flops
         upsized in place)
c7d85f3  5_1_grt again in the same build; stopped on RSZ-3006 (a buffer at
         the D pin of a dont_touch flop)
9192d91  5_0_clock again (its library flow/lib/route.tcl changed) and
         5_1_grt in the same build, the kit to 4_cts skipped on their content
         hash; 5_2_route crashed (signal 11)
=======  =================================================================

In the development build the clock stage crashed at commit a5a9ddc and
stopped on the clk_smp faults at c11e802 (next section).

Clock nets first
----------------

The third attempt at the clock routing class (run 2026-12-24-release) found
the cause in the detailed router's choice of access point and Metal4 landing,
made while every signal net competes for the Metal2 to Metal4 tracks over the
clock pins. The mechanism was tried first on the 4_cts database of run
2026-12-24-detour, in OpenROAD sessions of a few minutes each whose scripts
are not committed; runs/2026-12-24-clockfirst/trials.txt holds their lines.

=====  ======================================================  ==========================
trial  route                                                   clock route report
=====  ======================================================  ==========================
A      ruled nets named to set_nets_to_route, every layer      634 of 1,180 nets routed:
       open                                                    the names with escaped
                                                               brackets were missed
B      all 1,180 ruled nets by grt::add_net_to_route, every    934 exception shapes on
       layer open, no other net on the field                   277 of 728 nets
C      as B, detailed_route -via_access_layer Metal4           940
D      as B, Metal4 and Metal5 the only routing layers         0, and two spacing faults
                                                               at the clk_smp port
E      the wires of A held and put back in one session         0 of 634 nets changed
F      global route of every net on the database of B          77,753 nets routed, 0 of
                                                               1,180 ruled nets changed
G      ECO of 489 signal nets on release 1.1's final           the router stopped on the
       database, ruled nets held                               held nets' guides
                                                               (DRT-0218) until they were
                                                               taken off
=====  ======================================================  ==========================

Trial B answers the question of the job: routed alone, on a field with
nothing but the power grid, the clock nets still came out with Metal2 and
Metal3 jogs, 380 Metal3 wires of 2.6 to 13.2 um (10th to 90th percentile,
median 5.0 um), 153 Metal2 wires and their vias. In the example of
runs/2026-12-24-clockfirst/trial_every_layer.png, the CLK pin of the clock
gate of u_bin_ctrl.g_y16[5] at (1073.1, 704.9) um is reached by a stack to
Metal3, a 5.96 um Metal3 wire east and a via to Metal4 at x 1079.0 um, where the
net's Metal4 trunk runs; why the router chose that over a stack at the pin
was not read from its internals. Routing the clock first is therefore
not enough by itself: the jogs are the router's own choice. With Metal4 and
Metal5 as its only routing layers (trial D), each pin was reached by a
straight stack from Metal1 (trial_metal4_metal5.png, same window), and the
report read no exception. The two faults of trial D lie at the clk_smp port,
a Metal2 pin on the notch edge whose Metal4 landing stands too near the
notch's blockage.

Trial F showed that the global router leaves routed nets alone but gives them
no wire: estimate_parasitics -global_routing put 0.000 pF of wire on
clknet_0_clk_core. The clock stage therefore writes an extraction of the
ruled nets, which the grt stage reads on top of its estimate.

Runs of the new stages failed as follows, each fixed in the next commit:

* With only the ruled nets handed to the global router, repair_antennas after
  their detailed route crashed (signal 11 in grt::GlobalRouter::addDirtyNet,
  on the nets near its diodes that the router had not loaded). The stage now
  routes every net globally and holds every other net unrouted.
* The fault at the clk_smp port stayed through a repair pass with every layer
  open that started from the net's wire on Metal4 and Metal5 (six markers at
  one place), and again after the net lost its wire (commit 536d2a1). A net
  still at a fault is now left to the route stage.
* In the grt stage, with every cell on the ruled nets locked, repair_timing
  upsized two flops in place and legalization stopped (DPL-0033, commit
  78e0d0d); with them dont_touch, repair_design stopped on a buffer at a D
  pin (RSZ-3006, commit c7d85f3). Only drivers and clock stages are locked
  now, and a ruled net whose register moves loses its wire inside the
  repair's incremental global route (commit 9192d91).
* In the route stage at 9192d91, OpenROAD crashed at the end of the first
  detailed route, in odb::dbITerm::setAccessPoint under
  drt::io::Writer::updateDbAccessPoints (trials.txt, J). The clock stage,
  whose held nets were loaded by a global route in the same session, did not
  crash there; the route stage loads the global route from the database and
  holds the ruled nets after that, which is the likely difference, not yet
  tried.

Figures by stage
----------------

Figures of the clean clone's build (commit 9192d91 from 5_0_clock on).
Skew and insertion are scripts/clock_report.tcl at the slow corner; at 4_cts
on placement estimates, at 5_0_clock on the extraction of the ruled nets alone
(leaf nets without wire parasitics, so the figure is not comparable with an
extracted full design).

==============  =============================  ======================  ===========
database        clock route report             clk_core skew           insertion
==============  =============================  ======================  ===========
4_cts           no wires                       0.493 ns                2.226 ns
5_0_clock       1 exception: clk_smp not       0.572 ns (ruled nets    2.071 ns
                routed (left to the route      only)
                stage); no shape of a
                routed net
5_1_grt         71 exceptions, all nets not    not measured            -
                routed (128 ruled nets
                without wires, see below);
                no shape of a routed net
==============  =============================  ======================  ===========

The clock stage routed 1,179 of the 1,180 ruled nets on Metal4 and Metal5
with no exception shape of the clock route report, against 1,318 shapes in
release 1.1's final database. The grt stage counted two ruled nets whose
registers legalization moved (clock_first_moved_grt 2), yet the route stage
found 128 ruled nets without wires (71 of the 721 nets above the leaf level),
so the antenna repair of the grt stage, whose diodes legalization places
among the free registers, or its incremental global route, took the wires of
126 more nets without the stage's check seeing it: that check compares only
nets that still have a wire. This is a weakness of commit 9192d91, not yet
diagnosed further.

The grt stage's own timing report, on the global route's estimates with the
ruled nets' extraction read over them, gives setup +0.767 ns and hold
-0.559 ns at slow, while its repair ended at setup -0.316 ns and hold
+0.051 ns; the difference has not been read.

Not run or not checked
----------------------

The route stage crashed, so the fill, the ECO, the views, sign-off and the
own checks of ``make signoff`` did not run in this run, and nothing of it
reached the ECO's hold of unchanged clock nets or the skew target of 0.55 ns.
signoff/pending keeps the clock routing row with release 1.1's figure. The
trials ran in sessions whose scripts are not committed; their lines are in
runs/2026-12-24-clockfirst/trials.txt. The two pictures in
runs/2026-12-24-clockfirst/ (scripts/zoom_picture.py on DEFs written from the
trial databases B and D) show one window, x 1062 to 1092 um and y 698 to
750 um, routed with every layer open and with Metal4 and Metal5 alone.
