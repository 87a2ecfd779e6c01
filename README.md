# ofp: optimal-filter event processor, long-life grade

ofp is the four-channel correlated-noise optimal-filter event processor of the
readout ASIC of an underground cryogenic detector, on IHP SG13G2 at 115 MHz.
For every 512-sample record of four sensor channels it returns the amplitudes
of two pulse templates, a chi-square and the best lag. Each channel is
transformed with a block-floating-point FFT, every bin is whitened by the
inverse 4x4 noise covariance and correlated against both templates, and one
packed inverse transform gives the filter output at all 512 lags. The block is
flat, with ten SRAM macros, in an L-shaped outline whose northeast notch
belongs to the chip's front-end block. It is qualified for 15 years of
unattended operation, so its sign-off carries an 8% aging derate, tightened
transition limits and a clock-routing rule.

![routed layout](runs/2026-12-23-capscale.png)

The picture is the final database of run 2026-12-23-capscale (flow scripts of
commit 18ce855, RTL of the freeze commit ae96010): the west column of
covariance, template and twiddle buffers with their emptied channels, the four
channel buffers along the south edge, the record buffer under the notch, and
the open notch at the northeast. The design is **not signed off**. Its
recorded full sign-off run ended SIGNOFF OPEN: 26 checks passed, among them
routing, LVS, parasitics, DRC and antennas, and electrical, slack and clocks
are open; every miss stands in signoff/pending.

RTL freeze is declared on the RTL of commit 7608132 (three lanes), which
changes the peak detector and the scan_mode input of the first freeze commit
ae96010 (doc/specification.rst, RTL change after freeze), and the outline is
frozen in flow/ofp/outline_frozen.tcl.

## Targets and results

Figures come from run 2026-12-23-capscale (runs/2026-12-23-capscale.rst):
`make signoff` from a clean clone of commit 18ce855 and `signoff run
signoff/ofp.toml --record` on its build, whose figures are in
runs/signoff.csv; and from `make test` in CI.

| target | limit | measured | source |
|---|---|---|---|
| event throughput (bench_event_cycles) | at most 11,000 cycles | 10,767 at three lanes | sign-off goals, workload run |
| setup, func, slow corner with 1.134 derate | slack at least 0 | -0.289 ns on 2 endpoints; recovery met | sign-off slack |
| hold, every mode and corner | slack at least 0 | +0.066 ns | sign-off slack |
| clk_core insertion / skew | 3.0 ns / 0.6 ns | 2.222 ns / 0.557 ns extracted, passed | scripts/clock_report.tcl |
| transition 0.6 ns data, 0.35 ns clock | zero violations | 68 pins over at the slow corner, 7 at typical, 9 at fast | sign-off electrical |
| clock pin slew at typical / hclk port skew | 150 ps / 0.6 ns | 155.7 ps on 4 pins / 0.620 ns on 1 register | sign-off clocks |
| clock nets above the leaves on Metal4/Metal5, double width and spacing | zero exceptions | 985 exception shapes | scripts/clock_route_report.tcl |
| routing, DRC, LVS, antennas, parasitics | clean | passed | sign-off routing, drc, lvs, antenna, parasitics |
| static IR drop | at most 3% per rail | 0.11%, passed at 35.3 mW of workload power | sign-off power, ir |
| SRAM read path and input hold, slow and fast | slack at least 0 | read setup +0.919 ns at slow, input hold +0.115 ns at fast | scripts/sram_paths.tcl, runs/2026-12-23-capscale-sram.rpt |
| starting utilization of the L core | 52 +/- 0.5% | 51.99%, outline frozen | scripts/check_floorplan.tcl in CI |
| size | about 32,000 instances | 56,513 synthesized cells | sign-off size |
| RTL line and branch coverage | at least 90% | passed (98.7% lines, 95.9% branches at 6dd0c08) | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 control | 27 of 30 and 18 of 20 in `make test` at commit 0fa4a18, five survivors listed below | sign-off mutants |
| scan shift through every chain | all 8 chains | passed on the final netlist | scripts/scan_shift.sh |
| four-state reset | no unknown control output | passed | scripts/reset_4state.sh in CI |
| make signoff from a clean checkout | runs to the end | ran in 165 min at commit 18ce855 | runs/2026-12-23-capscale.rst |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: electrical, slack, clocks in signoff/pending | runs/signoff.csv |

## State

Closed:

- Specification, interface, numerics and the design review table with a
  covering test for each finding (doc/).
- Bit-exact reference model with a double-precision reference and 33 model
  tests; generated test cases in tests/cases/.
- Full RTL at three lanes, frozen, bit-exact to the model in all twelve bench
  runs and on the synthesized and final netlists (gatesim), proved equal from
  RTL to the final netlist (rtl, equiv).
- The flow from synthesis to GDS under make: placement with the west channels
  kept free, scan chains stitched by location, the shaped clock tree, global
  and detailed route with no overflow and no marker, fill, the ECO stage and
  the GDS. Hand-off view targets (GDS, LEF abstract of the L, Liberty per
  corner from a session of its own, SPEF, netlists, SDC per mode, pin order)
  and `make signoff`.
- Sign-off checks that pass: lock, design, bench, coverage, mutants, gatesim,
  size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir,
  corners, constrained, sdc, exceptions, goals, routing, lvs, parasitics,
  drc and antenna (run 2026-12-23-capscale).
- clk_core skew 0.557 ns and insertion 2.222 ns on extracted wires at the slow
  corner with the aging derate and sign-off's capacitance scale.
- The flow gives its estimates and every SPEF it reads sign-off's corner
  capacitance spread (x1.12 slow, x0.88 fast), so its repairs see the slow
  corner as sign-off does (doc/routing.rst).
- `make signoff` from a clean checkout of the flow as committed, with the
  hand-off views and scan shift on the final netlist.
- Hand-off views written again on the final database of run
  2026-12-23-capscale and checked: a SPEF per corner with sign-off's
  capacitance unit, Liberty models with the grade's derates and transition
  limits in their arcs (write_timing_model ignores derates, so the earlier
  slow model carried none), flat SDC read in a fresh OpenSTA session, and the
  grade scripts. The LEF and the Liberty models are committed under views/
  (`make views`) and pass sign-off's rebuilt check.
- Feed points of the chip's TopMetal2 straps for the IR check
  (signoff/ofp.power.toml from scripts/feed_points.tcl).

Open:

- Slew: 68 pins over the limit at the slow corner (7 at typical, 9 at fast).
  Most are nets between two repair buffers of the global-route stage whose
  detailed route runs longer than their global route (worst 1.727 ns); at the
  fast corner some SRAM BIST inputs reach 0.540 ns against 0.38 ns.
- Setup misses by 0.289 ns on two endpoints of the peak detector on the
  channel write data (u_fft_addr.cycle to u_bfp.inv_pending, about 30 logic
  levels). A further RTL pipeline stage there is not made; RTL is frozen.
- hclk port skew is 0.620 ns against 0.6 ns on one port register
  (u_ahb_slave.state[0]), which the ECO's port-register buffers missed; clock
  pin slew reads 155.7 ps against 150 ps at typical on 4 lane-2 flops.
- The clock routing report counts 985 exception shapes, mostly Metal2 and
  Metal3 jogs of 2 to 8 um between a pin and its Metal4 landing, beyond the
  report's 2 um pin-access reach. About a third lie beside a TopMetal1
  strap's via column; the rest have no cause found yet.
- The locked limit `cells = 64000` of signoff/ofp.limits.toml is twice the
  requirements' estimate of about 32,000 instances, so sign-off's size check
  allows up to 96,000 synthesized cells. The design has 56,513. The locked
  copy is kept unchanged.
- The grid has no Metal5 stripes over the standard cells (PDN-0179 with
  stripes along the rails); the IR check passes without them.
- Template B reads up to 0.4% low at high amplitude, because its 16-bit
  correlation words round to zero above bin 128 (doc/model.rst).
- Five mutants survive: a saturating negation of -32768 in the split, one
  carry-save bit of lane 1 fed by a rounding-constant bit that is always 0,
  two control terms of the lag and address units, and the record buffer's
  read enable held on in write cycles. Each changes no output for any legal
  input. doc/testbench.rst gives the arguments, which are written out by hand
  and not proved by a tool.
- The Liberty models' input constraints are shifted by each input's worst
  slack change under the derates, rise and fall alike, and their output arcs
  give late delays only. No model has been compared with a flat chip-level
  run, and no chip tool has read the LEF abstract.
- scripts/check_floorplan.tcl is meant for the placed database. On the final
  one its channel fill counts the filler cells, its chain trace stops at hold
  buffers and its notch item stops on an object without a box, so `make
  signoff` runs it on the placed database.

## Building and testing

The test command is

    make test

which runs the model tests, the four-state reset simulation and `signoff run
signoff/ofp.toml --only lock,design,bench,coverage,mutants`. CI (`.ci/run`)
runs it, then `make place check check_power_feeds early scan_shift`: the flow
through global placement, the floorplan and scan target check, the check that
the committed feed points match the grid, the early sign-off on the placed
database and the scan shift through every chain.

| target | result |
|---|---|
| `make kit` | graded run-time copies of the kit's Liberty in build/ofp/kit |
| `make synth` | build/ofp/synth/ofp_synth.v |
| `make floorplan scan pdn place` | build/ofp/2_1_floorplan.odb to 3_place.odb |
| `make cts grt route finish eco gds` | clock tree to build/ofp/final.odb and final.gds |
| `make handoff` | hand-off views in build/ofp/handoff (doc/handoff.rst) |
| `make views` | copies the LEF abstract and the three Liberty models to views/, which sign-off's rebuilt compares with the build |
| `make analyses` | excerpts of the clock, SRAM, lag loop, butterfly and scan reports of final.odb and of the power and IR of the sign-off run in SIGNOFF_DIR (default build/ofp/signoff), in build/ofp/analyses |
| `make check` | scripts/check_floorplan.tcl on the placed database |
| `make early` | `signoff run signoff/ofp.toml --early build/ofp/3_place.odb` |
| `make test` | model tests, reset simulation, bench, coverage and mutants |
| `make scan_capture` | capture cycles with scan_mode at 1, in which the SRAM enables must stay off |
| `make signoff` | everything to GDS, the views, the full sign-off run, the own checks and the SRAM path report at slow and fast; fails unless all pass and sign-off says PASS |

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
| scripts/ | outline derivation, stage stamps, floorplan check, own checks, layout picture |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | the reference manual (start at doc/index.rst) |
| runs/ | run records, and runs/signoff.csv written by `signoff run --record` |
