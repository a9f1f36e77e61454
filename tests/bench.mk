# Testbenches under Verilator

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 2
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
VERILATOR ?= verilator
CLK_CORE_NS ?= 1.01725

# Build as sign-off does, with registers at zero unless a run asks for random values and C++ at
# -O1, so that run times compare
VERILATOR_BENCH = $(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_JOBS) \
	--x-initial unique --x-assign unique --MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'

# Kit cells that the RTL instantiates come from the kit's own models
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LIBRARIES = $(addprefix -v $(KIT_VERILOG)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v)

LANE_SOURCES := rtl/ric_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv) $(wildcard models/*.v)
TOP_SOURCES := $(LANE_SOURCES) $(wildcard rtl/top/*.sv)

LANE_RUNS := datapath control move
TOP_RUNS := workload frame resets scan restart change jump converge rifreset moves prerun startwin
FIVE_RUNS := restart jump converge moves prerun startwin
POWERUP_SEEDS := 21 22 23

# The resets run starts from random register and memory contents, and so do the lane's random runs.
# The restart and jump runs need bank 0 at random contents, and the power-up runs a random start.
TOP_ARGS_resets := +verilator+rand+reset+2 +verilator+seed+5
TOP_ARGS_restart := +verilator+rand+reset+2 +verilator+seed+11
TOP_ARGS_jump := +verilator+rand+reset+2 +verilator+seed+12
LANE_RANDOM_ARGS_datapath := +verilator+rand+reset+2 +verilator+seed+7
LANE_RANDOM_ARGS_control := +verilator+rand+reset+2 +verilator+seed+8
LANE_RANDOM_ARGS_move := +verilator+rand+reset+2 +verilator+seed+9
POWERUP_ARGS = +verilator+rand+reset+2 +verilator+seed+$(1)

.PHONY: bench bench-lane bench-top bench-five bench-vectors bench-cases
.PHONY: $(addprefix bench-lane-,$(LANE_RUNS)) $(addprefix bench-lane-random-,$(LANE_RUNS)) $(addprefix bench-top-,$(TOP_RUNS))
.PHONY: $(addprefix bench-lane-powerup-,$(POWERUP_SEEDS)) $(addprefix bench-top-powerup-,$(POWERUP_SEEDS))
.PHONY: $(addprefix bench-five-,$(FIVE_RUNS))

bench: bench-lane bench-top bench-five

# Regenerate the vector files from the reference model
bench-vectors:
	$(PYTHON) tests/cases/make_vectors.py

# Regenerate the restore, realignment and tracking cases from the reference model
bench-cases:
	$(PYTHON) tests/cases/make_defect_cases.py

$(BENCH_DIR)/lane/Vric_lane_tb: $(LANE_SOURCES) tb/ric_lane_tb.sv
	@echo "building the lane bench"
	@mkdir -p $(BENCH_DIR)/lane
	$(VERILATOR_BENCH) --top-module ric_lane_tb -Mdir $(BENCH_DIR)/lane $^ $(KIT_LIBRARIES) > $(BENCH_DIR)/lane/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/lane/build.log; exit 1)

$(BENCH_DIR)/top/Vric_top_tb: $(TOP_SOURCES) tb/ric_top_tb.sv
	@echo "building the top bench"
	@mkdir -p $(BENCH_DIR)/top
	$(VERILATOR_BENCH) --top-module ric_top_tb -Mdir $(BENCH_DIR)/top $^ $(KIT_LIBRARIES) > $(BENCH_DIR)/top/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/top/build.log; exit 1)

# NUM_PATHS is a constant of the package, so the five-path build compiles a copy of the package with
# the constant changed and the RTL as it stands
$(BENCH_DIR)/five/ric_pkg.sv: rtl/ric_pkg.sv
	@mkdir -p $(BENCH_DIR)/five
	sed -E 's/(localparam int NUM_PATHS = )[0-9]+;/\15;/' $< > $@
	grep -q 'localparam int NUM_PATHS = 5;' $@

$(BENCH_DIR)/five/Vric_top_tb: $(BENCH_DIR)/five/ric_pkg.sv $(filter-out rtl/ric_pkg.sv,$(TOP_SOURCES)) tb/ric_top_tb.sv
	@echo "building the top bench at five paths"
	$(VERILATOR_BENCH) --top-module ric_top_tb -Mdir $(BENCH_DIR)/five $^ $(KIT_LIBRARIES) > $(BENCH_DIR)/five/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/five/build.log; exit 1)

# Runs that fail on the design as it stands, each for a defect that is listed as open in the README.
# They stay in the bench: such a run reports KNOWN MISS and counts as expected, and the make target
# fails once it passes, so that the list and the README are brought up to date.
KNOWN_MISSES ?=

# Run one bench run and keep its log (named with the optional suffix); the run passes when its last
# line is BENCH PASS
define bench_run
	@echo "running $(1) +test=$(2) $(4)"
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s.%N); \
	$(BENCH_DIR)/$(1)/V$(3) +test=$(2) $(4) +period_ns=$(CLK_CORE_NS) > $(BENCH_DIR)/logs/$(1)_$(2)$(5).log 2>&1; \
	status=$$?; \
	end=$$(date +%s.%N); \
	grep -E "^(FIGURE|MISMATCH|BENCH)" $(BENCH_DIR)/logs/$(1)_$(2)$(5).log | head -20; \
	last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$(1)_$(2)$(5).log | tail -1); \
	awk -v s=$$start -v e=$$end -v l="$(1) $(2)$(5): $$last" 'BEGIN { printf "%s (%.1f s)\n", l, e - s }'; \
	passed=0; test $$status -eq 0 && test "$$last" = "BENCH PASS" && passed=1; \
	if [ -n "$(filter $(1)_$(2)$(5),$(KNOWN_MISSES))" ]; then \
	  if [ $$passed -eq 1 ]; then echo "$(1) $(2)$(5): passes, but is listed in KNOWN_MISSES"; exit 1; fi; \
	  echo "$(1) $(2)$(5): KNOWN MISS"; \
	else \
	  test $$passed -eq 1; \
	fi
endef

bench-lane: $(addprefix bench-lane-,$(LANE_RUNS)) $(addprefix bench-lane-random-,$(LANE_RUNS)) \
	$(addprefix bench-lane-powerup-,$(POWERUP_SEEDS))

bench-top: $(addprefix bench-top-,$(TOP_RUNS)) $(addprefix bench-top-powerup-,$(POWERUP_SEEDS))

bench-five: $(addprefix bench-five-,$(FIVE_RUNS))

# The known-miss list must fail on a run that passes: restart at five paths, listed as a miss
.PHONY: test-known-misses
test-known-misses: $(BENCH_DIR)/five/Vric_top_tb
	@echo "running five restart listed as a known miss, which must fail"
	@if $(MAKE) --no-print-directory -f tests/bench.mk bench-five-restart BENCH_DIR=$(BENCH_DIR) KNOWN_MISSES=five_restart \
		> $(BENCH_DIR)/logs/test_known_misses.log 2>&1; then \
		echo "FAIL test-known-misses: a passing run listed as a known miss was accepted"; exit 1; \
	fi
	@grep -q "passes, but is listed in KNOWN_MISSES" $(BENCH_DIR)/logs/test_known_misses.log \
		|| { echo "FAIL test-known-misses: the run failed for another reason"; tail -5 $(BENCH_DIR)/logs/test_known_misses.log; exit 1; }
	@echo "PASS test-known-misses: the passing run was refused"

$(addprefix bench-lane-,$(LANE_RUNS)): bench-lane-%: $(BENCH_DIR)/lane/Vric_lane_tb
	$(call bench_run,lane,$*,ric_lane_tb,)

$(addprefix bench-lane-random-,$(LANE_RUNS)): bench-lane-random-%: $(BENCH_DIR)/lane/Vric_lane_tb
	$(call bench_run,lane,$*,ric_lane_tb,$(LANE_RANDOM_ARGS_$*),_random)

$(addprefix bench-top-,$(TOP_RUNS)): bench-top-%: $(BENCH_DIR)/top/Vric_top_tb
	$(call bench_run,top,$*,ric_top_tb,$(TOP_ARGS_$*))

$(addprefix bench-lane-powerup-,$(POWERUP_SEEDS)): bench-lane-powerup-%: $(BENCH_DIR)/lane/Vric_lane_tb
	$(call bench_run,lane,powerup,ric_lane_tb,$(call POWERUP_ARGS,$*),_$*)

$(addprefix bench-top-powerup-,$(POWERUP_SEEDS)): bench-top-powerup-%: $(BENCH_DIR)/top/Vric_top_tb
	$(call bench_run,top,powerup,ric_top_tb,$(call POWERUP_ARGS,$*),_$*)

$(addprefix bench-five-,$(FIVE_RUNS)): bench-five-%: $(BENCH_DIR)/five/Vric_top_tb
	$(call bench_run,five,$*,ric_top_tb,$(TOP_ARGS_$*))
