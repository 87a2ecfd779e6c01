# ofp: optimal-filter event processor, long-life grade

ofp is the four-channel correlated-noise optimal-filter event processor of the
readout ASIC of an underground cryogenic detector, on IHP SG13G2 at 115 MHz.
For every 512-sample record of four sensor channels it returns the amplitudes
of two pulse templates, a chi-square and the best lag. The block is flat,
with ten SRAM macros, in an L-shaped outline whose northeast notch belongs to
the chip's front-end block. It is qualified for 15 years of unattended
operation, so its sign-off carries an 8% aging derate, tightened transition
limits and a clock-routing rule.

<img src="runs/2026-12-25-repair.png" alt="routed layout" width="480">

The picture is the final database of run 2026-12-25-repair
(runs/2026-12-25-repair.rst), the layout of release 1.2 (doc/release.rst).
@@VERDICT@@ RTL freeze is declared on commit 7608132 (three lanes); three
repairs after freeze (commits d7b6ed0 and 53984c4) make W^0 exactly 1 in
every butterfly, keep the bridge's response through rst_core_n and register
EXPONENTS with the result (doc/specification.rst, Repairs after freeze). The
outline is frozen in flow/ofp/outline_frozen.tcl.

## Targets and results

@@SOURCE@@

| target | limit | measured | source |
|---|---|---|---|
@@TABLE@@

## State

Closed:

- Specification, interface, numerics, the design review table and the
  testbench cases that each finding, each reset and the first access after it
  rest on (doc/testbench.rst); bit-exact model with a double-precision
  reference whose accuracy is measured at every lag; generated test cases in
  tests/cases/.
- Full RTL at three lanes, frozen at 7608132 with the repairs after freeze,
  bit-exact to the model in the bench and on the synthesized and final
  netlists, proved equal from RTL to the final netlist.
- The flow from synthesis to GDS under make, with content-hash stamps. The
  ruled clock nets are routed first and alone on Metal4 and Metal5, and the
  clock trunk nets are held through the signal route and the ECO
  (doc/routing.rst).
@@CLOSED@@

Open:

@@OPEN@@
- The global route stage's repair and its reports disagree: the report taken
  after the stage reads a slow-corner hold of @@GRTHOLD@@ ns, an estimate on a
  global route that has no route for the held clock nets; the ECO repairs on
  extracted wires.
- The lane carry tree was not split: a carry-save version was bit-exact but
  placed worse and over the utilization target, and the setup met without it.
- Five mutants survive with hand-written arguments (doc/testbench.rst).
- Model accuracy (doc/model.rst, Accuracy), listed misses: with W^0 exact,
  round-half-up's bias adds up in the DC bin of the forward transform (up to
  11.2 LSB, over the model test's 6 LSB) and at output 0 of the inverse (6.7
  LSB); both tests stay in as strict expected failures. Template A at 500
  counts reads up to 0.27 counts off over all lags, against 0.25. Template B
  reads up to 1.31 counts off at 500 counts and its exact match reaches 0.64%
  of chi2_0, over 0.21%; a B pulse at lag 511 gives best lag 0.
- The Liberty models shift input constraints rise and fall alike and give late
  output delays only; no chip tool has read the views.
- No script or patch of an earlier ECO or metal change stands outside the
  flow: the ECO stage (flow/ofp/eco.tcl with flow/lib/eco.tcl) is part of
  every build and ran at commit @@ECOCOMMIT@@ in this run.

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
