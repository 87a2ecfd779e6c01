THREADS ?= 4
PYTHON ?= /usr/bin/python3
LANES ?= 3
BUILD ?= build/ofp
KIT := $(BUILD)/kit
NETLIST ?= $(BUILD)/synth/ofp_synth.v
STAGE := tclsh scripts/stage.tcl
# The thread count reaches OpenROAD through THREADS in the environment, which keeps it out of the
# stage digests, so that a run with another count does not rebuild every stage.
OPENROAD := openroad -no_init -exit
FLOW_LIB := flow/lib/common.tcl flow/ofp/setup.tcl
FROZEN := $(wildcard flow/ofp/outline_frozen.tcl)

# a constraint that matches nothing
UNMATCHED := 'STA-(0349|0350|0351|0352|0471|0472|0473)'

export THREADS
export BUILD_DIR := $(abspath $(BUILD))
export STAGE_DIR := $(abspath $(BUILD))
export NETLIST

.PHONY: kit synth outline floorplan scan pdn place check early test scan_shift scan_capture cts clock_route grt route finish eco gds \
	power_feeds check_power_feeds signoff

kit:
	$(STAGE) kit -out $(KIT)/sg13g2_stdcell_slow_1p08V_125C.lib -in flow/grade \
		-- tclsh flow/grade/grade_kit.tcl $(KIT)

synth: kit
	$(STAGE) synth -out $(NETLIST) -in rtl design.json flow/ofp/synth.tcl $(KIT) -var LANES=$(LANES) \
		-- env OUT_DIR=$(BUILD)/synth LANES=$(LANES) KIT_DIR=$(KIT) yosys -c flow/ofp/synth.tcl

outline: synth
	$(STAGE) outline -out $(BUILD)/outline.tcl -in $(NETLIST) scripts/derive_outline.tcl $(FLOW_LIB) \
		-- $(OPENROAD) scripts/derive_outline.tcl

floorplan: outline
	$(STAGE) 2_1_floorplan -out $(BUILD)/2_1_floorplan.odb \
		-in $(NETLIST) $(BUILD)/outline.tcl $(FROZEN) $(KIT) $(FLOW_LIB) flow/lib/floorplan.tcl flow/ofp/floorplan.tcl \
		-- $(OPENROAD) flow/ofp/floorplan.tcl

scan: floorplan
	$(STAGE) 2_2_scan -out $(BUILD)/2_2_scan.odb -in $(BUILD)/2_1_floorplan.odb $(FLOW_LIB) flow/lib/scan_replace.tcl \
		-- env FLOW_SETUP=flow/ofp/setup.tcl $(OPENROAD) flow/lib/scan_replace.tcl

pdn: scan
	$(STAGE) 2_3_pdn -out $(BUILD)/2_3_pdn.odb -in $(BUILD)/2_2_scan.odb $(FLOW_LIB) flow/lib/pdn.tcl flow/ofp/pdn.tcl \
		-- $(OPENROAD) flow/ofp/pdn.tcl

place: pdn
	$(STAGE) 3_place -out $(BUILD)/3_place.odb \
		-in $(BUILD)/2_3_pdn.odb $(FLOW_LIB) constraints flow/grade/grade.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl \
		flow/lib/place.tcl flow/ofp/place.tcl \
		-forbid $(UNMATCHED) -- $(OPENROAD) flow/ofp/place.tcl

check: place
	$(OPENROAD) scripts/check_floorplan.tcl

early: place
	signoff run signoff/ofp.toml --early $(BUILD)/3_place.odb --out $(BUILD)/early

# feed points of the chip's TopMetal2 straps, read by sign-off's IR drop
power_feeds: pdn
	FEED_DB=$(BUILD)/2_3_pdn.odb FEED_OUT=signoff/ofp.power.toml $(OPENROAD) scripts/feed_points.tcl

check_power_feeds: pdn
	FEED_DB=$(BUILD)/2_3_pdn.odb FEED_OUT=$(BUILD)/power/ofp.power.toml $(OPENROAD) scripts/feed_points.tcl
	diff -u signoff/ofp.power.toml $(BUILD)/power/ofp.power.toml || \
		(echo "signoff/ofp.power.toml is stale, run make power_feeds"; exit 1)

# model tests, then the bench, coverage and mutants under sign-off
test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model
	scripts/reset_4state.sh
	signoff run signoff/ofp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# scan shift through every chain of the placed netlist
scan_shift: place
	scripts/scan_shift.sh $(BUILD)/3_place.odb

# capture cycles with scan_mode still 1, in which the SRAM enables must stay off
scan_capture: place
	scripts/scan_shift.sh --capture $(BUILD)/3_place.odb

cts: place
	$(STAGE) 4_cts -out $(BUILD)/4_cts.odb \
		-in $(BUILD)/3_place.odb $(FLOW_LIB) constraints flow/grade/grade.tcl flow/lib/place.tcl flow/lib/cts.tcl flow/ofp/clock_rc.tcl flow/ofp/clock.tcl \
		-forbid $(UNMATCHED) -- $(OPENROAD) flow/ofp/clock.tcl

# the ruled clock nets routed alone, ahead of the signals
clock_route: cts
	$(STAGE) 5_0_clock -out $(BUILD)/5_0_clock.odb $(BUILD)/5_0_clock.spef \
		-in $(BUILD)/4_cts.odb $(FLOW_LIB) constraints flow/grade/grade.tcl flow/lib/cts.tcl flow/lib/route.tcl flow/ofp/clock_route.tcl \
		-- $(OPENROAD) flow/ofp/clock_route.tcl

grt: clock_route
	$(STAGE) 5_1_grt -out $(BUILD)/5_1_grt.odb \
		-in $(BUILD)/5_0_clock.odb $(BUILD)/5_0_clock.spef $(FLOW_LIB) constraints flow/grade/grade.tcl flow/lib/cts.tcl flow/lib/route.tcl flow/ofp/global_route.tcl \
		-- $(OPENROAD) flow/ofp/global_route.tcl

# DROUTE_END_ITER caps the detailed router's passes for a trial run
route: grt
	$(STAGE) 5_2_route -out $(BUILD)/5_2_route.odb \
		-in $(BUILD)/5_1_grt.odb $(FLOW_LIB) flow/grade/grade.tcl flow/lib/cts.tcl flow/lib/route.tcl flow/lib/held_route.tcl flow/ofp/route.tcl -var DROUTE_END_ITER=$(DROUTE_END_ITER) \
		-- env DROUTE_END_ITER=$(DROUTE_END_ITER) $(OPENROAD) flow/ofp/route.tcl

finish: route
	$(STAGE) 6_1_fill -out $(BUILD)/6_1_fill.odb \
		-in $(BUILD)/5_2_route.odb $(FLOW_LIB) constraints flow/grade/grade.tcl flow/lib/cts.tcl flow/ofp/finish.tcl \
		-- $(OPENROAD) flow/ofp/finish.tcl

# timing repair on the routed database, then a fresh route of the whole design
eco: finish
	$(STAGE) 6_final -out $(BUILD)/final.odb $(BUILD)/final.def \
		-in $(BUILD)/6_1_fill.odb $(BUILD)/6_1_fill.spef $(FLOW_LIB) constraints flow/grade/grade.tcl flow/lib/place.tcl \
		flow/lib/cts.tcl flow/lib/route.tcl flow/lib/held_route.tcl flow/lib/eco.tcl flow/ofp/clock_rc.tcl flow/ofp/eco_probe.tcl flow/ofp/eco.tcl \
		-- $(OPENROAD) flow/ofp/eco.tcl

gds: eco
	$(STAGE) gds -out $(BUILD)/final.gds -in $(BUILD)/final.def scripts/stream_gds.py \
		-- $(PYTHON_EXE) scripts/stream_gds.py --def $(BUILD)/final.def --top ofp --out $(BUILD)/final.gds

# hand-off views
HANDOFF := $(BUILD)/handoff
SIGNOFF_DIR ?= $(BUILD)/signoff
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the sign-off run of make signoff
SIGNOFF_FLAGS ?=
VIEWS := flow/ofp/views.tcl
HANDOFF_CORNERS := slow fast typ
HANDOFF_MODES := func shift
HANDOFF_LIBERTY := $(HANDOFF_CORNERS:%=handoff_liberty_%)
HANDOFF_SDC := $(HANDOFF_MODES:%=handoff_sdc_%)

.PHONY: handoff handoff_gds handoff_lef handoff_spef handoff_netlist handoff_pins handoff_grade $(HANDOFF_LIBERTY) \
	$(HANDOFF_SDC) views analyses

handoff: handoff_gds handoff_lef handoff_spef $(HANDOFF_LIBERTY) handoff_netlist $(HANDOFF_SDC) handoff_pins handoff_grade

handoff_gds: gds
	$(STAGE) handoff_gds -out $(HANDOFF)/ofp.gds -in $(BUILD)/final.gds $(VIEWS) $(FLOW_LIB) \
		-- env HANDOFF_VIEW=gds $(OPENROAD) $(VIEWS)

handoff_lef: eco
	$(STAGE) handoff_lef -out $(HANDOFF)/ofp.lef -in $(BUILD)/final.odb $(VIEWS) $(FLOW_LIB) \
		-- env HANDOFF_VIEW=lef $(OPENROAD) $(VIEWS)

# one extraction, written once per corner with the corner's capacitance scale
handoff_spef: eco
	$(STAGE) handoff_spef -out $(HANDOFF_CORNERS:%=$(HANDOFF)/ofp_%.spef) -in $(BUILD)/final.odb $(VIEWS) $(FLOW_LIB) \
		-- env HANDOFF_VIEW=spef $(OPENROAD) $(VIEWS)

# one session per corner, since with several corners loaded the fast model gets the slow delays
# The fast and typical models are checked against the slow one, so they follow it.
$(HANDOFF_LIBERTY): handoff_liberty_%: handoff_spef
	$(STAGE) handoff_liberty_$* -out $(HANDOFF)/ofp_$*.lib \
		-in $(BUILD)/final.odb $(HANDOFF)/ofp_$*.spef $(KIT) constraints flow/grade/grade.tcl $(VIEWS) $(FLOW_LIB) \
		-forbid $(UNMATCHED) -- env HANDOFF_VIEW=liberty HANDOFF_CORNER=$* $(OPENROAD) $(VIEWS)

handoff_netlist: eco
	$(STAGE) handoff_netlist -out $(HANDOFF)/ofp.v $(HANDOFF)/ofp_pg.v -in $(BUILD)/final.odb $(VIEWS) $(FLOW_LIB) \
		-- env HANDOFF_VIEW=netlist $(OPENROAD) $(VIEWS)

# each SDC is read back in a fresh session on the hand-off netlist
$(HANDOFF_SDC): handoff_sdc_%: handoff_netlist
	$(STAGE) handoff_sdc_$* -out $(HANDOFF)/ofp_$*.sdc \
		-in $(BUILD)/final.odb $(HANDOFF)/ofp.v $(KIT) constraints flow/grade $(VIEWS) $(FLOW_LIB) \
		-forbid $(UNMATCHED) -- env HANDOFF_VIEW=sdc HANDOFF_MODE=$* $(OPENROAD) $(VIEWS)

handoff_pins: eco
	$(STAGE) handoff_pins -out $(HANDOFF)/ofp_pins.txt -in $(BUILD)/final.odb $(VIEWS) $(FLOW_LIB) \
		-- env HANDOFF_VIEW=pins $(OPENROAD) $(VIEWS)

handoff_grade:
	$(STAGE) handoff_grade -out $(HANDOFF)/grade/README $(HANDOFF)/grade/grade.tcl $(HANDOFF)/grade/grade_kit.tcl \
		-in flow/grade $(VIEWS) $(FLOW_LIB) -- env HANDOFF_VIEW=grade $(OPENROAD) $(VIEWS)

handoff_liberty_fast handoff_liberty_typ: handoff_liberty_slow

# committed copies of the abstract and the timing models, which sign-off compares with the build
COMMITTED_VIEWS := ofp.lef $(HANDOFF_CORNERS:%=ofp_%.lib)
views: handoff_lef $(HANDOFF_LIBERTY)
	mkdir -p views
	for view in $(COMMITTED_VIEWS); do cp $(HANDOFF)/$$view views/$$view || exit 1; done

# excerpts of the final database's reports and of the sign-off run in SIGNOFF_DIR
analyses:
	SIGNOFF_DIR=$(SIGNOFF_DIR) scripts/analyses.sh $(BUILD)

# a full rebuild to GDS and the hand-off views, then sign-off and the project's own checks
# Every step runs even after a failure, and the target fails unless all pass and sign-off says PASS.
# The floorplan and scan target check reads the placed database, before fill and the ECO.
signoff: gds check_power_feeds
	@status=0; \
	$(MAKE) handoff || status=1; \
	signoff run signoff/ofp.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) 2>&1 | tee $(BUILD)/signoff.log; \
	tail -n 1 $(BUILD)/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	scripts/scan_shift.sh $(BUILD)/final.odb || status=1; \
	scripts/scan_shift.sh --capture $(BUILD)/final.odb || status=1; \
	scripts/reset_4state.sh || status=1; \
	$(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef REPORT=$(BUILD)/reports/clock_report.rpt \
		$(OPENROAD) scripts/clock_report.tcl || status=1; \
	DATABASE=$(BUILD)/final.odb REPORT=$(BUILD)/reports/clock_route_report.rpt \
		$(OPENROAD) scripts/clock_route_report.tcl || status=1; \
	for corner in slow fast; do \
		DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef CORNER=$$corner \
		REPORT=$(BUILD)/reports/sram_paths_$$corner.rpt $(OPENROAD) scripts/sram_paths.tcl || status=1; \
	done; \
	exit $$status
