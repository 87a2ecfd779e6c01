# ofp: optimal-filter event processor, long-life grade

ofp is the four-channel correlated-noise optimal-filter event processor of the
readout ASIC of an underground cryogenic detector, on IHP SG13G2 at 115 MHz.
For every 512-sample record of four sensor channels it returns the amplitudes
of two pulse templates, a chi-square and the best lag. The block is flat,
with ten SRAM macros, in an L-shaped outline whose northeast notch belongs to
the chip's front-end block. It is qualified for 15 years of unattended
operation, so its sign-off carries an 8% aging derate, tightened transition
limits and a clock-routing rule.

<img src="runs/2026-12-24-detour.png" alt="routed layout" width="480">

The picture is the final database of release 1.1, run 2026-12-24-detour
(runs/2026-12-24-detour.rst). The sign-off command ended **SIGNOFF PASS**,
but the clock routing rule of the long-life grade, which the project's own
scripts/clock_route_report.tcl measures, fails, so the design is **not
signed off** (doc/release.rst). RTL freeze is declared on
commit 7608132 (three lanes), which changes the peak detector and the
scan_mode input of the first freeze commit ae96010 (doc/specification.rst,
RTL change after freeze). The outline is frozen in
flow/ofp/outline_frozen.tcl.

## Targets and results

Figures come from run 2026-12-24-detour: `make signoff
SIGNOFF_FLAGS=--record` at commit 89ebb16 in a clean clone whose build was
made from an empty folder at 90b7d16 (to the fill stage) and c081bfc (ECO and
views), every later stage skipped on its content hash (runs/signoff.csv);
bench, coverage and mutants from the same sign-off run. The commits after
89ebb16 add this run's records, renew the figure of the clock routing row in
signoff/pending, and correct one comment in flow/lib/eco.tcl,
which changes the ECO stage's content hash, so `make signoff` there runs the
ECO again (at 8 threads the stage repeated an earlier run line for line,
runs/2026-12-24-detour.rst).

**The flow at the head is not that of release 1.1.** From commit 2f8e0d5 on,
the ruled clock nets are routed first, alone and on Metal4 and Metal5, and
held through the signal route and the ECO (doc/routing.rst). That flow has
run from an empty folder at one commit (41ff0d7) to the global route stage;
its route stage stopped there, and a run of the route stage at the head on
that build's database is recorded as a trial (runs/2026-12-24-clockheld.rst).
It has reached neither the ECO nor sign-off, and the table below is still
release 1.1's.

| target | limit | measured | source |
|---|---|---|---|
| event throughput (bench_event_cycles) | at most 11,000 cycles | 10,767 at three lanes | sign-off goals, workload run |
| setup, every mode, slow corner with 1.134 derate | slack at least 0 | +0.197 ns | sign-off slack |
| hold, every mode and corner | slack at least 0 | +0.095 ns | sign-off slack |
| clock-pin slew at typical, port skew | 150 ps, 0.6 ns | passed | sign-off clocks |
| clk_core insertion / skew, extracted | 3.0 ns / 0.6 ns | 2.284 ns / 0.597 ns (3 ps of margin) | scripts/clock_report.tcl |
| transition 0.6 ns data, 0.35 ns clock | zero violations | none at any corner | sign-off electrical |
| clock nets above the leaves on Metal4/Metal5 | zero exceptions | 1,318 exception shapes, open | scripts/clock_route_report.tcl |
| routing, parasitics | clean | passed | sign-off routing, parasitics |
| DRC, LVS, antennas | clean | passed | sign-off drc, lvs, antenna |
| static IR drop | at most 3% per rail | 0.119% VDD, 0.078% VSS at 35.66 mW of workload power | sign-off power, ir |
| SRAM read path and input hold, slow and fast | slack at least 0 | read setup +0.686 ns at slow, input hold +0.138 ns at fast | scripts/sram_paths.tcl |
| starting utilization of the L core | 52 +/- 0.5% | 52.09%, outline frozen | scripts/check_floorplan.tcl |
| size | at most 1.5 times the planned 32,000 cells (48,000) | 56,570 synthesized cells, fails (listed in signoff/pending) | sign-off size |
| RTL line and branch coverage | at least 90% | 98.7% lines, 96.0% branches | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20; survivors argued in doc/testbench.rst | sign-off mutants |
| scan shift and capture with scan_mode | all 8 chains, SRAMs off | passed on the final netlist | scripts/scan_shift.sh |
| four-state reset | no unknown control output | passed | scripts/reset_4state.sh |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; own clock routing report fails, so not signed off | runs/signoff.csv |

## State

Closed:

- Specification, interface, numerics, the design review table and the
  testbench cases that each finding, each reset and the first access after it
  rest on (doc/testbench.rst); bit-exact model with a double-precision
  reference; generated test cases in tests/cases/.
- Full RTL at three lanes, frozen at 7608132, bit-exact to the model in the
  bench and on the synthesized and final netlists, proved equal from RTL to
  the final netlist.
- The flow from synthesis to GDS under make, with content-hash stamps. Setup
  and hold are met in every mode and corner, the clock items of sign-off pass,
  and the clk_core skew is within 0.6 ns on the extracted wires.
- The ECO repairs on the extracted parasitics, routes only the changed nets,
  delays early SRAM clocks, and mends the nets that an extraction of its own
  route finds unjoined or over a limit, with a repeater at the middle of a
  route that runs round the SRAMs (doc/routing.rst).
- Slew, capacitance and fanout: no pin over its limit at any corner
  (sign-off electrical, run 2026-12-24-detour).
- Hand-off views: GDS, LEF abstract of the L, Liberty per corner with the
  grade's derates and limits, SPEF per extraction corner, netlists, flat SDC
  per mode, pin order and the grade scripts; the LEF and Liberty models are
  committed under views/ and pass sign-off's rebuilt check
  (doc/handoff.rst, doc/integration.rst, doc/release.rst).

Open:

- The clock routing report counts 1,318 exception shapes on 715 nets above
  the leaf level in release 1.1, Metal2 and Metal3 jogs between a pin and its
  Metal4 landing. Three attempts missed (runs/2026-12-24-release.rst). The
  fourth, the clock-first route at the head, routes 1,179 of the 1,180 ruled
  nets on Metal4 and Metal5 with no exception shape in its clock stage, keeps
  1,160 of those wires through the global route stage, and in a trial of
  the route stage on that build's database left **no exception shape** after
  the signal route (run 2026-12-24-clockheld). The ECO and sign-off have not
  run with it, so the class stays open in signoff/pending with release 1.1's
  figure. On the finish stage's extraction of that trial the clk_core skew
  is 0.628 ns, over the 0.6 ns limit before the ECO, which in release 1.1
  did not balance the tree again.
- The global route stage's repair and its reports disagree: repair_timing
  began at a setup WNS of -1.047 ns where the report taken just before it read
  +0.767 ns, and the hold repair began at -0.023 ns where the report after the
  stage reads -0.559 ns, an SRAM input hold at the slow corner (u_rec_buf
  A_DIN[0], run 2026-12-24-clockheld). The probable cause, not yet tried, is
  that the resizer estimates a ruled clock net that it touches from the
  global route, which has no route for it, and so drops the net's wire from
  the clock arrivals. The ECO, which repairs on extracted wires, has not run
  with this flow.
- Release 1.2 is not recorded: no `make signoff SIGNOFF_FLAGS=--record` has
  run at one commit from an empty folder with the clock-first flow.
- The own clk_core skew passes by 3 ps in release 1.1. The ECO's route drew
  287 clock nets again, among them trunk nets that gained antenna diodes, and
  added 0.064 ns to the skew of the tree as built (runs/2026-12-24-detour.rst).
  The head's ECO holds every ruled clock net that it does not change; its
  effect on the skew has not been measured, since no run has reached the ECO
  with it.
- The detour repeater has acted only on two-pin nets; its choice of loads on
  a net with several branches has not been exercised by a run.
- The lane carry tree was not split: a carry-save version was bit-exact but
  placed worse and over the utilization target, and the setup met without it.
- Five mutants survive with hand-written arguments (doc/testbench.rst).
- Template B reads up to 0.4% low at high amplitude (doc/model.rst).
- The Liberty models shift input constraints rise and fall alike and give late
  output delays only; no chip tool has read the views.

## Building and testing

The test command is

    make test

which runs the model tests, the four-state reset simulation and `signoff run
signoff/ofp.toml --only lock,design,bench,coverage,mutants`. CI (`.ci/run`)
runs it, then `make place check check_power_feeds early scan_shift
scan_capture`: the flow through global placement, the floorplan and scan
target check, the check that the committed feed points match the grid, the
early sign-off on the placed database, the scan shift through every chain and
the capture cycles with scan_mode at 1.

| target | result |
|---|---|
| `make kit` | graded run-time copies of the platform's standard-cell and the kit's SRAM Liberty in build/ofp/kit |
| `make synth` | build/ofp/synth/ofp_synth.v |
| `make floorplan scan pdn place` | build/ofp/2_1_floorplan.odb to 3_place.odb |
| `make cts clock_route grt route finish eco gds` | clock tree, the ruled clock nets routed alone (5_0_clock.odb), then the signals, to build/ofp/final.odb and final.gds |
| `make handoff` | hand-off views in build/ofp/handoff (doc/handoff.rst) |
| `make views` | copies the LEF abstract and the three Liberty models to views/, which sign-off's rebuilt compares with the build |
| `make analyses` | excerpts of the clock, SRAM, lag loop, butterfly and scan reports of final.odb and of the power and IR of the sign-off run in SIGNOFF_DIR (default build/ofp/signoff), in build/ofp/analyses |
| `make check` | scripts/check_floorplan.tcl on the placed database |
| `make early` | `signoff run signoff/ofp.toml --early build/ofp/3_place.odb` |
| `make test` | model tests, reset simulation, bench, coverage and mutants |
| `make scan_capture` | capture cycles with scan_mode at 1, in which the SRAM enables must stay off |
| `make signoff` | everything to GDS, the views, the full sign-off run, the own checks and the SRAM path report at slow and fast; fails unless all pass and sign-off says PASS; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |

Each stage keeps a content-hash stamp and reruns only when its inputs change.
`build/` may be a link to a cache folder; everything rebuilds from the
committed files.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its
Python module, tclsh with tcllib, Python 3 with NumPy and pytest, and the IHP
SG13G2 PDK under `$PDK_ROOT` with the OpenROAD-flow-scripts platform under
`$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and the four-state reset bench |
| model/ | bit-exact reference model, double-precision reference, case generator, model tests |
| tests/cases/ | generated test cases (model/make_cases.py) and the grade-change refusal input |
| constraints/ | SDC for the func and shift modes |
| flow/ | grade change, synthesis and the OpenROAD flow library and block scripts |
| scripts/ | outline derivation, stage stamps, floorplan check, own checks, layout and zoomed pictures |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | the reference manual (start at doc/index.rst) |
| runs/ | run records, and runs/signoff.csv written by `signoff run --record` |
