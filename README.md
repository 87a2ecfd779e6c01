# ofp: optimal-filter event processor, long-life grade

ofp is the four-channel correlated-noise optimal-filter event processor of the
readout ASIC of an underground cryogenic detector, on IHP SG13G2 at 115 MHz.
For every 512-sample record of four sensor channels it returns the amplitudes
of two pulse templates, a chi-square and the best lag. The block is flat,
with ten SRAM macros, in an L-shaped outline whose northeast notch belongs to
the chip's front-end block. It is qualified for 15 years of unattended
operation, so its sign-off carries an 8% aging derate, tightened transition
limits and a clock-routing rule.

<img src="runs/2026-12-26-tieodd.png" alt="routed layout" width="480">

The picture is the final database of release 1.3 (run 2026-12-26-tieodd,
runs/2026-12-26-tieodd.rst), the layout of the RTL with its repairs after
freeze. RTL freeze is declared on commit 7608132 (three lanes); four
repairs after freeze (commits d7b6ed0, 53984c4 and a5b915c with db4254f)
make W^0 exactly 1 in every butterfly, keep the bridge's response through
rst_core_n, register EXPONENTS with the result and round ties to odd in the
butterflies, the split and the exponent alignment (doc/specification.rst,
Repairs after freeze). The outline is frozen in flow/ofp/outline_frozen.tcl.

**The block is not signed off.** Release 1.3 (run 2026-12-26-tieodd, build
of commit db4254f) passed every check of sign-off that ran except the size,
which stays open (57,572 cells against at most 48,000, signoff/pending), so
sign-off ended SIGNOFF OPEN; the own clock routing report fails with 29
exception shapes on 6 nets. Release 1.2 (run 2026-12-25-held, commit
6c7ea62) ended the same way, with 45 exception shapes, and its RTL gives
lag 0 for a template-B pulse at lag 511 (doc/release.rst).

## Targets and results

Figures of release 1.3 come from run 2026-12-26-tieodd: `make signoff
SIGNOFF_FLAGS=--record` at commit 2b0f182 on the build of commit db4254f
(runs/signoff.csv), whose stages were all built from an empty folder at
db4254f; 2b0f182 adds only that build's views, the size pending row and
docs, so sign-off's make skipped every stage on its content hash. Figures of
release 1.2 come from run 2026-12-25-held at commit 6c7ea62.

| target | limit | release 1.2 | release 1.3 | source |
|---|---|---|---|---|
| event throughput (bench_event_cycles) | at most 11,000 cycles | 10,767 | 10,767 | sign-off bench, workload run |
| setup, every mode, slow corner with 1.134 derate | slack at least 0 | +0.122 ns | +0.112 ns | sign-off slack |
| hold, every mode and corner | slack at least 0 | +0.075 ns (fast corner) | +0.097 ns (fast corner) | sign-off slack |
| clock-pin slew at typical, port skew | 150 ps, 0.6 ns | passed | passed | sign-off clocks |
| clk_core insertion / skew, extracted | 3.0 ns / 0.6 ns | 2.225 / 0.539 ns | 2.187 / 0.532 ns | scripts/clock_report.tcl |
| transition 0.6 ns data, 0.35 ns clock | zero violations | none | none | sign-off electrical |
| clock nets above the leaves on Metal4/Metal5 | zero exceptions | 45 shapes on 8 of 724 nets, fails | 29 shapes on 6 of 773 nets, fails | scripts/clock_route_report.tcl |
| routing, parasitics | clean | passed | passed | sign-off routing, parasitics |
| DRC, LVS, antennas | clean | passed | passed | sign-off drc, lvs, antenna |
| static IR drop | at most 3% per rail | 0.132% VDD, 0.112% VSS | 0.119% VDD, 0.080% VSS | sign-off power, ir |
| starting utilization of the L core | 52 +/- 0.5% | 52.21% | 52.35% | scripts/check_floorplan.tcl |
| size | at most 1.5 times the planned 32,000 cells (48,000) | 56,860 cells, open | 57,572 cells (57,603 synthesized instances), open (signoff/pending) | sign-off size |
| RTL line and branch coverage | at least 90% | 98.9%, 96.2% | 98.9%, 96.2% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| scan shift and capture with scan_mode | all 8 chains, SRAMs off | passed | passed on the final netlist | scripts/scan_shift.sh |
| four-state reset | no unknown control output | passed | passed | scripts/reset_4state.sh |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed, size open; own clock routing report fails | SIGNOFF OPEN, 29 checks passed, size open; own clock routing report fails | runs/signoff.csv |

## State

Closed:

- Specification, interface, numerics, the design review table and the
  testbench cases that each finding, each reset and the first access after it
  rest on (doc/testbench.rst); bit-exact model with a double-precision
  reference whose accuracy is measured at every lag; generated test cases in
  tests/cases/.
- Full RTL at three lanes, frozen at 7608132 with the repairs after freeze,
  bit-exact to the model in the bench; sign-off's gate-level simulation and
  equivalence proof passed on release 1.3's netlists.
- The flow from synthesis to GDS under make, with content-hash stamps. The
  ruled clock nets are routed first and alone on Metal4 and Metal5, and the
  clock trunk nets, with their patches, are held through the signal route
  and the ECO (doc/routing.rst). The ECO repairs setup, hold and the
  electrical limits on each probe's extraction.
- Release 1.3's layout and hand-off views (GDS, LEF abstract of the L,
  Liberty per corner with the grade's derates and limits, SPEF per
  extraction corner, netlists, flat SDC per mode, pin order and the grade
  scripts); views/ holds its LEF abstract and Liberty models (doc/handoff.rst,
  doc/integration.rst, doc/release.rst).

Open:

- The size: 57,572 cells in sign-off's count (57,603 synthesized
  instances) against at most 48,000 (signoff/pending, doc/specification.rst,
  Lane count). Sign-off holds the block open on it.
- The clock routing rule: 29 exception shapes on 6 of 773 nets above the
  leaf level in release 1.3, all on nets that the ECO changes or adds (the
  SRAM clock stages and their neighbours), which it routes with the signals
  (signoff/pending; runs/2026-12-26-tieodd/clock_route_exceptions.txt).
- The global route stage's repair and its reports disagree: the report taken
  after the stage reads a slow-corner hold of -0.490 ns in release 1.3, an
  estimate on a global route that has no route for the held clock nets; the
  finish stage's extraction reads +0.069 ns there (-0.040 ns at fast), and
  the ECO repairs it.
- Under the router's own check (scripts/router_check.py,
  runs/2026-12-26-tieodd/router_check.txt), release 1.3's final database has
  78 spacing markers, each inside one clock net on Metal4 (51 nets), and no
  other; its route stage's database had 82 such spacing markers, 220
  minimum-area markers on clock nets on Metal4 and Metal5 and one
  minimum-width marker on a signal net on Metal2, none of which remain after
  the ECO's routing. Sign-off's routing and drc checks report none of them;
  the markers were not examined one by one.
- The lane carry tree was not split: a carry-save version was bit-exact but
  placed worse and over the utilization target, and the setup met without it.
- Four mutants survive in release 1.3's draw, each with a hand-written
  argument (doc/testbench.rst).
- Model accuracy (doc/model.rst, Accuracy;
  runs/2026-12-26-accuracy-grid.txt, commit 09c38fa), over every lag on a
  grid of both amplitudes up to the largest pulse that does not clip: amp_a
  within 0.086% of A plus 0.736% of B plus 1 count, amp_b within 0.081% of A
  plus 0.378% of B plus 1 count, the chi-square of an exact match below
  0.871% of chi2_0 plus 2. Template A alone reads within 0.082% from 500
  counts, so the model test's 0.05% holds at 20,000 counts (0.049%) but not
  at every amplitude (0.059% at 16,000, 0.081% at 23,000). These come from
  the 16-bit correlation words.
- The whitening, correlation and lag-stage shifts (rsh of the Numerics
  chapter) still round half up. Their ties are rare, since they drop 12 to
  15 bits of products (the chi-square baseline a variable number of a wide
  sum), and in a model trial rounding them to odd as well left every figure
  of the lag sweep at eight pulses unchanged; they were not changed.
- The Liberty models shift input constraints rise and fall alike and give late
  output delays only; no chip tool has read the views.

No script or patch of an earlier ECO or metal change stands outside the flow:
the ECO stage (flow/ofp/eco.tcl with flow/lib/eco.tcl) is part of every
build, and in run 2026-12-26-tieodd it ran at commit db4254f.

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
| model/ | bit-exact reference model, double-precision reference, transform error report, case generator, model tests |
| tests/cases/ | generated test cases (model/make_cases.py) and the grade-change refusal input |
| constraints/ | SDC for the func and shift modes |
| flow/ | grade change, synthesis and the OpenROAD flow library and block scripts |
| scripts/ | outline derivation, stage stamps, floorplan check, own checks, layout and zoomed pictures |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | the reference manual (start at doc/index.rst) |
| runs/ | run records, and runs/signoff.csv written by `signoff run --record` |
