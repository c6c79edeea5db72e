ROOT ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/ahb
SEED ?= 1

RTL = $(ROOT)/rtl/ahb_regs.v \
      $(ROOT)/rtl/ahb_snapshot_crossing.v \
      $(ROOT)/rtl/fec_sync.v

BENCH = tb_ahb_regs.sv tb_reset_sync.sv tb_release_flag.sv

.PHONY: test four-state lint

# Flip-flops without reset start from random values.
test: $(BUILD)/obj/Vtb_ahb_regs
	$(BUILD)/obj/Vtb_ahb_regs +verilator+rand+reset+2 +verilator+seed+$(SEED)

$(BUILD)/obj/Vtb_ahb_regs: $(BENCH) $(RTL)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 2 -Wno-fatal --x-initial unique --x-assign unique \
	  --top-module tb_ahb_regs --Mdir $(BUILD)/obj $(BENCH) $(RTL)

# FOUR-STATE RUN
# Power-up and the accesses in reset only, where an unknown ahb_hreadyout fails.
-include $(ROOT)/tools/tools.mk

four-state:
	$(if $(simulate_four_state),,$(error the tool settings define no simulate_four_state))
	$(call simulate_four_state,tb_ahb_regs,,$(BENCH) $(RTL) +reset_only)

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module ahb_regs
