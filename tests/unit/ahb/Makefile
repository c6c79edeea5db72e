ROOT ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/ahb
SEED ?= 1

RTL = $(ROOT)/rtl/ahb_regs.v \
      $(ROOT)/rtl/ahb_snapshot_crossing.v \
      $(ROOT)/rtl/fec_sync.v

.PHONY: test lint

# Flip-flops without reset start from random values.
test: $(BUILD)/obj/Vtb_ahb_regs
	$(BUILD)/obj/Vtb_ahb_regs +verilator+rand+reset+2 +verilator+seed+$(SEED)

$(BUILD)/obj/Vtb_ahb_regs: tb_ahb_regs.sv tb_reset_sync.sv $(RTL)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 2 -Wno-fatal --x-initial unique --x-assign unique \
	  --top-module tb_ahb_regs --Mdir $(BUILD)/obj tb_ahb_regs.sv tb_reset_sync.sv $(RTL)

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module ahb_regs
