ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/chase
RTL := $(ROOT)/rtl/chase_decoder.v $(filter-out $(ROOT)/rtl/chase_decoder.v,$(wildcard $(ROOT)/rtl/chase_*.v))
BENCH := chase_decoder_tb.sv
CASES := $(ROOT)/tests/cases/chase_decoder
PATTERNS := 8 16 32
FLOW_HOME ?= /opt/orfs/flow
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_FILES := asap7sc7p5t_AO_RVT_SS_nldm_211120 asap7sc7p5t_INVBUF_RVT_SS_nldm_220122 \
                 asap7sc7p5t_OA_RVT_SS_nldm_211120 asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120 \
                 asap7sc7p5t_SEQ_RVT_SS_nldm_220123
LVT_FILES := asap7sc7p5t_AO_LVT_SS_nldm_211120 asap7sc7p5t_INVBUF_LVT_SS_nldm_220122 \
             asap7sc7p5t_OA_LVT_SS_nldm_211120 asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120 \
             asap7sc7p5t_SEQ_LVT_SS_nldm_220123

.PHONY: test four-state vectors lint parse cells timing
.SECONDARY:

test: $(foreach t,$(PATTERNS),run-$(t))

run-%: $(BUILD)/sim_%/Vchase_decoder_tb
	$< +vectors=$(CASES)/rows_$*.txt

$(BUILD)/sim_%/Vchase_decoder_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -GTEST_PATTERNS=$* \
	  --top-module chase_decoder_tb --Mdir $(BUILD)/sim_$* $(RTL) $(BENCH)

# FOUR-STATE RUN
# Rows of alpha 0 get an unknown extrinsic input, as in the first half. The simulator's own
# options stay in the tool settings, which must define simulate_four_state.
-include $(ROOT)/tools/tools.mk

four-state: $(foreach t,$(PATTERNS),four-state-$(t))

four-state-%:
	$(if $(simulate_four_state),,$(error the tool settings define no simulate_four_state))
	$(call simulate_four_state,chase_decoder_tb,TEST_PATTERNS=$*,$(RTL) $(BENCH) +vectors=$(CASES)/rows_$*.txt +unknown_extrinsic)

vectors:
	python3 make_vectors.py

lint:
	$(foreach t,$(PATTERNS),verilator --lint-only -Wall -GTEST_PATTERNS=$(t) --top-module chase_decoder lint.vlt $(RTL) &&) true

parse:
	yosys -q -p "read_verilog -sv $(RTL); hierarchy -check -top chase_decoder"
	yosys -q -p "read_slang $(RTL); hierarchy -check -top chase_decoder"

$(BUILD)/lib/%.lib: $(LIBERTY_DIR)/%.lib.gz
	mkdir -p $(BUILD)/lib
	gunzip -c $< > $@

$(BUILD)/lib/%.lib: $(LIBERTY_DIR)/%.lib
	mkdir -p $(BUILD)/lib
	cp $< $@

LIBERTY := $(foreach f,$(LIBERTY_FILES),-liberty lib/$(f).lib)

cells: $(foreach t,$(PATTERNS),cells-$(t))

cells-%: $(foreach f,$(LIBERTY_FILES),$(BUILD)/lib/$(f).lib)
	cd $(BUILD) && TMPDIR=/tmp yosys -q -l cells_$*.log \
	  -p "read_verilog -sv $(RTL); chparam -set TEST_PATTERNS $* chase_decoder; synth -flatten -top chase_decoder; \
	      dfflibmap -liberty lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; abc -D 1000 $(LIBERTY); \
	      opt_clean -purge; stat $(LIBERTY); write_verilog -noattr netlist_$*.v"

timing: $(foreach t,$(PATTERNS),timing-$(t))

# Cells are mapped to RVT, and the repair may swap in LVT as the flow does.
timing-%: cells-% $(foreach f,$(LVT_FILES),$(BUILD)/lib/$(f).lib)
	cd $(BUILD) && NETLIST=netlist_$*.v openroad -no_init -exit $(CURDIR)/timing.tcl > timing_$*.log 2>&1
	grep -E "^worst slack|^tns|^Design area" $(BUILD)/timing_$*.log
