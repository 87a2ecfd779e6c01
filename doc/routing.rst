Routing
=======

The placed database is taken to a routed database and a GDS in seven make
targets. Each runs one OpenROAD or KLayout session under scripts/stage.tcl, so
it is skipped when its inputs are unchanged, and writes its log to
build/ofp/logs.

===========  ==========================================  ===================================
target       work                                        output
===========  ==========================================  ===================================
cts          clock trees, SRAM clock pins, setup and     build/ofp/4_1_tree.odb,
             hold repair at both corners                 build/ofp/4_cts.odb
clock_route  clock rule, SRAM pin diodes, route of the   build/ofp/5_0_clock.odb,
             ruled clock nets alone, their antennas      5_0_clock.spef
grt          global route of the other nets, repair,     build/ofp/5_1_grt.odb
             antenna repair
route        detailed route of the other nets around     build/ofp/5_2_route.odb
             the held clock wires, antenna repair
finish       filler cells, extracted timing              build/ofp/6_1_fill.odb
eco          clock leaves, timing and electrical         build/ofp/final.odb, final.def,
             repair, incremental route, final views      final.v, final.spef
gds          stream and merge                            build/ofp/final.gds
===========  ==========================================  ===================================

The cts, grt, finish and eco stages load the slow and fast corners together
(define_corners slow fast). Each corner reads the graded standard-cell Liberty
of build/ofp/kit and the SRAM views of the same corner, which for the fast
corner are the kit's fast_1p32V_m55C views. The SDC is read once with the slow
role, so the late derate of 1.134 applies at the fast corner too. This is
pessimistic for fast-corner hold, where it delays the capturing clock.

Clock tree
----------

clk_core enters at the south edge, in the 120 um gap between u_chan_buf[1] and
u_chan_buf[2]. The tree builder (clock_tree_synthesis) builds a balanced
H-tree from a root at the centre of the register sinks to the leaf buffers,
with the clock gates (sg13g2_slgcp_1) counted as sinks and each gate given a
tree of its own for the flops behind it. The builder's own latency balancing
is turned off (-no_insertion_delay), because it strings sg13g2_buf_16 stages
in series down whole branches, which put the insertion delay near 3.5 ns.
The tree is shaped afterwards in four steps.

1. Nets over the library's fanout limit of 8 are split, one sg13g2_buf_8 for
   each group of up to 8 loads taken in order of x. Without buffers at the
   branch points, the roots of the gated trees drive 16 or 32 leaf buffers.
2. Each clock gate with at least 16 sinks is fed by a sg13g2_buf_16 of its own
   from a net higher in the tree. The builder hangs every gate on a leaf net,
   so a gate's tree (up to 1.24 ns below the gate for a lane) came on top of a
   full register tree. The net chosen is the deepest one above the gate whose
   driver switches early enough for the gate's median register to meet the
   median of the ungated registers, allowing 0.35 ns for the new buffer and
   its wire, or the highest net with a free load where none is early enough.
   The search never passes another clock gate or an inverter. Gates with the
   deepest trees are placed first, since they need the nets nearest the root.
3. Sinks that share a net with further stages, and the sinks of every leaf
   net that spans more than one cluster, are gathered into clusters of at most
   8 within a 100 um square, each driven by a sg13g2_buf_8. One sg13g2_buf_4
   over the whole group spread four lane-2 flops over 517 um and gave them
   155.7 ps of clock-pin slew at the typical corner (run 2026-12-23-capscale).
4. Working from the root down, each branch whose earliest sink lies more than
   the skew target below the latest sink gets delay stages (sg13g2_dlygate4sd3,
   sd2, sd1 or sg13g2_buf_2, the largest that fits) in series ahead of its
   driver, as long as no sink of the branch passes the latest arrival. The
   target is 0.35 ns for the registers and 0.40 ns once the SRAM clock pins
   join, which leaves room below the 0.6 ns limit for routed wires. hclk is
   balanced the same way to within 0.25 ns, because every hclk register is a
   port register and the clocks check holds each within 0.6 ns of their mean.
5. Every stage above the leaf level is moved at least 2 um clear of the
   TopMetal1 stripes and padded by two sites on each side. Under a stripe the
   rail via stacks fill Metal2 to Metal5, so a clock pin there reaches its
   Metal4 wire only by a jog on Metal3.

Arrivals are taken from STA with propagated clocks at the slow corner with the
aging derate, and the parasitics of every net changed in these steps are
estimated again at once (est::estimate_parasitic_net). The figures of the
current tree are in the runs table.

The placement estimate of a clock wire is set in flow/ofp/clock_rc.tcl, which
the clock stage and scripts/clock_report.tcl read. The platform's figure of
2.49e-3 kOhm/um is about three times what extraction gives the tree's
double-width Metal4 and Metal5 wires: a tree balanced on it came out at 0.47 ns
of skew on the estimate and 0.97 ns on the extracted wires of run
2026-12-23-routed, because the delay cells kept their delay while the wires
shrank. The file sets 7.3e-4 kOhm/um, the mean over the fifteen longest clock
nets above the leaves in that run's SPEF, and keeps the platform's capacitance.

Every estimate and every reading of extracted parasitics carries the corner's
capacitance scale (flow/lib/common.tcl): 1.12 at the slow corner (RC max),
0.88 at the fast corner (RC min) and 1 at the typical one. Sign-off reads the
kit's nominal extraction rules so, as the spread of the kit's other rule sets.
flow_source_rc sources setRC.tcl and clock_rc.tcl once for each corner with
the capacitance scaled, and flow_read_spef reads a nominal SPEF into each
corner from a copy under build/ofp/parasitics whose ``*C_UNIT`` carries the
scale. Without the scale the flow read -0.045 ns of setup on the final
database of run 2026-12-23-reroute where sign-off read -0.295 ns; with it the
final database of run 2026-12-23-capscale read -0.477 ns in the flow and
-0.289 ns at sign-off.

Once the tree is balanced, the clock stages on each net above the leaf level
are moved apart (spread_clock_stages in flow/lib/cts.tcl). Two pins of one
such net in the same or in neighbouring global-routing cells (7.2 um) share
the router's pin-access guides on Metal1 to Metal3, and the detailed router
then joins them there instead of on the clock layers. A stage so placed moves,
in steps of two cells, to the nearest place where no other pin of its clock
nets is that near, and is legalized; up to four rounds run.

==============================  ==================================================
setting                         value
==============================  ==================================================
buffers                         sg13g2_buf_8, sg13g2_buf_16 (root sg13g2_buf_16)
buffer distance                 300 um
leaf clusters                   at most 8 sinks within 60 um
gate clusters                   at most 8 gates within 150 um
==============================  ==================================================

The buffer distance sets the depth of the tree, because the register sinks
spread over a region of about 2,260 by 1,400 um and every stage costs 0.15 to
0.25 ns at the slow corner with the aging derate. The double-width rule on
Metal4 and Metal5 halves the wire resistance, which keeps the slew of the
longer segments within 0.35 ns.

hclk and clk_smp get small trees at their interfaces, in the west arm and at
the notch's inner corner, under the same settings and the fanout split.

SRAM clock pins
---------------

Every SRAM clock pin (A_CLK) is taken off clk_core before the tree is built.
Left on, the ten pins would form a macro tree of their own with no relation
to the read registers. Once the registers are balanced, each pin gets a
sg13g2_buf_8 of its own beside it, fed as follows:

1. The target is the earliest clock arrival at the macro's read registers
   (the flops fed by its A_DOUT pins).
2. The buffer is fed from the nearest net above the read registers that no
   clock gate lies on, because the SRAM must see every edge for its writes.
   The read registers sit behind the macro's read clock gate, so this is the
   net that feeds the gate or one above it, and the pin comes early. A net
   that already has 8 loads is passed over.
3. The SRAM pins then join the balancing of step 4 above, each bounded by its
   read registers less 0.05 ns, which brings them up towards the registers.

The SRAM clock thus arrives no later than its read registers, which gives
the read path the whole skew and helps hold at the SRAM inputs. The stage log
prints the arrival of each pin and of its read registers.

Clock routing rule
------------------

The rule clock_double gives Metal4 and Metal5 a width of 0.40 um and a
spacing of 0.42 um, twice the layers' minimum of 0.20 um and 0.21 um. The
clock_route stage puts it on every clock net that drives a buffer, an
inverter or a clock gate, found by tracing from the three clock ports. These
ruled nets are routed on Metal4 and Metal5 only, and reach their pins through
Metal1 to Metal3 vias. Leaf nets, from a leaf buffer to its flops, carry no
rule.

The rule is put on only after timing repair, because repair_timing stops with
ODB-0445 on nets that carry a rule. The tree is therefore built with
-apply_ndr none. scripts/clock_route_report.tcl checks the routed database
and must report no exception.

Clock nets first
----------------

The ruled nets are routed in a stage of their own (flow/ofp/clock_route.tcl),
after the tree and before any signal net, so that no signal competes for the
tracks over their pins:

1. The global router routes every net, and every net but the ruled ones is
   then held unrouted (see Held wires). A global route of the ruled nets alone
   (grt::add_net_to_route) left the router without the other nets, and the
   antenna repair after the detailed route crashed in
   grt::GlobalRouter::addDirtyNet on the nets near its diodes. set_nets_to_route
   finds nets by name and silently misses the names with escaped brackets,
   which left 546 of the 1,180 ruled nets unrouted in a trial.
2. The detailed router draws them with Metal4 and Metal5 as its only routing
   layers, so that each pin is reached by a straight stack of vias from
   Metal1. With every layer open and no other net on the field it still ran
   Metal2 and Metal3 jogs of 2 to 13 um between a pin and its Metal4 landing:
   934 exception shapes of scripts/clock_route_report.tcl, on 277 of the 728
   nets above the leaf level (trial on the 4_cts database of run
   2026-12-24-detour). On Metal4 and Metal5 alone the same trial read no
   exception, with two spacing faults at the edge of an SRAM.
   detailed_route -via_access_layer Metal4 changed nothing (940).
3. Antenna rounds as in the route stage, then, where faults remain, one more
   detailed route with every signal layer open, after the nets at the faults
   lose their wires. A net still at a fault then loses its wire again and is
   left to the route stage, which routes it with the signals. Up to commit
   5631991 this was the clk_smp port net: its pin was a Metal2 pin of 0.72
   um on the notch edge, every Metal4 landing at it stood within the rule's
   0.42 um of the notch's blockage (six markers at one place, on Metal4 alone
   and again with every layer open), and the signal route then drew a Metal3
   jog of 4 um beside its root buffer, two exception shapes. The pin now
   reaches 2 um into the core (deepen_pin in flow/lib/floorplan.tcl), and
   the clock stage routes every ruled net with no fault.
4. The database is saved, and the ruled nets are extracted into
   5_0_clock.spef. The global router of the next stage leaves routed nets
   alone and gives them no wire, so estimate_parasitics -global_routing would
   time the clock on pin loads alone; the grt stage reads this extraction on
   top of its estimate.

Held wires
----------

The detailed router draws again any routed net near the nets that it routes;
wire type FIXED and dont_touch do not stop it, and in run 2026-12-24-detour
the ECO's route drew 287 clock nets again. The grt stage therefore keeps the
wires of the ruled nets, and the route and eco stages hold those of the ruled
trunk nets (hold_net_wires in flow/lib/route.tcl) while they route other
nets:

- the net's wire is detached from it, and its shapes are copied onto the net
  as special wiring, which the router keeps as it finds it; the shapes on
  Metal4 and Metal5 are widened by 0.21 um on every side, the rule's spacing
  above the layer's, so that other nets keep the rule's spacing from them;
- in the detailed routes the wire's patches, the rectangles that the router
  adds at via stacks and which the path iterator does not give, are copied
  as well (hold_wire_patches in flow/lib/held_route.tcl). Without them the
  router drew other nets over the patches: the router's own check found 45
  shorts and 262 spacing markers on the route stage's database of commit
  e11eac4, none of which the route had reported, and sign-off of the
  build of 27e03db failed routing, lvs and drc on them
  (runs/2026-12-25-held.rst). The global route stage holds the ruled nets
  through its antenna repair, which routes no wire, without the patches:
  with them its legalization stopped on DPL-0033;
- the net is made special and its global-route guides are taken off, since the
  router stops on the guides of a special net (DRT-0218);
- after the route the special wiring goes, the guides and the wire are put
  back, so the net keeps the junctions and pin connections of its first
  route, which extraction needs.

The widened shapes are 0.82 um wide, over the 0.39 um at which Metal4 and
Metal5 ask 0.24 um of spacing for runs of 1 um or more, so other nets keep
0.45 um from a held clock wire where they run beside it, 0.03 um more than the
rule asks.

The grt stage locks the drivers and clock stages on the ruled nets while
repair legalizes. The registers that some ruled nets also feed stay free:
locked, two of them were upsized in place by repair_timing and legalization
stopped on their overlaps (DPL-0033, run of commit 78e0d0d); dont_touch,
repair_design stopped on a buffer at one's D pin (RSZ-3006, run of commit
c7d85f3). The ruled nets' wires are detached from them for the time of the
repair (detach_net_wires in flow/lib/route.tcl): the global router destroys
the wire of every net that the resizer or legalization touches, whether or not
its pins moved, and in the run of commit 9192d91 that took the wires of 125
ruled nets, 106 of them with every pin in place. After legalization each net
whose pins stand as they stood gets its wire back (attach_net_wires); a net
whose register moved or changed size does not. The stage holds the ruled nets
through its antenna repair, which works with a margin under the limit and
could give a clock net a diode that its wire does not reach. It fails if the
pins or wire of a routed ruled net changed, or if more ruled nets lack a wire
than lacked one before plus those whose registers moved.

The route stage routes the signals and the ruled nets without a wire around
the held wires, and the ECO routes the nets that it changes the same way. Before the route the access points that
the last detailed route wrote into the database are dropped
(drop_access_points): in the run of commit 9192d91 the route stage crashed
at the end of its detailed route as it wrote the access points back (signal
11 in odb::dbITerm::setAccessPoint), and a trial on that database routed
without a crash once they were dropped (runs/2026-12-24-clockheld.rst). The
ruled nets without a wire are not routed first and alone: a first route of
them with every other net held unrouted, followed in the same session by the
route of the signals, stopped that second route on DRT-0218 ("Guide is not
connected to design") for about a thousand signal nets, with their guides put
back and again after a fresh global route.

Only the ruled nets that drive clock stages and no sink, the nets that the
clock routing rule binds, are held (route_with_trunks_held in
flow/lib/held_route.tcl); a ruled net that drives sinks as well is routed
with the signals around its wire, as a leaf is. With every ruled net held,
antenna diodes and the ECO's legalizer put cells beside held wires, which
the router cannot move, and a signal pin was left at a fault against one: in
the route stage of the build of 5631991, four to eight markers on Metal2 and
Via1 between clknet_leaf_212_clk_core and a signal net stayed through the
antenna round's route, and in the ECO of the build of 67a3696 eight markers
between three clock leaf nets of the lanes and the signal nets beside them
stayed through all 64 iterations. In each of these routes the markers had
reached that floor by the fifth iteration, and the route stage and the ECO
now end the detailed route after 20. A second route of the nets at the
markers, in the same session with the ruled nets held, stopped on DRT-0053
("updateGCWorker cannot find frNet in DRWorker"). In the ECO the ruled nets
that drive sinks lose their wires before the route and are routed with the
signals on their guides: routed around the clock stage's wires of these
nets, the ECO's route of the build of 64c54d6 left 40 of them with pins that
their wires no longer reached, and stopped on DRT-0206. The route stage
fails if it changed a held net or left a ruled net unrouted. Every route of
the ECO's session holds the same trunk nets, those that have a wire before
its first route; one that a probe round's repair changes loses its wire, is
routed with the signals and is held in no later route. A trunk net that the
ECO's first route drew with the signals and its next route held came out of
that route with a wire of the router's own (u_async_fifo.g_entry[1].entry_clk
in the first probe round of run 2026-12-25-repair), and a held net that gets
a wire stops the ECO. The ECO prints how many
ruled nets it drew and how many changed, and fails if more changed than it
drew.

State of these stages: in run 2026-12-26-tieodd (build of db4254f, release
1.3) the clock stage routed all 1,197 ruled nets with no fault; the grt
stage kept the wires of all but the 26 ruled nets whose registers moved; the
route stage held the 771 trunk nets with their 8,219 patches and ended with
no violation in the detailed router's count. The ECO changed 5 trunk nets and routed 434 ruled nets
with the signals, and scripts/clock_route_report.tcl on its final database
counted 29 exception shapes on 6 of 773 nets above the leaf level: the nets
of the three SRAM clock stages that the ECO puts in (clkmacro), clkbal_472
and clksplit_12 beside them, and clknet_4_8__leaf_u_tpl_buf[0].read_clk
(runs/2026-12-26-tieodd/clock_route_exceptions.txt). The router's own check
(scripts/router_check.py, runs/2026-12-26-tieodd/router_check.txt) finds no
marker between different nets on release 1.3: the final database has 78
spacing markers, each between shapes of one clock net on Metal4 (51 nets);
the route stage's database had 82 of these, 220 minimum-area markers on
clock nets on Metal4 and Metal5 and one minimum-width marker on a signal net
on Metal2, none of which remain after the ECO. The markers were not
examined one by one; sign-off's drc check, the kit's deck, reports none.

Timing repair
-------------

The tree builder moves each clock gate towards its flops, which stretches the
enable nets, so the data nets are repaired once more right after the tree.
Then ::clock_tree_built is set and the SDC is read again, so that
the port budgets count from the mean clock arrival at the registers
(at_mean_arrival). Clocks are propagated and parasitics are estimated from
the placement.

==============================  ==================================================
step                            setting
==============================  ==================================================
electrical repair               repair_design, slew and capacitance margins of
                                10%, scan_en freed, before the tree is shaped
setup repair                    repair_timing -setup, margin 0, all violating
                                endpoints, at most 10 passes
hold repair                     repair_timing -hold, margin 0.08 ns, at most
                                10 passes, setup slack kept
don't use                       sg13g2_lgcp_1, sg13g2_slgcp_1, sg13g2_sighold,
                                sg13g2_dfrbp_2
legalization                    detailed_placement, check_placement
==============================  ==================================================

Hold is repaired at the slow corner too, because the SRAM inputs need about
1 ns of hold there against 0.34 to 0.41 ns at the fast corner. With both
corners loaded, repair_timing works on the worse of the two for each check.

Global routing
--------------

Signals route on Metal2 to Metal5, with Metal1 used only for pin access.
TopMetal1 carries the supply pins and TopMetal2 is left to the chip. The
tracks are laid at 0.48 um in x and 0.42 um in y on Metal1 to Metal5 by the
floorplan, on the cells' grid in place of the platform's.

==========  ==========  ==========================================
layer       adjustment  reason
==========  ==========  ==========================================
Metal2      0.65        most pin access, blocked over every SRAM
Metal3      0.50        pin access, SRAM pins and the west pins
Metal4      0.15        clock rule, blocked over every SRAM
Metal5      0.15        SRAM straps, clock rule
==========  ==========  ==========================================

The heavy derating of Metal2 and Metal3 leaves the detailed router room for
pin access, which is where it spends most of its time. The global route runs
up to 50 congestion iterations without -allow_congestion, so the router stops
with an error while any layer still overflows. The stage then writes
build/ofp/5_1_grt_congested.odb for inspection and fails. The router's marker
file, build/ofp/reports/5_1_grt_congestion.rpt, can list single-track edges
that its final table counts as clear, so its markers are only counted
(FIGURE grt_congestion_markers in the log).

Repair after global routing
---------------------------

The routed detours around the macros make many nets longer than the placement
estimate had them. On the first routed database, sign-off found 488 pins over
the slew limit at the slow corner, most of them SRAM data inputs on the write
buses (up to 2.9 ns at u_twd_buf A_DIN[0]), and setup 0.52 ns short on 16
lane endpoints. The grt stage therefore estimates parasitics from the global
route and repairs once more (repair_on_global_route in flow/lib/route.tcl):
repair_design with slew and capacitance margins of 20% (scan_en freed), and
repair_timing for setup with a margin of 0 and for hold with a margin of
0.05 ns, at most 10 passes each. The resizer routes the nets that it changes
incrementally, and the cells that legalization moves are routed again between
global_route -start_incremental and -end_incremental. The antenna repair
follows.

Antennas
--------

The SRAM abstracts carry no antenna values, so repair_antennas cannot see a
long net that ends on an SRAM input or starts at an SRAM output. Before global
routing, an sg13g2_antennanp diode is placed beside each SRAM input pin and
beside each gate input that an SRAM output drives, and the cells are
legalized. Nets driven by a tie cell are left out, because the tie cell stands
next to its one pin.

After global routing, repair_antennas runs up to 5 iterations with a ratio
margin of 10%. After detailed routing, check_antennas is repeated and each
remaining violation gets one more round of repair_antennas and
detailed_route, up to three rounds.

Detailed routing
----------------

detailed_route works on Metal1 to Metal5 and writes its markers to
build/ofp/reports/5_2_route_drc.rpt. The stage fails on any marker. The make
variable DROUTE_END_ITER caps the number of iterations for a trial run, which
then fails on its remaining markers.

Fill, ECO and GDS
-----------------

The finish stage fills the rows with sg13g2_fill_8, 4, 2 and 1 and saves
6_1_fill.odb. Decap cells are not used, because they break Metal1 spacing
(M1.b) in the kit's deck. It reports timing at both corners on parasitics
extracted with the platform's IHP_rcx_patterns.rules.

The finish stage writes the extracted parasitics to 6_1_fill.spef and reads
them back into both corners for its reports, because in a session with two
corners the extraction alone gave hold 0.5 ns worse than sign-off's.

The eco stage times 6_1_fill.odb on that SPEF. It does not extract in its own
session, since extraction drops the router's patches and leaves wires that the
detailed router refuses (DRT-1010). Where a setup or hold slack is negative at
either corner, a pin is over the slew or capacitance limit, or the spread of
clk_core arrivals is over 0.45 ns, it removes the fill and works in this order.

1. The tree is not balanced again: in run 2026-12-23-reroute, 60 delay stages
   put in on the extracted arrivals left 0.667 ns of skew after the fresh
   route, and a trial without them 0.655 ns. The global router starts its
   incremental mode here, so that only the nets changed below are routed again.
2. Each tie cell more than 20 um from its one load is put back on the load's
   pin for legalization. Global placement carried tie cells up to 750 um along
   the SRAM edges, and those long tie nets broke the fast-corner slew limit at
   the BIST inputs (runs/2026-12-23-slew.rst).
3. A clock leaf net whose sinks see more than 0.12 ns of slew at the slow
   corner and lie more than 150 um apart gets a sg13g2_buf_4 for each group of
   sinks. An hclk port register whose clock comes more than 0.5 ns ahead of
   the mean arrival over every hclk sink gets a sg13g2_buf_2 on its clock.
   With the clock stage's leaf clusters and hclk balancing, neither is
   expected to act. Each SRAM clock pin that comes more than 0.5 ns ahead of
   the latest clk_core sink gets up to two sg13g2_buf_2 stages ahead of its
   own clock buffer. The tree is balanced on placement estimates, and on the
   extracted wires of run 2026-12-24-release the clock of u_twd_buf came
   0.12 ns ahead of every register, which put the skew at 0.656 ns.
4. repair_design with margins of 25% for slew and 20% for capacitance
   (scan_en freed), repair_timing for setup with a margin of 0.05 ns and for
   hold with 0.1 ns, and a delay cell (sg13g2_dlygate4sd3_1) ahead of each
   hold endpoint that repair_timing left, where the pin has at least 1.5 ns
   of setup slack. The slew margin covers the 99th percentile of the
   routed-to-global length ratio of nets between repair buffers (1.156 for
   nets of 100 um and more, which raises a wire-bound slew by about a third).
5. Cells whose nets did not change are locked while the new and resized cells
   are legalized and while the changed and new clock stages are spread as in
   the clock stage; the SRAMs stay fixed, and every new net above the clock
   leaves gets clock_double. Spread with every cell free, the ECO moved 90
   routed clock stages, and the 127 trunk nets on their pins were routed with
   the signals (917 exception shapes in the ECO of commit 27e03db).
   The rule goes on before any wire is taken off, and every changed net,
   including each that gains the rule, loses its wire.
6. repair_design runs once more on placement estimates, followed by steps 5
   again. On the SPEF the resizer sizes a buffer that it puts in for no wire,
   since its net has no parasitics (EST-0027), and the incremental ECO
   without this second repair left 139 slew pins at the slow corner. The
   global route's estimates cannot serve here, because the routes that the
   incremental router keeps for unchanged nets do not reach every pin
   (RSZ-0074).
7. global_route -end_incremental routes the changed nets, and the detailed
   router with up to three rounds of antenna repair follows.
8. The routed database is saved and extracted in an OpenROAD session of its
   own (flow/ofp/eco_probe.tcl), which lists the nets with loads whose
   drivers the extraction leaves without parasitics in whole or in part, and
   the pins over a slew or capacitance limit on the extracted wires. Around
   the changed nets the detailed router redraws parts of unchanged
   double-width clock nets, and in run 2026-12-23-closure r1 it left 118 of
   them in two pieces without a marker. Each listed net loses its wire. The
   pins over a limit are repaired on that extraction with no margin (steps 4
   to 6 without timing repair), between global_route -start_incremental and
   -end_incremental, and the detailed router runs again. Ahead of that
   repair, a pin over its limit on a net whose routed wire is more than twice
   the span of its pins and at least 200 um long gets an sg13g2_buf_8 at the
   middle of the routed path from the driver to the farthest load over its
   limit, found from the net's wire (repeat_detoured_nets in
   flow/lib/eco.tcl); the repeater drives every load whose routed path passes
   that point. The router joins parts of a wire through a pin's own shapes,
   so the decoded wire's points that lie on one pin of the net are joined at
   no length (join_pin_nodes); without that, two nets of run
   2026-12-25-repair decoded into two parts each, and three loads were left
   out. A pin that is over its limit in two probes in a row, through a round
   of repair_design, gets the repeater whatever the detour once its route is
   at least 100 um long: in the ECO of commit 27e03db three pins stayed at 0.62
   ns of slew through three probes, on routes of 358 um over 190 um of span
   and 1,730 um over 1,354 um. The probe names pins as the timing report
   does, and an instance name's brackets are escaped in the database
   (report_iterm); without that, an SRAM pin of u_tpl_buf[0] over its limit
   was not found and got no repeater. repair_design cannot mend such a net: it buffers along a
   Steiner estimate, which runs straight over the SRAMs that the route goes
   round. In run 2026-12-24-release, place33776/A kept 0.73 ns of slew on a
   454 um net between the two template SRAMs whose route ran 2,122 um round
   their east end. A round whose repairs change no net and which finds no
   unjoined net ends the probes without routing again, since the route would
   be the same. Each probe's extraction is read back into the ECO's session,
   and where it misses setup at the slow corner or hold at either corner,
   timing repair runs on it in the same round (setup margin 0.15 ns, hold
   margin 0.05 ns), ahead of the estimates: the first repair works on the
   finish stage's SPEF, where the nets that it changes or makes have no
   extracted parasitics, and in the trial of the ECO on the build of 64c54d6
   it read +0.089 ns of setup where the extraction after the route read
   -0.239 ns at the same SRAM data pin. At most four probes run, and the log
   gives the counts and slacks of each (FIGURE eco_probe_round_N). A
   comparison of wire lengths cannot serve, because the router writes back
   the wires of every ruled net, changed or not: in run r2 it flagged all
   1,180, and routing the clock tree again raised the clk_core skew to
   0.701 ns.
9. The rows are filled again.

The clock procedures do not re-estimate the nets that they change here. A
single net's estimate crashes without placement estimates
(est::computeAverageCutResistance), and with them the resizer stops on the
nets changed since (EST-0104).

The stage fails on any router marker, and writes final.odb, final.def and
final.v before extraction, which drops the router's patches, and final.spef
after it.

scripts/stream_gds.py reads final.def in KLayout with the platform's
sg13g2.lyt and sg13g2.map. The LEF files are given with full paths, because
the .lyt's own paths count from the DEF's folder, and a miss there only loses
the vias with a warning. Pins go to datatype 2 and their labels to
datatype 25 of each metal. The cell abstracts are then replaced by the kit's
layouts: sg13g2_stdcell.gds and the GDS of each SRAM named in the DEF. The
script stops without writing when a cell has no layout or a cell is left
without a parent.

Results
-------

The figures of the current flow are in runs/runs.rst and the record of the
latest run named there. The incremental ECO is described in
runs/2026-12-23-slew.rst, the clock tree in runs/2026-12-23-clock.rst.
