# SIMULATION CHECKS
# The scan shift runs on the netlists of SCAN_SHIFT_STAGE, and the reset check on the RTL, the
# synthesized netlists and those of RESET_X_STAGE, which hold the spare cells. Each writes to
# build/simchecks/BLOCK. Neither builds what it reads: a missing database or netlist fails the
# check.
SIM_CHECKS := $(PROJECT_DIR)/build/simchecks
SIM_CHECK_TIMEOUT ?= 1800
SCAN_SHIFT_STAGE ?= final
RESET_X_STAGE ?= final

KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS := $(PROJECT_DIR)/rtl/macros/fakeram7_128x64.v $(PROJECT_DIR)/rtl/macros/fakeregfile_128x64.v

fec_lane_PARTITION :=
santiam_fec_PARTITION := fec_lane

sim_check_env = BLOCK=$(1) BUILD=$(BUILD) PROJECT_DIR=$(PROJECT_DIR) PARTITION=$($(1)_PARTITION) \
  TIMEOUT=$(SIM_CHECK_TIMEOUT) LIBERTY='$(call liberty_of,SS,$(TOP_VT_FLAVORS))' KIT_MODELS='$(KIT_MODELS)' \
  MACRO_MODELS='$(MACRO_MODELS)'

# SCAN SHIFT

fec_lane-scan-shift santiam_fec-scan-shift: %-scan-shift: scripts/scan_shift/run.sh tests/scan/%_scan_tb.sv
	$(call sim_check_env,$*) OUT=$(SIM_CHECKS)/$*/scan_shift STAGE=$(SCAN_SHIFT_STAGE) ROUTE='$(route)' \
	  SIMULATE='$(call simulate_with_cells,$*_scan_tb)' scripts/scan_shift/run.sh

# RESET CHECK

fec_lane-reset-x santiam_fec-reset-x: %-reset-x: scripts/reset_x/run.sh scripts/reset_x/%_reset_tb.sv
	$(call sim_check_env,$*) OUT=$(SIM_CHECKS)/$*/reset_x RTL='$(addprefix $(PROJECT_DIR)/,$($*_RTL))' \
	  STAGE=$(RESET_X_STAGE) ROUTE='$(route)' SIMULATE='$(call simulate_with_cells,$*_reset_tb)' scripts/reset_x/run.sh

sim-checks: $(foreach block,$(BLOCKS),$(block)-scan-shift $(block)-reset-x)

.PHONY: sim-checks $(foreach block,$(BLOCKS),$(block)-scan-shift $(block)-reset-x)
