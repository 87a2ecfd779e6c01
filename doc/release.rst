Releases
========

Release 1.2, not recorded
-------------------------

Release 1.2 is to be the layout of the RTL with its repairs after freeze
(doc/specification.rst, Repairs after freeze) and the clock-first route
(doc/routing.rst). Run 2026-12-25-repair (runs/2026-12-25-repair.rst) built
it in a clean clone, from an empty folder at commit 5631991 to the global
route stage and at later commits for the route stage and the ECO.
The route stage left no exception shape of the clock routing rule and no
router marker, but the ECO stopped in its probe round on its own held-wire
check, so there is no final database. ``make signoff SIGNOFF_FLAGS=--record`` has not run on it, so
release 1.2 has no sign-off figures, views/ still holds the views of release
1.1, and the block is not signed off.

Release 1.1
-----------

Release 1.1 of ofp is the block of commit 89ebb16, built in a clean clone
(run 2026-12-24-detour, runs/2026-12-24-detour.rst). The RTL is that of the
freeze commit 7608132 at three lanes. It differs from release 1.0 (commit
39ce6cf, runs/2026-12-24-release.rst) only in the ECO stage, which puts a
repeater at the middle of three routes that ran round the template SRAMs.
The sign-off command ended **SIGNOFF PASS** with 30 checks passed, but the
own clock routing report fails, so the block is **not signed off**, and
``signoff run signoff/ofp.toml --release`` was not run.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` at 89ebb16, on a build whose stages
up to the fill were made from an empty folder in a clean clone (90b7d16) and
whose ECO and views were made at c081bfc, passed every check of sign-off.

============================  ==============================================
check                         result
============================  ==============================================
slack, every mode and corner  setup +0.197 ns, hold +0.095 ns
clocks, corners, sdc,         passed
constrained, exceptions
electrical                    passed, no pin over its slew, capacitance or
                              fanout limit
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
~~~~~~~~~~

The open item stands in signoff/pending and in the own checks of
``make signoff``.

=====================  ===============================  ==========================================
item                   figure                           cause
=====================  ===============================  ==========================================
clock routing          1,318 exception shapes, limit 0  the detailed router jogs on Metal2 and
                                                        Metal3 between a clock pin and its
                                                        Metal4 landing; three attempts missed
                                                        (runs/2026-12-24-release.rst)
=====================  ===============================  ==========================================

The own clk_core skew passes by 3 ps; the ECO's route adds 0.064 ns to the
skew of the tree as built (runs/2026-12-24-detour.rst).

Hand-off views
~~~~~~~~~~~~~~

The views are written by ``make handoff`` into build/ofp/handoff/ from the
routed database of run 2026-12-24-detour, and each is checked after it is written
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
                                    ofp_typ.spef,
                                    ofp_fast.spef
SDC, func and shift                 ofp_func.sdc,               handoff_sdc_func, handoff_sdc_shift
                                    ofp_shift.sdc
pin order                           ofp_pins.txt                handoff_pins
grade-change scripts and note       grade/                      handoff_grade
==================================  ==========================  =====================================

The integration notes (doc/integration.rst) give the outline, pins, supply,
clock insertion and the block's IR drop from this run.
