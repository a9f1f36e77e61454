# Lane partition flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = ric_lane
export DESIGN_NICKNAME = ric_lane
export PLATFORM = asap7

# Sources
LANE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/ric_pkg.sv \
	$(PROJECT_ROOT)/rtl/common/ric_clock_gate.sv \
	$(LANE_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ric_lane.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Synthesis
#
# Map for the slow corner. The stock adder map (FAx1, HAxp5) and ABC's own pass
# inside 'synth' give long carry chains at 983 MHz, so both are left out. LVT
# comes first, so flip-flops and clock buffers are LVT. SLVT is left out: with
# it ABC made 36% of the lane's cells SLVT, over the 25% share allowed.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The typical corner serves only the block's own views for the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Floorplan, placement and scan settings
include $(PROJECT_ROOT)/flow/ric_lane/stages.mk
include $(PROJECT_ROOT)/flow/ric_lane/clock_route.mk
