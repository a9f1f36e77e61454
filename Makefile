# Ecija remote interference canceller

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
export NUM_CORES := 8

# The platform sets DONT_USE_CELLS with '=', so only make's command line can
# extend it. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

LANE_DIR := $(abspath $(BUILD))/ric_lane
TOP_DIR := $(abspath $(BUILD))/ric_top

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
	DONT_USE_CELLS='$(DONT_USE)' \
	NUM_CORES=$(NUM_CORES) \
	STAGE_DIR=$(abspath $(BUILD))/$(1) \
	LANE_VIEWS=$(LANE_DIR)/abstract \
	PROJECT_SCRIPTS=$(CURDIR)/flow/scripts \
	FLOW_LEVEL_DIR=$(CURDIR)/flow/$(1)

stage = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(3)

STAGE_SCRIPTS := flow/scripts/load.tcl flow/scripts/report.tcl
LANE_SETTINGS := flow/ric_lane/stages.mk flow/ric_lane/pin_sides.tcl
TOP_SETTINGS := flow/ric_top/stages.mk flow/ric_top/pin_sides.tcl

.PHONY: lane-synth lane-floorplan lane-place lane-abstract
.PHONY: top-synth top-floorplan top-place
.PHONY: check-lane-flow check-top-flow check-lane-floorplan check-top-floorplan test-check-floorplan test-check-flow
.PHONY: early-lane early-top flow-ci

# Lane synthesis
LANE_FLOW_SOURCES := rtl/ric_pkg.sv rtl/common/ric_clock_gate.sv \
	$(if $(LANE_RTL),$(LANE_RTL),$(wildcard rtl/lane/*.sv))

lane-synth: $(LANE_DIR)/1_synth.v

$(LANE_DIR)/1_synth.v: $(LANE_FLOW_SOURCES) constraints/ric_lane.func.sdc flow/ric_lane/config.mk
	mkdir -p $(LANE_DIR)
	$(call orfs,ric_lane) clean_synth
	$(call orfs,ric_lane) synth
	cp $(LANE_DIR)/orfs/results/asap7/ric_lane/base/1_2_yosys.v $@

# Lane floorplan: outline, pins, tapcells, grid, scan flip-flops
lane-floorplan: $(LANE_DIR)/2_4_scan.odb

$(LANE_DIR)/2_1_floorplan.odb: $(LANE_SETTINGS) $(LANE_DIR)/1_synth.v flow/scripts/ric_lane_floorplan.tcl $(STAGE_SCRIPTS) \
		constraints/ric_lane.func.sdc
	$(call stage,ric_lane,ric_lane_floorplan,2_1_floorplan)

$(LANE_DIR)/2_2_tapcell.odb: $(LANE_SETTINGS) $(LANE_DIR)/2_1_floorplan.odb flow/scripts/tapcell.tcl
	$(call stage,ric_lane,tapcell,2_2_tapcell)

$(LANE_DIR)/2_3_pdn.odb: $(LANE_SETTINGS) $(LANE_DIR)/2_2_tapcell.odb flow/scripts/ric_lane_pdn.tcl
	$(call stage,ric_lane,ric_lane_pdn,2_3_pdn)

$(LANE_DIR)/2_4_scan.odb: $(LANE_SETTINGS) $(LANE_DIR)/2_3_pdn.odb flow/scripts/scan_replace.tcl
	$(call stage,ric_lane,scan_replace,2_4_scan)

# Lane placement
lane-place: $(LANE_DIR)/3_2_place_dp.odb

$(LANE_DIR)/3_1_place_gp.odb: $(LANE_SETTINGS) $(LANE_DIR)/2_4_scan.odb flow/scripts/global_place.tcl $(STAGE_SCRIPTS)
	$(call stage,ric_lane,global_place,3_1_place_gp)

$(LANE_DIR)/3_2_place_dp.odb: $(LANE_SETTINGS) $(LANE_DIR)/3_1_place_gp.odb flow/scripts/detail_place.tcl $(STAGE_SCRIPTS)
	$(call stage,ric_lane,detail_place,3_2_place_dp)

# Lane abstract for the top, from the placed database
lane-abstract: $(LANE_DIR)/abstract/ric_lane.lef

# These views rest on ideal clocks and estimated wires, so the top's figures
# from them are estimates.
LANE_ABSTRACT_SOURCE ?= 3_2_place_dp.odb

$(LANE_DIR)/abstract/ric_lane.lef: $(LANE_DIR)/$(LANE_ABSTRACT_SOURCE) flow/scripts/abstract.tcl constraints/ric_lane.func.sdc
	$(call stage,ric_lane,abstract,abstract_slow) ABSTRACT_CORNER=slow ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)
	$(call stage,ric_lane,abstract,abstract_fast) ABSTRACT_CORNER=fast ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)
	$(call stage,ric_lane,abstract,abstract_typical) ABSTRACT_CORNER=typical ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)

# Top synthesis, with the lane as a macro
TOP_FLOW_SOURCES := rtl/ric_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)

top-synth: $(TOP_DIR)/1_synth.v

$(TOP_DIR)/1_synth.v: $(TOP_FLOW_SOURCES) constraints/ric_top.func.sdc flow/ric_top/config.mk \
		$(LANE_DIR)/abstract/ric_lane.lef
	mkdir -p $(TOP_DIR)
	$(call orfs,ric_top) clean_synth
	$(call orfs,ric_top) synth
	cp $(TOP_DIR)/orfs/results/asap7/ric_top/base/1_2_yosys.v $@

# Top floorplan
top-floorplan: $(TOP_DIR)/2_4_scan.odb

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_SETTINGS) $(TOP_DIR)/1_synth.v flow/scripts/ric_top_floorplan.tcl $(STAGE_SCRIPTS) \
		constraints/ric_top.func.sdc
	$(call stage,ric_top,ric_top_floorplan,2_1_floorplan)

$(TOP_DIR)/2_2_tapcell.odb: $(TOP_SETTINGS) $(TOP_DIR)/2_1_floorplan.odb flow/scripts/tapcell.tcl
	$(call stage,ric_top,tapcell,2_2_tapcell)

$(TOP_DIR)/2_3_pdn.odb: $(TOP_SETTINGS) $(TOP_DIR)/2_2_tapcell.odb flow/scripts/ric_top_pdn.tcl
	$(call stage,ric_top,ric_top_pdn,2_3_pdn)

$(TOP_DIR)/2_4_scan.odb: $(TOP_SETTINGS) $(TOP_DIR)/2_3_pdn.odb flow/scripts/scan_replace.tcl
	$(call stage,ric_top,scan_replace,2_4_scan)

# Top placement
top-place: $(TOP_DIR)/3_2_place_dp.odb

$(TOP_DIR)/3_1_place_gp.odb: $(TOP_SETTINGS) $(TOP_DIR)/2_4_scan.odb flow/scripts/global_place.tcl $(STAGE_SCRIPTS)
	$(call stage,ric_top,global_place,3_1_place_gp)

$(TOP_DIR)/3_2_place_dp.odb: $(TOP_SETTINGS) $(TOP_DIR)/3_1_place_gp.odb flow/scripts/detail_place.tcl $(STAGE_SCRIPTS)
	$(call stage,ric_top,detail_place,3_2_place_dp)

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
