# Ecija remote interference canceller

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
export NUM_CORES := 8

# The platform sets DONT_USE_CELLS with '=', so only make's command line can
# extend it. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

LANE_DIR := $(abspath $(BUILD))/ric_lane
TOP_DIR := $(abspath $(BUILD))/ric_top

# The lane's views that the top's stages read: committed, generated from a
# lane run by `make lane-views`, and held to the built lane's by `make
# check-lane-views`, which `make signoff` runs
LANE_VIEWS_DIR := flow/ric_lane/views

# The flow's own makefile runs one job at a time: under make -j its synthesis
# steps write the same files at once
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
	DONT_USE_CELLS='$(DONT_USE)' \
	NUM_CORES=$(NUM_CORES) \
	STAGE_DIR=$(abspath $(BUILD))/$(1) \
	LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS_DIR) \
	LANE_GDS=$(LANE_DIR)/6_final.gds \
	PROJECT_SCRIPTS=$(CURDIR)/flow/scripts \
	FLOW_LEVEL_DIR=$(CURDIR)/flow/$(1)

# Each stage appends its wall time and the peak memory of its largest process
# to STAGE_TIMES, for the run records
STAGE_TIMES := $(abspath $(BUILD))/stage-times.txt
stage = mkdir -p $(abspath $(BUILD)) && /usr/bin/time -a -o $(STAGE_TIMES) -f "$(1) $(3) %e s %M kB $$(date -u +%FT%TZ)" \
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(3)

# Content stamps
#
# A stage reruns when the content of one of its sources or settings changes,
# not its date, because a fresh checkout gives every file a new date. Each
# source has a checksum file under build/stamps that is rewritten only when
# the checksum changes.
STAMP_DIR := $(abspath $(BUILD))/stamps
stamped = $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,$(1)))

$(STAMP_DIR)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

STAGE_SCRIPTS := $(call stamped,flow/scripts/load.tcl flow/scripts/report.tcl)
LANE_SETTINGS := $(call stamped,flow/ric_lane/stages.mk flow/ric_lane/pin_sides.tcl)
LANE_ROUTE_SETTINGS := $(call stamped,flow/ric_lane/clock_route.mk)
TOP_SETTINGS := $(call stamped,flow/ric_top/stages.mk flow/ric_top/pin_sides.tcl)
CTS_SCRIPTS := $(call stamped,flow/scripts/clock_tree.tcl flow/scripts/clock_schedule.tcl)
TOP_CTS_SCRIPTS := $(call stamped,flow/scripts/ric_top_clock_tree.tcl flow/scripts/clock_schedule.tcl flow/scripts/clock_balance.tcl)

.PHONY: lane-synth lane-floorplan lane-place lane-abstract
.PHONY: top-synth top-floorplan top-place
.PHONY: check-lane-flow check-top-flow check-lane-floorplan check-top-floorplan test-check-floorplan test-check-flow
.PHONY: early-lane early-top flow-ci

# Lane synthesis
LANE_FLOW_SOURCES := rtl/ric_pkg.sv rtl/common/ric_clock_gate.sv \
	$(if $(LANE_RTL),$(LANE_RTL),$(wildcard rtl/lane/*.sv))

lane-synth: $(LANE_DIR)/1_synth.v

$(LANE_DIR)/1_synth.v: $(call stamped,$(LANE_FLOW_SOURCES)) $(call stamped,constraints/ric_lane.func.sdc) $(call stamped,flow/ric_lane/config.mk)
	mkdir -p $(LANE_DIR)
	$(call orfs,ric_lane) clean_synth
	$(call orfs,ric_lane) synth
	cp $(LANE_DIR)/orfs/results/asap7/ric_lane/base/1_2_yosys.v $@

# Lane floorplan: outline, pins, tapcells, grid, scan flip-flops
lane-floorplan: $(LANE_DIR)/2_4_scan.odb

$(LANE_DIR)/2_1_floorplan.odb: $(LANE_SETTINGS) $(LANE_DIR)/1_synth.v $(call stamped,flow/scripts/ric_lane_floorplan.tcl) $(STAGE_SCRIPTS) \
		$(call stamped,constraints/ric_lane.func.sdc)
	$(call stage,ric_lane,ric_lane_floorplan,2_1_floorplan)

$(LANE_DIR)/2_2_tapcell.odb: $(LANE_SETTINGS) $(LANE_DIR)/2_1_floorplan.odb $(call stamped,flow/scripts/tapcell.tcl)
	$(call stage,ric_lane,tapcell,2_2_tapcell)

$(LANE_DIR)/2_3_pdn.odb: $(LANE_SETTINGS) $(LANE_DIR)/2_2_tapcell.odb $(call stamped,flow/scripts/ric_lane_pdn.tcl)
	$(call stage,ric_lane,ric_lane_pdn,2_3_pdn)

$(LANE_DIR)/2_4_scan.odb: $(LANE_SETTINGS) $(LANE_DIR)/2_3_pdn.odb $(call stamped,flow/scripts/scan_replace.tcl)
	$(call stage,ric_lane,scan_replace,2_4_scan)

# Lane placement
lane-place: $(LANE_DIR)/3_2_place_dp.odb

$(LANE_DIR)/3_1_place_gp.odb: $(LANE_SETTINGS) $(LANE_DIR)/2_4_scan.odb $(call stamped,flow/scripts/global_place.tcl) $(STAGE_SCRIPTS)
	$(call stage,ric_lane,global_place,3_1_place_gp)

$(LANE_DIR)/3_2_place_dp.odb: $(LANE_SETTINGS) $(LANE_DIR)/3_1_place_gp.odb $(call stamped,flow/scripts/detail_place.tcl) $(STAGE_SCRIPTS)
	$(call stage,ric_lane,detail_place,3_2_place_dp)

# Lane clock tree, routing and final database
.PHONY: lane-cts lane-route lane-final lane-gds
lane-cts: $(LANE_DIR)/4_cts.odb
lane-route: $(LANE_DIR)/5_2_route.odb
lane-final: $(LANE_DIR)/6_final.odb
lane-gds: $(LANE_DIR)/6_final.gds

$(LANE_DIR)/4_cts.odb: $(LANE_SETTINGS) $(LANE_ROUTE_SETTINGS) $(LANE_DIR)/3_2_place_dp.odb $(CTS_SCRIPTS) $(STAGE_SCRIPTS) \
		$(call stamped,flow/ric_lane/clock_schedule.tsv)
	$(call stage,ric_lane,clock_tree,4_cts)

$(LANE_DIR)/5_1_grt.odb: $(LANE_SETTINGS) $(LANE_ROUTE_SETTINGS) $(LANE_DIR)/4_cts.odb $(call stamped,flow/scripts/global_route.tcl flow/scripts/clock_balance.tcl) $(STAGE_SCRIPTS)
	$(call stage,ric_lane,global_route,5_1_grt)

$(LANE_DIR)/5_2_route.odb: $(LANE_SETTINGS) $(LANE_ROUTE_SETTINGS) $(LANE_DIR)/5_1_grt.odb $(call stamped,flow/scripts/detail_route.tcl flow/scripts/route_repair.tcl flow/scripts/extract_spef.tcl flow/scripts/via_resistance.tcl) $(STAGE_SCRIPTS)
	$(call stage,ric_lane,detail_route,5_2_route)

$(LANE_DIR)/6_final.odb: $(LANE_SETTINGS) $(LANE_ROUTE_SETTINGS) $(LANE_DIR)/5_2_route.odb $(call stamped,flow/scripts/final.tcl flow/scripts/via_resistance.tcl) $(STAGE_SCRIPTS)
	$(call stage,ric_lane,final,6_final)

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.odb
	$(call orfs,ric_lane) do-gds
	cp $(LANE_DIR)/orfs/results/asap7/ric_lane/base/6_final.gds $@

# Lane abstract for the top, from the placed database
lane-abstract: $(LANE_DIR)/abstract/ric_lane.lef

# The views come from the routed lane, timed on its extracted wires. A placed
# lane (LANE_ABSTRACT_SOURCE=3_2_place_dp.odb) gives views on ideal clocks and
# estimated wires, from which the top's figures are estimates.
LANE_ABSTRACT_SOURCE ?= 6_final.odb

$(LANE_DIR)/abstract/ric_lane.lef: $(LANE_DIR)/$(LANE_ABSTRACT_SOURCE) $(call stamped,flow/scripts/abstract.tcl) $(call stamped,constraints/ric_lane.func.sdc)
	$(call stage,ric_lane,abstract,abstract_slow) ABSTRACT_CORNER=slow ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)
	$(call stage,ric_lane,abstract,abstract_fast) ABSTRACT_CORNER=fast ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)
	$(call stage,ric_lane,abstract,abstract_typical) ABSTRACT_CORNER=typical ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)

# Top synthesis, with the lane as a macro
TOP_FLOW_SOURCES := rtl/ric_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)

top-synth: $(TOP_DIR)/1_synth.v

# The top reads the lane's committed views (LANE_VIEWS_DIR), so that it
# need not wait for the lane's route, and follows their content. Synthesis,
# floorplan and placement use only the LEF's outline and pins, with the
# Liberty views. The obstructions move by a few nm with each route of the
# lane (lane runs 37 and 38), so they count from global routing on.
$(TOP_DIR)/1_synth.v: $(call stamped,$(TOP_FLOW_SOURCES)) $(call stamped,constraints/ric_top.func.sdc) $(call stamped,flow/ric_top/config.mk) \
		$(call stamped,flow/scripts/synth_keep_registers.tcl) \
		$(call stamped,$(addprefix $(LANE_VIEWS_DIR)/,ric_lane_pins.lef ric_lane_slow.lib ric_lane_fast.lib))
	mkdir -p $(TOP_DIR)
	$(call orfs,ric_top) clean_synth
	$(call orfs,ric_top) synth
	cp $(TOP_DIR)/orfs/results/asap7/ric_top/base/1_2_yosys.v $@

# The LEF without its obstructions
$(LANE_DIR)/abstract/ric_lane_pins.lef: $(LANE_DIR)/abstract/ric_lane.lef
	awk '/^ *OBS *$$/ {skip = 1} !skip {print} skip && /^ *END *$$/ {skip = 0}' $< > $@
	grep -q '^END ric_lane' $@

# The committed views from the built lane (scripts/lane_views.py), with the
# lane's run number (RUN) and the commit in their first line; and the check
# of the built lane's views against them, which fails on any difference
.PHONY: lane-views check-lane-views test-check-lane-views
lane-views: $(LANE_DIR)/abstract/ric_lane_pins.lef
	$(PYTHON) scripts/lane_views.py write $(LANE_DIR)/abstract $(LANE_VIEWS_DIR) --run $(RUN) --commit $$(git rev-parse --short HEAD)

check-lane-views: $(LANE_DIR)/abstract/ric_lane_pins.lef
	$(PYTHON) scripts/lane_views.py check $(LANE_DIR)/abstract $(LANE_VIEWS_DIR)

# The check on its bad input: the committed views without their first line
# pass, and fail with one timing value changed (tests/cases/bad_lane_views.sed)
LANE_VIEWS_CASE := $(abspath $(BUILD))/checks/cases/lane_views
test-check-lane-views:
	rm -rf $(LANE_VIEWS_CASE) && mkdir -p $(LANE_VIEWS_CASE)
	for f in $(LANE_VIEWS_DIR)/*.lef $(LANE_VIEWS_DIR)/*.lib; do tail -n +2 $$f > $(LANE_VIEWS_CASE)/$$(basename $$f); done
	$(PYTHON) scripts/lane_views.py check $(LANE_VIEWS_CASE) $(LANE_VIEWS_DIR)
	sed -i -f tests/cases/bad_lane_views.sed $(LANE_VIEWS_CASE)/ric_lane_slow.lib
	if $(PYTHON) scripts/lane_views.py check $(LANE_VIEWS_CASE) $(LANE_VIEWS_DIR); then \
	  echo "FAIL test-check-lane-views: a changed view passed"; exit 1; fi
	@echo "PASS test-check-lane-views: the check fails on a changed view"

test-checks: test-check-lane-views

# Top floorplan
top-floorplan: $(TOP_DIR)/2_4_scan.odb

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_SETTINGS) $(TOP_DIR)/1_synth.v $(call stamped,flow/scripts/ric_top_floorplan.tcl) $(STAGE_SCRIPTS) \
		$(call stamped,constraints/ric_top.func.sdc)
	$(call stage,ric_top,ric_top_floorplan,2_1_floorplan)

$(TOP_DIR)/2_2_tapcell.odb: $(TOP_SETTINGS) $(TOP_DIR)/2_1_floorplan.odb $(call stamped,flow/scripts/tapcell.tcl)
	$(call stage,ric_top,tapcell,2_2_tapcell)

$(TOP_DIR)/2_3_pdn.odb: $(TOP_SETTINGS) $(TOP_DIR)/2_2_tapcell.odb $(call stamped,flow/scripts/ric_top_pdn.tcl)
	$(call stage,ric_top,ric_top_pdn,2_3_pdn)

$(TOP_DIR)/2_4_scan.odb: $(TOP_SETTINGS) $(TOP_DIR)/2_3_pdn.odb $(call stamped,flow/scripts/scan_replace.tcl)
	$(call stage,ric_top,scan_replace,2_4_scan)

# Top placement
top-place: $(TOP_DIR)/3_2_place_dp.odb
.PHONY: top-cts top-route top-final top-gds
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds
TOP_ROUTE_SETTINGS := $(call stamped,flow/ric_top/clock_route.mk)

$(TOP_DIR)/3_1_place_gp.odb: $(TOP_SETTINGS) $(TOP_DIR)/2_4_scan.odb $(call stamped,flow/scripts/global_place.tcl) $(STAGE_SCRIPTS)
	$(call stage,ric_top,global_place,3_1_place_gp)

$(TOP_DIR)/3_2_place_dp.odb: $(TOP_SETTINGS) $(TOP_DIR)/3_1_place_gp.odb $(call stamped,flow/scripts/detail_place.tcl) $(STAGE_SCRIPTS)
	$(call stage,ric_top,detail_place,3_2_place_dp)

$(TOP_DIR)/4_cts.odb: $(TOP_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_DIR)/3_2_place_dp.odb $(TOP_CTS_SCRIPTS) $(STAGE_SCRIPTS) \
		$(call stamped,flow/ric_top/clock_schedule.tsv)
	$(call stage,ric_top,ric_top_clock_tree,4_cts)

$(TOP_DIR)/5_1_grt.odb: $(TOP_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_DIR)/4_cts.odb $(call stamped,flow/scripts/ric_top_global_route.tcl) $(STAGE_SCRIPTS) \
		$(call stamped,$(LANE_VIEWS_DIR)/ric_lane.lef)
	$(call stage,ric_top,ric_top_global_route,5_1_grt)

# The top's detailed route, with its hold repair and second route, is the
# longest step of the build (the first pass took 54 minutes on 8 threads in
# run 25) and runs alone, so it takes 12 of the machine's 15 cores. The count is fixed, since the router's result depends
# on it.
TOP_ROUTE_CORES := 12

$(TOP_DIR)/5_2_route.odb: $(TOP_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_DIR)/5_1_grt.odb $(call stamped,flow/scripts/detail_route.tcl flow/scripts/route_repair.tcl flow/scripts/extract_spef.tcl flow/scripts/via_resistance.tcl) $(STAGE_SCRIPTS)
	$(call stage,ric_top,detail_route,5_2_route) NUM_CORES=$(TOP_ROUTE_CORES)

# ECO on the globally routed top (ECO_INPUT_ODB and ECO_WIRES in eco.mk):
# hold at the ports in mode shift, scheduled skew for the setup paths with
# the least slack, clock pins over the slew limit, the port registers' skew,
# and slew, setup and hold repair, on the placement estimate; then the top is
# routed globally again, and in detail from its guides in the stage's route
# session, which takes out the scan_clk pads ahead of the lanes' clk_rif
# multiplexers that its routed wires judge too many, and repairs slew, setup
# and hold with the changed nets routed again. It routes on the detailed
# route stage's cores. The detailed route stage (top-route), the shift clock
# ECO (top-eco-shift) and the mode balance stage (top-balance) stay as
# targets outside the chain to the final stage.
include flow/ric_top/eco.mk
include flow/ric_top/balance.mk
.PHONY: top-eco
top-eco: $(TOP_DIR)/5_3_eco.odb

$(TOP_DIR)/5_3_eco.odb: $(TOP_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_DIR)/$(ECO_INPUT_ODB) $(STAGE_SCRIPTS) \
		$(call stamped,flow/scripts/eco.tcl flow/scripts/eco_common.tcl flow/scripts/eco_route.tcl flow/scripts/eco_shift_ports.tcl flow/scripts/eco_unpad_plan.tcl flow/scripts/clock_schedule.tcl flow/scripts/clock_balance.tcl flow/scripts/extract_spef.tcl flow/scripts/via_resistance.tcl flow/ric_top/eco.mk constraints/ric_top.shift.sdc)
	$(call stage,ric_top,eco,5_3_eco) NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_ECO_ARGS) $(TOP_ECO_ROUTE_ARGS)

# Global-route trial on a saved top database (global_route_trial.tcl); it
# saves nothing. Example, as in runs/top_eco.rst:
#   make top-grt-trial TRIAL_TAG=B TRIAL_FLAGS='-resistance_aware -critical_nets_percentage 10'
TRIAL_ODB ?= 5_3_eco_grt.odb
TRIAL_NETS ?= u_state_ctrl/net13573 u_state_ctrl/net13572 u_state_ctrl/_01374_ u_state_ctrl/_04340_ u_state_ctrl/net9632 u_state_ctrl/net9631
TRIAL_FLAGS ?=
TRIAL_INCREMENTAL ?= 0
TRIAL_TAG ?= trial
.PHONY: top-grt-trial
top-grt-trial:
	$(call stage,ric_top,global_route_trial,grt_trial_$(TRIAL_TAG)) NUM_CORES=4 TRIAL_ODB=$(TRIAL_ODB) \
		'TRIAL_NETS=$(TRIAL_NETS)' 'TRIAL_FLAGS=$(TRIAL_FLAGS)' TRIAL_INCREMENTAL=$(TRIAL_INCREMENTAL)

# A late ECO on the routed ECO database: slew, setup and hold repair on its
# extracted wires, with only the changed nets routed again (eco_setup.tcl).
# Not in the chain to the final stage: on run 35 its detailed route stopped
# with DRT-1231 on a pin of a cell that it had not changed, as the routes over
# old wires of runs 29 to 31 did (runs/top_eco.rst).
.PHONY: top-eco-late
top-eco-late: $(TOP_DIR)/5_4_eco.odb
$(TOP_DIR)/5_4_eco.odb: $(TOP_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_DIR)/5_3_eco.odb $(STAGE_SCRIPTS) \
		$(call stamped,flow/scripts/eco_setup.tcl flow/scripts/eco_common.tcl flow/scripts/extract_spef.tcl flow/scripts/via_resistance.tcl flow/ric_top/eco.mk)
	$(call stage,ric_top,eco_setup,5_4_eco) NUM_CORES=$(TOP_ROUTE_CORES) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
		ECO_LATE_SETUP_MARGIN=$(ECO_LATE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

# The shift clock ECO on the ECO's routed database: the pads that delay
# scan_clk into each lane's clk_rif multiplexer are judged on the ECO's own
# extracted wires and come out where the lane's clk_rif pin arrives late,
# hold in mode shift is repaired on the new arrivals, the whole top is routed
# again from its guides, and slew, setup and hold are repaired on its wires
# with the changed nets routed once more (eco_shift_clock.tcl).
.PHONY: top-eco-shift
top-eco-shift: $(TOP_DIR)/5_4_eco_shift.odb
$(TOP_DIR)/5_4_eco_shift.odb: $(TOP_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_DIR)/5_3_eco.odb $(STAGE_SCRIPTS) \
		$(call stamped,flow/scripts/eco_shift_clock.tcl flow/scripts/eco_shift_route.tcl flow/scripts/eco_shift_ports.tcl flow/scripts/eco_common.tcl flow/scripts/extract_spef.tcl flow/scripts/via_resistance.tcl flow/scripts/clock_schedule.tcl flow/ric_top/eco.mk constraints/ric_top.shift.sdc)
	$(call stage,ric_top,eco_shift_clock,5_4_eco_shift) NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_ECO_SHIFT_ARGS)

# Mode balance on the shift clock ECO's routed database: hold buffers on
# functional setup paths short of their margin come out where hold in both
# modes at both corners, each timed in a session of its own as sign-off
# times it, leaves room; the top is routed again and repaired as in the
# shift clock ECO (eco_balance.tcl).
.PHONY: top-balance
top-balance: $(TOP_DIR)/5_5_balance.odb
$(TOP_DIR)/5_5_balance.odb: $(TOP_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_DIR)/5_4_eco_shift.odb $(STAGE_SCRIPTS) \
		$(call stamped,flow/scripts/eco_balance.tcl flow/scripts/eco_balance_time.tcl flow/scripts/eco_balance_route.tcl flow/scripts/eco_common.tcl flow/scripts/extract_spef.tcl flow/scripts/via_resistance.tcl flow/ric_top/balance.mk flow/ric_top/eco.mk constraints/ric_top.shift.sdc constraints/ric_top.func.sdc)
	$(call stage,ric_top,eco_balance,5_5_balance) NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_BALANCE_ARGS)

$(TOP_DIR)/6_final.odb: $(TOP_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_DIR)/5_3_eco.odb $(call stamped,flow/scripts/final.tcl flow/scripts/via_resistance.tcl) $(STAGE_SCRIPTS)
	$(call stage,ric_top,final,6_final) FINAL_SOURCE=5_3_eco.odb

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(LANE_DIR)/6_final.gds
	$(call orfs,ric_top) do-gds
	cp $(TOP_DIR)/orfs/results/asap7/ric_top/base/6_final.gds $@

# Bump feed points for the top's IR run, from its power grid. The bumps of
# each rail stand on a 50 um grid, VSS offset from VDD by half a pitch both
# ways, with 16 um pads.
.PHONY: bump-sources
bump-sources: $(TOP_DIR)/2_3_pdn.odb
	BUMP_ODB=$(TOP_DIR)/2_3_pdn.odb BUMP_PITCH=50 BUMP_PAD=16 BUMP_POINT_STEP=4 \
	BUMP_GRIDS="VDD 33,21 VSS 58,46" BUMP_TOML=signoff/ric_top.sources.toml \
	openroad -no_init -exit scripts/bump_sources.tcl

# The project's own checks: scan shift, four-state simulation and the targets
# that sign-off does not measure
include scripts/checks.mk

# Flow checks
#
# check-lane-flow runs on the lane's global placement, as CI does: it fails on
# an unconstrained endpoint, an SDC name that matches nothing, an illegal macro
# and an unconnected supply.
check = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) CHECK_ODB=$(4)

check-lane-flow: $(LANE_DIR)/3_1_place_gp.odb
	$(call check,ric_lane,flow/scripts/check_stage.tcl,check_stage,$<)

check-top-flow: $(TOP_DIR)/3_1_place_gp.odb
	$(call check,ric_top,flow/scripts/check_stage.tcl,check_stage,$<)

# The flow check must fail on an SDC that names a missing port and leaves
# the ports unconstrained
BAD_SDC := tests/cases/bad_lane.func.sdc

test-check-flow: $(LANE_DIR)/3_1_place_gp.odb
	@echo "checking $(BAD_SDC), which must fail"
	@if $(call check,ric_lane,flow/scripts/check_stage.tcl,check_bad_stage,$<) SDC_FILE=$(CURDIR)/$(BAD_SDC) \
		> $(LANE_DIR)/check_bad_stage.log 2>&1; then \
		echo "FAIL: the flow check passed $(BAD_SDC)"; exit 1; fi
	@grep -E "^(PASS|FAIL) " $(LANE_DIR)/check_bad_stage.log
	@for item in "constraints match the design" "check_setup is clean"; do \
		grep -q "^FAIL $$item" $(LANE_DIR)/check_bad_stage.log \
			|| { echo "FAIL: the flow check did not catch: $$item"; exit 1; }; done
	@echo "PASS: the flow check failed on $(BAD_SDC) as it must"

check-lane-floorplan: $(LANE_DIR)/3_2_place_dp.odb
	$(call check,ric_lane,scripts/check_floorplan.tcl,check_floorplan,$<)

check-top-floorplan: $(TOP_DIR)/3_2_place_dp.odb
	$(call check,ric_top,scripts/check_floorplan.tcl,check_floorplan,$<)

# The floorplan check must fail on a lane with a turned macro, pins on the
# wrong edges, a pin above M6 and too little core
BAD_FLOORPLAN := tests/cases/bad_lane_floorplan.def

test-check-floorplan:
	@echo "checking $(BAD_FLOORPLAN), which must fail"
	@mkdir -p $(LANE_DIR)
	@if $(call check,ric_lane,scripts/check_floorplan.tcl,check_bad_floorplan,$(CURDIR)/$(BAD_FLOORPLAN)) \
		CHECK_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
		> $(LANE_DIR)/check_bad_floorplan.log 2>&1; then \
		echo "FAIL: check_floorplan passed $(BAD_FLOORPLAN)"; exit 1; fi
	@grep -E "^(PASS|FAIL|SKIP) " $(LANE_DIR)/check_bad_floorplan.log
	@for item in utilization "macro orientation" "pin sides" "routing layers"; do \
		grep -q "^FAIL $$item" $(LANE_DIR)/check_bad_floorplan.log \
			|| { echo "FAIL: check_floorplan did not catch $$item"; exit 1; }; done
	@echo "PASS: check_floorplan failed on $(BAD_FLOORPLAN) as it must"

# Layout pictures for the run records
image = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=image \
	IMAGE_ODB=$(2) IMAGE_PNG=$(CURDIR)/$(3) IMAGE_RESOLUTION=$(4)

runs/ric_lane_place.png: $(LANE_DIR)/3_2_place_dp.odb
	$(call image,ric_lane,$<,$@,0.4)

runs/ric_top_place.png: $(TOP_DIR)/3_2_place_dp.odb
	$(call image,ric_top,$<,$@,0.6)

# Sign-off's early checks: the lane on its placement, the top on its netlist
early-lane: $(LANE_DIR)/3_2_place_dp.odb
	signoff run signoff/ric_lane.toml --early $(BUILD)/ric_lane/3_2_place_dp.odb

early-top: $(TOP_DIR)/1_synth.v
	signoff run signoff/ric_top.toml --early $(BUILD)/ric_top/1_synth.v

# The flow's part of CI: the lane through placement with its checks, the
# checks' own failing cases, and the early sign-off of both levels
flow-ci: check-lane-flow check-lane-floorplan test-check-flow test-check-floorplan early-lane early-top

# Checks of every landing: function checks of both levels, the lane through
# placement with its flow and floorplan checks, and the early sign-off runs
.PHONY: ci
ci:
	bash scripts/ci.sh

# Sign-off of both levels from their final databases, the lane first, since
# the top reads its views and its run's verdict
.PHONY: signoff signoff-lane signoff-top signoff-lane-kept handoff
signoff-lane: $(LANE_DIR)/6_final.gds $(LANE_DIR)/abstract/ric_lane.lef
	signoff run signoff/ric_lane.toml

signoff-top: $(TOP_DIR)/6_final.gds signoff-lane
	signoff run signoff/ric_top.toml

# The whole sign-off: the lane's run, kept with its exit status so that a
# failing lane does not stop the rest (with make -j2 it runs beside the top's
# flow); the top's run; the project's own checks on the final databases, flat
# timing with its tight case among them; and the hand-off from the sign-off
# runs. Every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS adds to each run, for example --release, or --record in a run
# of its own, since signoff refuses the two together.
SIGNOFF_STATUS := $(abspath $(BUILD))/signoff-status
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
signoff-lane-kept: $(LANE_DIR)/6_final.gds $(LANE_DIR)/abstract/ric_lane.lef
	@mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/ric_lane
	signoff run signoff/ric_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/ric_lane

signoff: signoff-lane-kept $(TOP_DIR)/6_final.gds
	@failed=""; \
	test "$$(cat $(SIGNOFF_STATUS)/ric_lane 2>/dev/null)" = 0 || failed="$$failed signoff-lane"; \
	$(MAKE) --no-print-directory check-lane-views || failed="$$failed check-lane-views"; \
	signoff run signoff/ric_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed signoff-top"; \
	$(MAKE) --no-print-directory -k checks test-flat-timing CHECKS_STAGE=6_final || failed="$$failed checks"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Hand-off views of both levels, their manifest and the integration takes
include scripts/handoff.mk

runs/ric_lane_final.png: $(LANE_DIR)/6_final.odb
	$(call image,ric_lane,$<,$@,0.4)

runs/ric_top_final.png: $(TOP_DIR)/6_final.odb
	$(call image,ric_top,$<,$@,0.6)
