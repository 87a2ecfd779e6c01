Release 1.0
===========

Release 1.0 of ofp is the block of commit 39ce6cf, built by ``make signoff`` in a
clean clone (run 2026-12-24-release, runs/2026-12-24-release.rst). The RTL is
that of the freeze commit 7608132 at three lanes. Sign-off ended
**SIGNOFF OPEN** (29 checks passed, electrical open), so the block is not signed off, and
``signoff run signoff/ofp.toml --release`` was not run, since its bars allow
nothing open.

Signed off
----------

``make signoff SIGNOFF_FLAGS=--record`` at 39ce6cf, on a build made from an
empty folder in a clean clone, passed every check of sign-off but one.

============================  ==============================================
check                         result
============================  ==============================================
slack, every mode and corner  setup +0.197 ns, hold +0.095 ns
clocks, corners, sdc,         passed
constrained, exceptions
routing, parasitics,          passed, no open, short or marker
antenna
LVS, DRC                      passed, no violation of the kit's deck
power, IR                     35.66 mW at the workload, 0.119% on VDD and
                              0.078% on VSS
bench, gatesim, equiv, rtl,   passed, 10,767 cycles per event
crossings, structure
coverage, mutants             98.7% lines, 96.0% branches; 27 of 30 and 18 of
                              20 control mutants caught
rebuilt                       views/ equal the build's views
============================  ==============================================

The own checks of the same run pass except the clock routing report: scan
shift and capture, four-state reset, floorplan and scan targets (52.09%),
SRAM read setup +0.686 ns at slow and input hold +0.138 ns at fast, and
clk_core skew 0.597 ns with 2.284 ns of insertion.

Open items
----------

Each open item stands in signoff/pending or in the own checks of
``make signoff``.

=====================  ===============================  ==========================================
item                   figure                           cause
=====================  ===============================  ==========================================
electrical (slew)      place33776/A 0.728 ns at the     a 453 um net in the west column whose
                       slow corner, limit 0.6 ns        route carries about four times its span
                                                        of wire around the SRAMs;
                                                        repair_design sizes on a Steiner estimate
                                                        and left it unchanged
clock routing          1,321 exception shapes, limit 0  the detailed router jogs on Metal2 and
                                                        Metal3 between a clock pin and its
                                                        Metal4 landing; three attempts missed
                                                        (runs/2026-12-24-release.rst)
=====================  ===============================  ==========================================

Hand-off views
--------------

The views are written by ``make handoff`` into build/ofp/handoff/ from the
routed database of the release run, and each is checked after it is written
(doc/handoff.rst). views/ holds the LEF abstract and the three Liberty models
of this build, which sign-off's rebuilt check compares with a rebuild.

==================================  ==========================  =====================================
view                                file                        make target
==================================  ==========================  =====================================
routed GDS with cell and SRAM       ofp.gds                     handoff_gds
layouts merged
netlist, with supply ports          ofp.v, ofp_pg.v             handoff_netlist
LEF abstract of the L               ofp.lef                     handoff_lef
Liberty, slow with aging derate,    ofp_slow.lib, ofp_typ.lib,  handoff_liberty_slow, _typ, _fast
typical, fast                       ofp_fast.lib
SPEF per extraction corner          ofp_slow.spef,              handoff_spef
                                    ofp_typ.spef, ofp_fast.spef
SDC, func and shift                 ofp_func.sdc,               handoff_sdc_func, handoff_sdc_shift
                                    ofp_shift.sdc
pin order                           ofp_pins.txt                handoff_pins
grade-change scripts and note       grade/                      handoff_grade
==================================  ==========================  =====================================

The integration notes (doc/integration.rst) give the outline, pins, supply,
clock insertion and the block's IR drop from this run.
