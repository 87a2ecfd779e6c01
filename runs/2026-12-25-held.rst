Run 2026-12-25-held
===================

The layout of the RTL with its repairs after freeze (release 1.2), carried
from the route stage of run 2026-12-25-repair through the ECO to sign-off.
It mends five faults of the held-wire route and of the ECO, found in the
order below. Its first complete build (commit 27e03db) ended SIGNOFF FAIL
on routing, drc, lvs and electrical; the faults behind those are mended in
commit 6c7ea62, whose build is given under The build of 6c7ea62.

How it was built
----------------

Each build is ``make views THREADS=N`` in a clean clone, on a copy of the
build folder of run 2026-12-25-repair (stages from an empty folder at commit
5631991 to the global route stage, route and finish at 64c54d6); a stage
reruns only when the content of its inputs changed.

=======  ========================================================================
commit   what the build did
=======  ========================================================================
e11eac4  the route stage again (held_route.tcl changed): its database came out
         byte for byte that of 64c54d6, so the finish stage was skipped; a trial
         of the ECO on that finish stage at 6 threads ran to a final database;
         the build's own ECO was stopped, since it repeated the trial
27e03db  the ECO and the views, at 8 threads, then ``make signoff``: SIGNOFF FAIL
b64bd49  the ECO, in a second clone at 7 threads; stopped when the shorts below
         were found, since they come from the route stage
72d01c8  the clock stage and every later stage again (flow/lib/route.tcl
         changed), at 12 threads; the global route stage stopped in its
         antenna repair's legalization on DPL-0033 once the held nets' patches
         were special wiring there
6c7ea62  the route stage and every later stage again, at 12 threads, on a fresh
         copy of the folder of 27e03db (the clock and global route stages
         skipped on their content hash)
=======  ========================================================================

The ECO's faults
----------------

1. Held nets routed while held. In the ECO of run 2026-12-25-repair the
   probe round's route held 130 trunk nets that the ECO's first route had
   drawn with the signals, and one came out of it with a wire of the
   router's own. From commit e11eac4 every route of the ECO holds the same
   trunk nets, those with a wire before its first route; the trial's probe
   rounds then routed with no such fault.
2. Wire parts joined inside a pin. The detour repeater left three loads of
   net47199 and net47173 out because their decoded wires fell into two
   parts each. The decoder has no JUNCTION op to lose (none in 80,641 wires
   of the route stage); the two parts met only inside the driver's pin or an
   antenna diode's pin, through which the router joins them. Commit 8b4e230
   joins the points on one pin; both nets then decode into one part, and
   the ECO of 27e03db put a repeater on each.
3. Setup on the SPEF. The trial's first timing repair read +0.089 ns on the
   finish stage's SPEF and the extraction after the route read -0.239 ns at
   the same pin (u_chan_buf[0].u_macro/A_DIN[19], from
   u_bin_ctrl.z_bin[0], the only failing endpoint): the nets that the
   repair changes or makes have no extracted parasitics there. From commit
   27e03db each probe round reads its extraction back and repairs setup
   (margin 0.15 ns) and hold (0.05 ns) where they miss. In the ECO of
   27e03db the first probe read the miss, five cells were sized up, and the
   final extraction read +0.093 ns.
4. Pins that stay over a limit. In the trial and in the ECO of 27e03db
   three pins stayed at 0.62 ns of slew (limit 0.6) through every probe:
   repair_design changed nothing on them, and their routes (358 um over 190
   um of span on head_data[15], 1,730 um over 1,354 um on the net of
   u_tpl_buf[0].u_macro/A_DIN[27]) were below the detour ratio. The
   probe names pins with unescaped instance brackets, which findITerm did
   not find, and given the list of names get_pins found no such pin either.
   From commits 81bb815 and 1123cc5 a pin over its limit in two probes in a
   row gets the repeater whatever the detour, the pin names are escaped for
   the database, and the loads reach insert_buffer one get_pins a name; a
   session on the ECO's probe database of 27e03db made both repeaters.
5. Clock stages moved by spreading. The ECO spread the clock stages after
   unlocking the unchanged cells, and moved the same 15 stages in every
   spreading round: comparing the trunk nets of the finish stage and of the
   final database of 27e03db, 90 routed clock stages had moved, and 127
   trunk nets on their pins had lost their wires and been routed with the
   signals. scripts/clock_route_report.tcl counted 917 exception shapes on
   118 nets there, against none on the route stage's database. From commit
   b64bd49 only changed and new stages are spread.

Shorts beside held wires
------------------------

Sign-off of the build of 27e03db failed routing with 34 shorts on Metal3 and
142 spacing violations on Metal2 to Metal4, lvs with 32 shorts and drc with
M2.b, M3.b and M4.b, all between clock nets and their neighbours, while every
detailed route of the build had ended with no marker. The router's own check
(drt::check_drc) on the route stage's database found 45 shorts and 262
spacing markers (and 211 minimum-area markers), and on the clock stage's
database 117 spacing markers and no short, so the shorts come from the
route stage. The first short, between clkwide_242_net and the trunk net
clknet_3_0__leaf_u_ahb_slave.u_wdata_gate.gated_clk at (412.23 to 412.42,
1789.52 to 1789.72) um on Metal3, lies exactly on the trunk net's Metal3
patch at its via stack (RECT -570 -100 0 100 at (412.80, 1789.62) um in the
DEF). hold_net_wires copied a held wire's paths and vias, which the path
iterator gives, and not its patches, so the router routed other nets over
them. From commit 6c7ea62 the detailed routes of the route stage and the
ECO add them to the held nets' special wiring (hold_wire_patches and
wire_patches in flow/lib/held_route.tcl, decoded from the wire's opcodes;
129,777 patches of 80,641 wires on that database, those of the example net
equal to the DEF's). With the patches added in hold_net_wires itself (commit
72d01c8), the global route stage, which holds the ruled nets through its
antenna repair without routing, stopped on DPL-0033 in that repair's
legalization; it now holds them as before. The clock stage's 117 spacing
markers were not examined.

The build of 27e03db
--------------------

Figures from the stage logs and reports, slack in ns at the slow corner
with the 1.134 late derate, and from ``make signoff`` at 27e03db.

==============================  ===========================================================
item                            figure
==============================  ===========================================================
ECO before its route            537 tie cells put back, 5 stages ahead of early SRAM clocks,
                                2 cells sized up for setup, 530 hold buffers; 572 trunk nets
                                held, 614 ruled nets routed with the signals
probe rounds                    13, 2, 3 and 3 pins over a limit; setup missed in the first
                                (-0.239 ns in the trial at that point), met after it; 3
                                detour repeaters in the first round
final database (flow report)    setup +0.093, hold +0.144 at slow and +0.004 at fast; no
                                router marker; 3 slew pins over 0.6 ns (0.62, 0.62, 0.60),
                                and 2 clock buffers at fanout 9 counting antenna diodes
sign-off                        SIGNOFF FAIL, 25 checks passed; failed routing, drc, lvs,
                                electrical (the 3 slew pins); size open (56,860 cells
                                against 48,000); setup +0.093 ns, hold +0.055 ns, 35.4 mW
own checks of make signoff      scan shift and capture, four-state reset, floorplan and
                                scan targets (52.21%) passed; clock report: clk_core
                                insertion 2.280 ns, skew 0.585 ns; clock routing report:
                                917 exception shapes on 118 nets, fails
==============================  ===========================================================

The build of 6c7ea62
--------------------

The release build of 1.2. Figures from the stage logs and from ``make signoff
SIGNOFF_FLAGS=--record`` at 6c7ea62 (runs/signoff.csv), slack in ns.

==============================  ===========================================================
item                            figure
==============================  ===========================================================
route stage                     723 trunk nets held with 7,686 patches, 24 ruled nets
                                routed with the signals; no router marker. The router's
                                own check on its database: no short, 77 spacing markers
                                inside single clock nets on Metal4, 209 minimum-area
                                markers (45 shorts and 262 spacing markers before)
finish (extracted)              setup -0.310, hold +0.156 at slow and -0.001 at fast
ECO before its route            537 tie cells put back, 5 stages ahead of early SRAM
                                clocks, 2 cells sized up, 533 hold buffers; spreading moved
                                5 new or changed clock stages, then none; 716 trunk nets
                                held, 470 ruled nets routed with the signals
probe rounds                    round 0: no pin over a limit, setup -0.284 (7 cells sized
                                up); round 1: setup +0.122, hold +0.023, no pin over a
                                limit; no router marker; 7 trunk nets changed
sign-off                        SIGNOFF OPEN, 29 checks passed, size open (56,860 cells
                                against 48,000); setup +0.122 (slow), hold +0.075 (fast);
                                electrical, routing, lvs, drc passed; 35.42 mW, IR 0.132%
                                on VDD and 0.112% on VSS
own checks of make signoff      scan shift through all 8 chains (867 to 868, 89 and 542
                                flops) and capture, four-state reset, floorplan and scan
                                targets (16 passed, 52.21%) passed; SRAM read setup +0.716
                                at slow, input hold +0.075 at fast; clock report: clk_core
                                insertion 2.225 ns, skew 0.539 ns (clock.txt); clock
                                routing report: 45 exception shapes on 8 of 724 nets, fails
                                (clock_route_exceptions.txt)
==============================  ===========================================================

The 45 exception shapes lie on the nets of four of the five SRAM clock
stages that the ECO puts in (clkmacro_1, _2, _3, _5), on three clkbal nets
beside them and on clknet_4_8__leaf_u_tpl_buf[0].read_clk: nets that the
ECO changes or adds and routes with the signals. runs/2026-12-25-held.png
shows the final database (final.def, drawn by scripts/layout_picture.py).

``make analyses`` on this build wrote the excerpts in runs/2026-12-25-held/
(clock.txt, clock_route.txt, named_paths.txt, power_ir.txt, scan_shift.txt,
sram_paths_slow.txt and sram_paths_fast.txt); clock_route_exceptions.txt,
from scripts/clock_route_report.tcl on the same final.odb, lists all 45
exception shapes.

Not run or not checked
----------------------

The build of b64bd49 was stopped in its ECO. The trial of e11eac4 was not
signed off. The clock stage's 117 spacing markers and the route stage's
spacing and minimum-area markers under the router's own check were not
examined; sign-off's routing and drc checks report none of them. The ECO
cannot yet route a trunk net that it changes on the clock layers alone, so
its 45 exception shapes stand (signoff/pending).
