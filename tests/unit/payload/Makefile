ROOT ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/payload
CELLS ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SEED ?= 1

RTL = $(ROOT)/rtl/payload_writer.v \
      $(ROOT)/rtl/payload_output.v \
      $(ROOT)/rtl/ahb_regs.v \
      $(ROOT)/rtl/ahb_snapshot_crossing.v \
      $(ROOT)/rtl/fec_payload_ram.v \
      $(ROOT)/rtl/fec_sync.v \
      $(ROOT)/rtl/fec_reset_sync.v \
      $(ROOT)/rtl/fec_release_flag.v \
      $(ROOT)/rtl/macros/fakeram7_128x64.v

.PHONY: test lint

# Flip-flops without reset start from random values.
test: $(BUILD)/obj/Vtb_payload
	$(BUILD)/obj/Vtb_payload +verilator+rand+reset+2 +verilator+seed+$(SEED)

$(BUILD)/obj/Vtb_payload: tb_payload.sv $(RTL) $(BUILD)/cells.vlt
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 2 -Wno-fatal --x-initial unique --x-assign unique --top-module tb_payload --Mdir $(BUILD)/obj \
	  $(BUILD)/cells.vlt tb_payload.sv $(RTL) $(CELLS)

$(BUILD)/cells.vlt:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "%s"\n' $(CELLS) > $@

lint:
	verilator --lint-only -Wall lint.vlt $(ROOT)/rtl/payload_writer.v --top-module payload_writer
	verilator --lint-only -Wall lint.vlt $(ROOT)/rtl/payload_output.v $(ROOT)/rtl/fec_payload_ram.v \
	  $(ROOT)/rtl/macros/fakeram7_128x64.v --top-module payload_output
