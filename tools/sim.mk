# testbench runs: Verilator as sign-off builds it, and poppy in four states

SIM_BUILD ?= build/tb
SIM_FILES ?= tb/bench.f
SIM_TOP ?= ovl_tb
SIM_TESTS ?= workload learning flood ecmp ahb resets power timeout service mbist rejoin crossing timeout_reset
SIM_PERIOD_NS ?= 0.943
SIM_SEED ?= 1
SIM_THREADS ?= 4

# the clock gate cell, which sign-off supplies itself
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_VERILATOR_DIR := $(SIM_BUILD)/verilator
SIM_VERILATOR_BIN := $(SIM_VERILATOR_DIR)/V$(SIM_TOP)
SIM_POPPY_DIR := $(SIM_BUILD)/poppy

# a run passes when its last own line is BENCH PASS; the simulators' trailers start with "- " or "poppy:"
SIM_CHECK = grep -v -e '^- ' -e '^poppy:' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: sim sim-build sim-verilator sim-poppy

sim: sim-verilator sim-poppy

sim-build:
	mkdir -p $(SIM_VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
	  -f $(SIM_FILES) $(SIM_CELLS) --top-module $(SIM_TOP) -Mdir $(SIM_VERILATOR_DIR) -o V$(SIM_TOP) \
	  > $(SIM_VERILATOR_DIR)/build.log 2>&1

sim-verilator-%: sim-build
	/usr/bin/time -f '%e s' -o $(SIM_VERILATOR_DIR)/$*.time $(SIM_VERILATOR_BIN) +test=$* +seed=$(SIM_SEED) \
	  +period_ns=$(SIM_PERIOD_NS) > $(SIM_VERILATOR_DIR)/$*.log 2>&1 || true
	@$(call SIM_CHECK,$(SIM_VERILATOR_DIR)/$*.log) && echo "verilator $*: pass ($$(cat $(SIM_VERILATOR_DIR)/$*.time))" \
	  || (echo "verilator $*: FAIL, see $(SIM_VERILATOR_DIR)/$*.log"; exit 1)

sim-verilator: $(SIM_TESTS:%=sim-verilator-%)

sim-poppy-%:
	mkdir -p $(SIM_POPPY_DIR)
	poppy sim -f $(SIM_FILES) $(SIM_CELLS) --top $(SIM_TOP) --seed $(SIM_SEED) --cache $(SIM_POPPY_DIR)/cache \
	  --threads $(SIM_THREADS) +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_POPPY_DIR)/$*.log 2>&1 || true
	@$(call SIM_CHECK,$(SIM_POPPY_DIR)/$*.log) && ! grep -q 'ProcAssertFail' $(SIM_POPPY_DIR)/$*.log \
	  && echo "poppy $*: pass" || (echo "poppy $*: FAIL, see $(SIM_POPPY_DIR)/$*.log"; exit 1)

sim-poppy: $(SIM_TESTS:%=sim-poppy-%)
