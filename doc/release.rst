Releases
========

Release 1.3
-----------

Release 1.3 of ofp is the layout of the RTL with its four repairs after
freeze, the last of which rounds ties to odd in the butterflies, the split
and the exponent alignment (commits a5b915c and db4254f; doc/specification.rst,
Repairs after freeze), built in run 2026-12-26-tieodd
(runs/2026-12-26-tieodd.rst): every stage from an empty folder at commit
db4254f, with the flow of release 1.2. ``make signoff SIGNOFF_FLAGS=--record``
ran on that build at 2b0f182, which adds only its views, the size pending
row and docs, and ended **SIGNOFF OPEN** with 29 checks passed: every check
that ran passed except the size, which stays open. The own clock routing
report fails, so the block is **not signed off**, and ``signoff run
signoff/ofp.toml --release`` was not run.

Sign-off
~~~~~~~~

============================  ==============================================
check                         result
============================  ==============================================
slack, every mode and corner  setup +0.112 ns, hold +0.097 ns
clocks, corners, sdc,         passed
constrained, exceptions
electrical                    passed, no pin over its slew, capacitance or
                              fanout limit (antenna diodes aside)
routing, parasitics,          passed, no open, short or marker
antenna
LVS, DRC                      passed, no violation of the kit's deck
power, IR                     36.08 mW at the workload, 0.119% on VDD and
                              0.080% on VSS
bench, gatesim, equiv, rtl,   passed, 10,767 cycles per event
crossings, structure
coverage, mutants             98.9% lines, 96.2% branches; 27 of 30 and 19 of
                              20 control mutants caught
rebuilt                       views/ equal the build's views
size                          open: 57,572 cells against at most 48,000
============================  ==============================================

The own checks of the same run pass except the clock routing report (29
exception shapes): scan shift and capture through all 8 chains, four-state
reset, floorplan and scan targets (16 passed, 52.35%), SRAM read setup
+0.731 ns at slow and input hold +0.101 ns at fast, and clk_core skew 0.532
ns with 2.187 ns of insertion (runs/2026-12-26-tieodd/clock.txt).

Open items
~~~~~~~~~~

The open items stand in signoff/pending and in the own checks of
``make signoff``.

=====================  ===============================  ==========================================
item                   figure                           cause
=====================  ===============================  ==========================================
size                   57,572 cells, limit 48,000       a lane costs about 8,150 instances, and two
                                                        lanes miss the cycle limit
                                                        (doc/specification.rst, Lane count)
clock routing          29 exception shapes on 6 nets,   the ECO routes the nets that it changes or
                       limit 0                          adds with the signals, among them its SRAM
                                                        clock stages (runs/2026-12-26-tieodd.rst)
=====================  ===============================  ==========================================

Hand-off views
~~~~~~~~~~~~~~

The views are written by ``make handoff`` into build/ofp/handoff/ from the
final database of run 2026-12-26-tieodd, and each is checked after it is
written (doc/handoff.rst). views/ holds the LEF abstract and the three
Liberty models of this build, which sign-off's rebuilt check compares with a
rebuild. The LEF abstract is that of release 1.2; the set of views and
their make targets are those of release 1.1 below.

Release 1.2
-----------

Release 1.2 of ofp is the layout of the RTL with its first three repairs
after freeze (doc/specification.rst, Repairs after freeze) and the clock-first route with
held trunk wires (doc/routing.rst), built in run 2026-12-25-held
(runs/2026-12-25-held.rst): its stages up to the global route stage come
from an empty folder at commit 5631991 and were skipped on their content
hash, and its route stage, finish stage, ECO, GDS and views were built at
commit 6c7ea62. ``make signoff SIGNOFF_FLAGS=--record`` ran on that build at
6c7ea62 and ended **SIGNOFF OPEN** with 29 checks passed: every check that ran passed except the size,
which stays open. The own clock routing report fails, so the block is **not
signed off**, and ``signoff run signoff/ofp.toml --release`` was not run.
Its RTL rounds ties half up, so a template-B pulse at lag 511 gives lag 0.

Sign-off
~~~~~~~~

============================  ==============================================
check                         result
============================  ==============================================
slack, every mode and corner  setup +0.122 ns, hold +0.075 ns
clocks, corners, sdc,         passed
constrained, exceptions
electrical                    passed, no pin over its slew, capacitance or
                              fanout limit (antenna diodes aside)
routing, parasitics,          passed, no open, short or marker
antenna
LVS, DRC                      passed, no violation of the kit's deck
power, IR                     35.42 mW at the workload, 0.132% on VDD and
                              0.112% on VSS
bench, gatesim, equiv, rtl,   passed, 10,767 cycles per event
crossings, structure
coverage, mutants             98.9% lines, 96.2% branches; 27 of 30 and 18 of
                              20 control mutants caught
rebuilt                       views/ equal the build's views
size                          open: 56,860 cells against at most 48,000
============================  ==============================================

The own checks of the same run pass except the clock routing report (45
exception shapes): scan shift and capture through all 8 chains, four-state
reset, floorplan and scan targets (16 passed, 52.21%), SRAM read setup
+0.716 ns at slow and input hold +0.075 ns at fast, and clk_core skew 0.539
ns with 2.225 ns of insertion (runs/2026-12-25-held/clock.txt).

Open items
~~~~~~~~~~

The open items stand in signoff/pending and in the own checks of
``make signoff``.

=====================  ===============================  ==========================================
item                   figure                           cause
=====================  ===============================  ==========================================
size                   56,860 cells, limit 48,000       a lane costs about 8,150 instances, and two
                                                        lanes miss the cycle limit
                                                        (doc/specification.rst, Lane count)
clock routing          45 exception shapes on 8 nets,   the ECO routes the nets that it changes or
                       limit 0                          adds with the signals, among them its SRAM
                                                        clock stages (runs/2026-12-25-held.rst)
=====================  ===============================  ==========================================

Hand-off views
~~~~~~~~~~~~~~

The views are written by ``make handoff`` into build/ofp/handoff/ from the
final database of run 2026-12-25-held, and each is checked after it is
written (doc/handoff.rst). views/ holds the LEF abstract and the three
Liberty models of this build, which sign-off's rebuilt check compares with a
rebuild. The set of views and their make targets are those of release 1.1
below.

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
(doc/handoff.rst). views/ held the LEF abstract and the three Liberty models
of this build until release 1.2 replaced them.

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
