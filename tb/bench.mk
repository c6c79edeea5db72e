# Kit cells that the RTL instantiates
CELL_MODELS ?= tb/asap7_cells.sv

DESIGN_FILES ?= $(wildcard rtl/*.v) $(wildcard rtl/macros/*.v) $(CELL_MODELS)
BENCH_FILES := tb/santiam_fec_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.svh)
BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_SEED ?= 1

# The sign-off bench takes twelve runs at most, so the later runs are run with the unit tests.
SIGNOFF_RUNS := smoke workload noisy reset_alone reset_min degrade lane_loss skew \
                backpressure registers false_marker weights
MORE_RUNS := lock_loss_faults lost_clock_overflow marker_escape marker_escape_idle core_reset_phase \
             stalls marker_five_lanes marker_lockstep core_clock_stop marker_skew_after marker_skew_before \
             core_reset_sweep hclk_idle_start lane_clock_idle_start core_clock_idle_start
BENCH_RUNS ?= $(SIGNOFF_RUNS) $(MORE_RUNS)

# The power-up runs start with every flip-flop and memory bit at 1 (a start that a flip-flop may
# power up in, and the one that holds the crossings' requests and flags high); the others from a
# random start drawn from the seed.
ONES_START_RUNS := hclk_idle_start lane_clock_idle_start core_clock_idle_start
start_state = $(if $(filter $(1),$(ONES_START_RUNS)),1,2)

BENCH_BINARY := $(BENCH_DIR)/obj_dir/Vsantiam_fec_tb

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                   --top-module santiam_fec_tb \
                   --x-assign unique --x-initial unique \
                   --build-jobs $(BENCH_JOBS) -Mdir $(BENCH_DIR)/obj_dir

.PHONY: bench-build bench-runs bench-more

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(DESIGN_FILES) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(DESIGN_FILES) $(BENCH_FILES) > $(BENCH_DIR)/files.f
	verilator $(VERILATOR_FLAGS) -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Each run's log ends in BENCH PASS or BENCH FAIL; a run passes only on its last line
$(BENCH_DIR)/%.log: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$* +seed=$(BENCH_SEED) +verilator+rand+reset+$(call start_state,$*) +verilator+seed+$(BENCH_SEED) \
	  +period_ns=1 > $@ 2>&1 || true

bench-runs: $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_RUNS)))
	@status=0; for run in $(BENCH_RUNS); do \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    echo "PASS $$run"; else echo "FAIL $$run: $$last"; status=1; fi; \
	done; exit $$status

bench-more:
	$(MAKE) -f tb/bench.mk bench-runs BENCH_RUNS='$(MORE_RUNS)'
