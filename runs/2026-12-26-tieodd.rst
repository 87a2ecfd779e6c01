Run 2026-12-26-tieodd
=====================

The layout of the RTL with the tie rounding of commits a5b915c and db4254f
(release 1.3): the butterflies, the split and the exponent alignment round
a tie to odd, so that round-half-up's bias no longer sums at output 0 of
the inverse and a template-B pulse at lag 511 keeps lag 511
(doc/specification.rst, Repairs after freeze). The flow is unchanged from
release 1.2 (commit 6c7ea62); every stage ran again from an empty folder,
since the netlist changed.

How it was built
----------------

``make views gds THREADS=12`` in a clean clone with an empty build folder,
then ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in the same clone.

=======  ========================================================================
commit   what the build did
=======  ========================================================================
a5b915c  synthesis to the global route stage; stopped there, since the
         floorplan check of .ci/run at cc78a6d (same RTL) read 52.60% starting
         utilization, over the 52 +/- 0.5% target: the tie detection on the
         registered sums kept their 15 low bits (57,960 instances, 5,953 flops)
db4254f  every stage from an empty folder to the GDS and the views (tie flags
         read from the carry-save rows: 57,603 instances, 5,845 flops)
2b0f182  ``make signoff SIGNOFF_FLAGS=--record``; it adds only the views of
         this build, the size pending row and docs, so every stage was skipped
         on its content hash
=======  ========================================================================

Figures
-------

Slack in ns at the slow corner with the 1.134 late derate unless a corner is
named, from the stage logs and from sign-off (runs/signoff.csv).

==============================  ===========================================================
item                            figure
==============================  ===========================================================
synthesis                       57,603 instances, 1,880,408 um2, 5,845 flops (release 1.2:
                                56,891, 1,875,109 um2, 5,837)
place                           starting utilization 52.35% of the frozen L core; setup
                                WNS -0.56 before the tree
global route                    overflow 0; the stage's report after its repair: setup
                                +0.771, hold -0.490 at slow and -0.206 at fast, on a global
                                route without the held clock nets (as in release 1.2)
route stage                     771 trunk nets held with 8,219 patches, 26 ruled nets routed
                                with the signals; no router marker
finish (extracted)              setup -0.016, hold +0.069 at slow and -0.040 at fast
ECO before its route            546 tie cells put back, 3 stages ahead of early SRAM
                                clocks, 693 hold buffers; spreading moved 1 new or changed
                                clock stage a round; 766 trunk nets held, 434 ruled nets
                                routed with the signals
probe rounds                    round 0: 5 pins over a limit (4 detour repeaters), setup
                                +0.112, hold +0.054; round 1: no pin over a limit, same
                                slack; no router marker; 5 trunk nets changed
sign-off                        SIGNOFF OPEN, 29 checks passed, size open (57,572 cells
                                against 48,000); setup +0.112, hold +0.097 (fast);
                                electrical, routing, lvs, drc, antenna passed; 36.08 mW,
                                IR 0.119% on VDD and 0.080% on VSS; coverage 98.9% lines,
                                96.2% branches; mutants 27 of 30 and 19 of 20
own checks of make signoff      scan shift through all 8 chains (six of 869 flops, 89 and
                                542) and capture, four-state reset, floorplan and scan
                                targets (16 passed, 52.35%) passed; SRAM read setup +0.731
                                at slow, input hold +0.101 at fast; clock report: clk_core
                                insertion 2.187 ns, skew 0.532 ns; clock routing report:
                                29 exception shapes on 6 of 773 nets, fails
==============================  ===========================================================

The 29 exception shapes lie on the nets of the three SRAM clock stages that
the ECO puts in (clkmacro_1, _2, _3), on clkbal_472_net and clksplit_12_net
beside them and on clknet_4_8__leaf_u_tpl_buf[0].read_clk: nets that the
ECO changes or adds and routes with the signals, as in release 1.2 (45
shapes on 8 nets). clock_route_exceptions.txt lists them.
runs/2026-12-26-tieodd.png shows the final database (final.def, drawn by
scripts/layout_picture.py).

``make analyses`` on this build wrote the excerpts in runs/2026-12-26-tieodd/.

Not run or not checked
----------------------

The build of a5b915c was stopped at its global route stage and not signed
off. ``signoff run signoff/ofp.toml --release`` was not run, since
the size stays open.

After the record, the router's own check (scripts/router_check.py at a later
commit) ran on this build's route-stage and final databases: 303 and 78
markers, none between different nets
(runs/2026-12-26-tieodd/router_check.txt). They were not examined one by
one.
