ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/fill
RTL := $(ROOT)/rtl/fill_control.v $(ROOT)/rtl/fill_bank_writer.v
BENCH := fill_control_tb.sv
LIBERTY_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
LIBERTY_FILES := asap7sc7p5t_AO_RVT_SS_nldm_211120 asap7sc7p5t_INVBUF_RVT_SS_nldm_220122 \
                 asap7sc7p5t_OA_RVT_SS_nldm_211120 asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120 \
                 asap7sc7p5t_SEQ_RVT_SS_nldm_220123

.PHONY: test lint cells

test: $(BUILD)/sim/Vfill_control_tb
	$(BUILD)/sim/Vfill_control_tb

$(BUILD)/sim/Vfill_control_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-INITIALDLY \
	  --top-module fill_control_tb --Mdir $(BUILD)/sim $(RTL) $(BENCH)

lint:
	verilator --lint-only -Wall --top-module fill_control $(RTL)

$(BUILD)/lib/%.lib: $(LIBERTY_DIR)/%.lib.gz
	mkdir -p $(BUILD)/lib
	gunzip -c $< > $@

$(BUILD)/lib/%.lib: $(LIBERTY_DIR)/%.lib
	mkdir -p $(BUILD)/lib
	cp $< $@

cells: $(foreach f,$(LIBERTY_FILES),$(BUILD)/lib/$(f).lib)
	cd $(BUILD) && TMPDIR=/tmp yosys -q -l cells.log -p "read_slang $(RTL); script $(CURDIR)/cells.ys"
