SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
.SECONDEXPANSION:

PROJECT_DIR := $(CURDIR)
BUILD := $(PROJECT_DIR)/build/flow
THREADS := 8

include tools/tools.mk

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# RVT and LVT for synthesis and every layout step. LVT gives the decoder's deep logic its
# speed. The top's ECO may also swap cells of its failing paths to SLVT, which every other
# step of the top keeps out, so SLVT stays far below its share of 25% of cells.
VT_FLAVORS := R L
TOP_VT_FLAVORS := R L SL

liberty_of = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
liberty = $(call liberty_of,$(1),$(VT_FLAVORS))
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
cell_lefs_of = $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_LEFS := $(call cell_lefs_of,$(VT_FLAVORS))

# The SRAMs have one typical view, which serves every corner.
SRAMS := fakeregfile_128x64 fakeram7_128x64
SRAM_LIBS := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(LEF_DIR)/$(sram).lef)

# Plain flip-flops without a scan twin, fractional drives that crowd pin access, latches,
# and cells that only the RTL places (reset synchronizers and clock gates).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* ICG*

# DESIGNS
FEC_LANE_RTL := $(addprefix rtl/,fec_lane.v fec_clock_gate.v fec_reset_sync.v fec_sync.v) \
  $(wildcard rtl/lane_*.v rtl/chase_*.v rtl/decision_*.v)
SANTIAM_FEC_RTL := $(filter-out rtl/macros/%,$(wildcard rtl/*.v))

fec_lane_RTL := $(FEC_LANE_RTL)
fec_lane_BLACKBOX :=
fec_lane_LIBS_SS := $(call liberty,SS)
fec_lane_LIBS_FF := $(call liberty,FF)
fec_lane_CELL_LEFS := $(CELL_LEFS)
fec_lane_MACRO_LEFS :=
fec_lane_UNITS := lane_framer lane_elastic_buffer lane_clamp chase_decoder decision_buffer

ABSTRACT_DIR := $(BUILD)/fec_lane/abstract

santiam_fec_RTL := $(SANTIAM_FEC_RTL)
santiam_fec_BLACKBOX := fec_lane
santiam_fec_LIBS_SS := $(call liberty_of,SS,$(TOP_VT_FLAVORS)) $(SRAM_LIBS) $(ABSTRACT_DIR)/fec_lane_SS.lib
santiam_fec_LIBS_FF := $(call liberty_of,FF,$(TOP_VT_FLAVORS)) $(SRAM_LIBS) $(ABSTRACT_DIR)/fec_lane_FF.lib
santiam_fec_CELL_LEFS := $(call cell_lefs_of,$(TOP_VT_FLAVORS))
santiam_fec_MACRO_LEFS := $(SRAM_LEFS) $(ABSTRACT_DIR)/fec_lane.lef
santiam_fec_SYNTH_LIBS := $(call liberty,SS) $(SRAM_LIBS)
santiam_fec_VIEWS := $(ABSTRACT_DIR)/fec_lane.lef $(ABSTRACT_DIR)/fec_lane_SS.lib $(ABSTRACT_DIR)/fec_lane_FF.lib \
  $(ABSTRACT_DIR)/fec_lane_SS.insertion constraints/fec_lane.func.sdc
santiam_fec_UNITS := bank_array fill_control iteration_sequencer read_rotator write_rotator payload_writer \
  payload_output ahb_regs

BLOCKS := fec_lane santiam_fec
STAGES := 1_floorplan 2_pdn 3_scan_swap 4_scan_stitch 5_global_place 6_detail_place 7_cts 8_global_route \
  9_detail_route 10_eco 11_trim final

# CONTENT STAMPS
# A stamp holds the checksums of a step's inputs and its settings, and is rewritten only when
# they change, so a step is redone when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(2)'; sha256sum $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

# The environment of every layout step of block $(1).
layout_env = BLOCK=$(1) FLOW_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(PROJECT_DIR) \
  THREADS=$(THREADS) TECH_LEF='$(TECH_LEF)' CELL_LEFS='$($(1)_CELL_LEFS)' MACRO_LEFS='$($(1)_MACRO_LEFS)' \
  LIBERTY='$($(1)_LIBS_SS)' LIBERTY_FF='$($(1)_LIBS_FF)' NETLIST=$(BUILD)/$(1)/synth/$(1).v \
  SDC_FUNC=$(PROJECT_DIR)/constraints/$(1).func.sdc SDC_SHIFT=$(PROJECT_DIR)/constraints/$(1).shift.sdc \
  ROUTER_SETTINGS='$(addprefix $(PROJECT_DIR)/,$($(1)_ROUTER_SETTINGS))' COUPLING_EXTRACT=$(PROJECT_DIR)/$(CROSSTALK_EXTRACT) \
  ECO_STAGE=$($(1)_ECO_STAGE) \
  CROSSTALK_AIM=$(PROJECT_DIR)/$(CROSSTALK_AIM)

# Runs a step with its log and wall time.
define run_logged
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$(date +%s); \
	$(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(1) $(2): $$(( $$(date +%s) - start )) s at $(THREADS) threads" | tee $(BUILD)/$(1)/logs/$(2).time
endef

COMMON_TCL := flow/common/setup.tcl flow/common/port_budgets.tcl

comma := ,
space := $(subst x, ,x)
yaml_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

# SYNTHESIS
define synthesis_rules
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.stamp
	rm -rf $(BUILD)/$(1)/synth
	$$(call run_logged,$(1),synth,SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_THREADS=$(THREADS) \
	  SYNTH_LIBS='$$(or $$($(1)_SYNTH_LIBS),$$($(1)_LIBS_SS))' SYNTH_DONT_USE='$(DONT_USE)' \
	  SYNTH_BLACKBOX='$$($(1)_BLACKBOX)' SYNTH_RTL='$$(addprefix $(PROJECT_DIR)/,$$($(1)_RTL))' \
	  SYNTH_SDC=$(PROJECT_DIR)/constraints/$(1).func.sdc $$(synthesize))
	cp $(BUILD)/$(1)/logs/synth.log $(BUILD)/$(1)/synth/
	cp $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/synth.stamp: FORCE $$($(1)_RTL) constraints/$(1).func.sdc tools/synth.tcl
	$$(call stamp,$$@,$(VT_FLAVORS) $(DONT_USE) $$($(1)_BLACKBOX) $$(SYNTHESIS_VERSION),$$(sort $$($(1)_RTL)) constraints/$(1).func.sdc tools/synth.tcl)

$(1)-synth: $(BUILD)/$(1)/synth/$(1).v

# The same synthesis with each unit kept whole, for a count of cells by unit.
$(1)-units: $(BUILD)/$(1)/synth/$(1).v
	rm -rf $(BUILD)/$(1)/units
	$$(call run_logged,$(1),units,SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/units SYNTH_THREADS=$(THREADS) \
	  SYNTH_LIBS='$$(or $$($(1)_SYNTH_LIBS),$$($(1)_LIBS_SS))' SYNTH_DONT_USE='$(DONT_USE)' \
	  SYNTH_BLACKBOX='$$($(1)_BLACKBOX)' SYNTH_KEEP='$$($(1)_UNITS)' SYNTH_RTL='$$(addprefix $(PROJECT_DIR)/,$$($(1)_RTL))' \
	  SYNTH_SDC=$(PROJECT_DIR)/constraints/$(1).func.sdc $$(synthesize))
	awk '/^=== /{unit=$$$$2} / cells$$$$/{printf "%-24s %8d %10.1f\n", unit, $$$$1, $$$$2}' \
	  $(BUILD)/$(1)/units/cell_usage.rpt | tee $(BUILD)/$(1)/units/units.rpt
endef

# LAYOUT
# Stage $(2) of block $(1) runs script $(3) on the database of stage $(4), or on the netlist.
define stage_rules
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$$(call run_logged,$(1),$(2),$$(call layout_env,$(1)) $$(route) $(3))

$(BUILD)/$(1)/$(2).stamp: FORCE $(4) $(3) $(COMMON_TCL) flow/$(1)/settings.tcl constraints/$(1).func.sdc $$($(1)_VIEWS) $$($(1)_ROUTER_SETTINGS) $(5)
	$$(call stamp,$$@,$(VT_FLAVORS) $(THREADS) $$(ROUTER_VERSION),$(4) $(3) $(COMMON_TCL) flow/$(1)/settings.tcl constraints/$(1).func.sdc $$($(1)_VIEWS) $$($(1)_ROUTER_SETTINGS) $(5))

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

define block_rules
$(call synthesis_rules,$(1))
$(call stage_rules,$(1),1_floorplan,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/synth/$(1).v,flow/common/pins.tcl)
$(call stage_rules,$(1),2_pdn,flow/$(1)/pdn.tcl,$(BUILD)/$(1)/1_floorplan.odb)
$(call stage_rules,$(1),3_scan_swap,flow/common/scan_swap.tcl,$(BUILD)/$(1)/2_pdn.odb)
$(call stage_rules,$(1),4_scan_stitch,flow/common/scan_stitch.tcl,$(BUILD)/$(1)/3_scan_swap.odb,flow/common/scan.tcl)
$(call stage_rules,$(1),5_global_place,flow/common/global_place.tcl,$(BUILD)/$(1)/4_scan_stitch.odb)
$(call stage_rules,$(1),6_detail_place,flow/common/detail_place.tcl,$(BUILD)/$(1)/5_global_place.odb,flow/common/spares.tcl)
$(call stage_rules,$(1),7_cts,flow/common/cts.tcl,$(BUILD)/$(1)/6_detail_place.odb,flow/$(1)/clock.tcl)
$(call stage_rules,$(1),8_global_route,flow/common/global_route.tcl,$(BUILD)/$(1)/7_cts.odb)
$(call stage_rules,$(1),9_detail_route,flow/common/detail_route.tcl,$(BUILD)/$(1)/8_global_route.odb)
$(call stage_rules,$(1),10_eco,flow/common/eco.tcl,$(BUILD)/$(1)/9_detail_route.odb,$(CROSSTALK_EXTRACT) $(CROSSTALK_AIM))
$(call stage_rules,$(1),final,flow/common/final.tcl,$(BUILD)/$(1)/$($(1)_ECO_STAGE).odb)

# A shell line with the environment of the layout steps, for running a script by hand.
$(1)-env:
	@printf '%s\n' "export $$(call layout_env,$(1))"

$(1)-place: $(BUILD)/$(1)/6_detail_place.odb $(BUILD)/$(1)/6_detail_place.png

# The picture is drawn by OpenROAD from the DEF, since the database is the router's own.
$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb flow/common/image.tcl
	$$(call run_logged,$(1),$$*_image,QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(1)/$$*.def IMAGE=$$@ \
	  TECH_LEF='$(TECH_LEF)' CELL_LEFS='$($(1)_CELL_LEFS)' MACRO_LEFS='$($(1)_MACRO_LEFS)' \
	  openroad -no_init -no_splash -exit flow/common/image.tcl)

# Holds a stage to the constraints in both modes: no unconstrained endpoint, no constraint that
# matches nothing, no illegal macro and no unconnected supply.
$(1)-check-%: $(BUILD)/$(1)/%.odb flow/common/checks.tcl
	$$(call run_logged,$(1),$$*_checks_func,$$(call layout_env,$(1)) STAGE=$$* CHECK_SDC=$(PROJECT_DIR)/constraints/$(1).func.sdc \
	  $$(route) flow/common/checks.tcl)
	$$(call run_logged,$(1),$$*_checks_shift,$$(call layout_env,$(1)) STAGE=$$* CHECK_SDC=$(PROJECT_DIR)/constraints/$(1).shift.sdc \
	  $$(route) flow/common/checks.tcl)
endef

# The top's final stage starts from the trimmed ECO (the last misses under the static
# crosstalk bound swapped to the fast flavor), the partition's from the ECO itself.
fec_lane_ECO_STAGE := 10_eco
santiam_fec_ECO_STAGE := 11_trim

$(eval $(call block_rules,fec_lane))
$(eval $(call block_rules,santiam_fec))
$(eval $(call stage_rules,santiam_fec,11_trim,flow/common/trim.tcl,$(BUILD)/santiam_fec/10_eco.odb,$(CROSSTALK_EXTRACT)))

# GDS
# The routed DEF is streamed out by KLayout with the cells' own layouts merged in. The
# SRAMs have no layout in the kit and stay empty cells; the partition's is its own GDS.
KLAYOUT_TEMPLATE := $(PLATFORM_DIR)/KLayout/asap7.lyt
cell_gds_of = $(foreach vt,$(1),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
fec_lane_GDS := $(call cell_gds_of,$(VT_FLAVORS))
santiam_fec_GDS := $(call cell_gds_of,$(TOP_VT_FLAVORS)) $(BUILD)/fec_lane/final.gds

# The technology file is written again when its list of LEFs changes.
$(BUILD)/%/klayout.stamp: FORCE
	$(call stamp,$@,$(TECH_LEF) $($*_CELL_LEFS) $($*_MACRO_LEFS),$(KLAYOUT_TEMPLATE))

$(BUILD)/%/klayout.lyt: $(BUILD)/%/klayout.stamp
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $@ \
	  --lef-files $(TECH_LEF) $($*_CELL_LEFS) $($*_MACRO_LEFS) --reference-dir $(dir $@)

# A content stamp, like the layout stages', so that a new checkout does not write the GDS again.
$(BUILD)/%/gds.stamp: FORCE $(BUILD)/%/final.odb $(BUILD)/%/klayout.lyt $$($$*_GDS)
	$(call stamp,$@,$($*_GDS),$(BUILD)/$*/final.def $(BUILD)/$*/klayout.lyt flow/common/gds_merge.py $($*_GDS))

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp
	$(call run_logged,$*,gds,klayout -zz -r flow/common/gds_merge.py -rd tech=$(BUILD)/$*/klayout.lyt \
	  -rd def_file=$(BUILD)/$*/final.def -rd top=$* -rd cells='$($*_GDS)' -rd empty='fake.*' -rd out=$@)

# PARTITION ABSTRACT
# The top places fec_lane from the LEF and timing views of its routed layout. Each corner is
# written in a session of its own, from the constraints without the driving cells.
ABSTRACT_CORNERS := SS TT FF

$(ABSTRACT_DIR)/fec_lane_%.lib: $(BUILD)/fec_lane/abstract.stamp
	$(call run_logged,fec_lane,abstract_$*,$(call layout_env,fec_lane) CORNER=$* LIBERTY='$(call liberty,$*)' ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  ABSTRACT_DIR=$(ABSTRACT_DIR) $(route) flow/common/abstract.tcl)

$(ABSTRACT_DIR)/fec_lane.lef $(ABSTRACT_DIR)/fec_lane_SS.insertion: $(ABSTRACT_DIR)/fec_lane_SS.lib

# CI's early check of the top takes the views of the placed partition (ABSTRACT_STAGE=6_detail_place).
ABSTRACT_STAGE := final
ABSTRACT_SOURCE := $(BUILD)/fec_lane/$(ABSTRACT_STAGE).odb $(if $(filter final,$(ABSTRACT_STAGE)),$(BUILD)/fec_lane/final.spef)

$(BUILD)/fec_lane/final.spef: $(BUILD)/fec_lane/final.odb

$(BUILD)/fec_lane/abstract.stamp: FORCE $(ABSTRACT_SOURCE) flow/common/abstract.tcl constraints/fec_lane.func.sdc
	$(call stamp,$@,$(VT_FLAVORS) $(ROUTER_VERSION) $(ABSTRACT_STAGE),$(ABSTRACT_SOURCE) flow/common/abstract.tcl constraints/fec_lane.func.sdc)

fec_lane-abstract: $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/fec_lane_$(corner).lib) $(ABSTRACT_DIR)/fec_lane.lef

# TESTS
# The model's self-test and case check, then every unit testbench. The suites are
# independent, so make runs them side by side.
UNIT_SUITES := unit-model unit-chase unit-lane unit-fill unit-payload unit-ahb unit-top unit-bench

test: tools-check
	$(MAKE) -j $(words $(UNIT_SUITES)) $(UNIT_SUITES)

unit-model:
	python3 model/test_model.py
	python3 model/make_cases.py --check

unit-chase:
	$(MAKE) -C tests/unit/chase_decoder test four-state

unit-lane:
	FOUR_STATE_SIM='$(FOUR_STATE_SIM_WITH_CELLS)' JOBS=2 tests/unit/lane/run.sh

unit-fill:
	$(MAKE) -C tests/unit/fill test

unit-payload:
	$(MAKE) -C tests/unit/payload test

unit-ahb:
	$(MAKE) -C tests/unit/ahb test four-state

unit-top:
	JOBS=6 tests/unit/top/run.sh

unit-bench:
	$(MAKE) -f tb/bench.mk bench-more BENCH_DIR=build/bench-more BENCH_JOBS=4

# CI
# Five independent lines run side by side: the unit tests, the sign-off command's function
# checks of each level, the top's mutant draw, and the partition through global placement
# with its checks, the proof of its netlist against the RTL and the early sign-off of each
# level. Each sign-off run writes to a folder of its own. The top's mutant draw is the
# longest line and spends its first four minutes reading the RTL and building its bench on
# a core or two, while the other lines take most of the cores. It gets 10 jobs, so that it
# and the partition's line fill the 15 cores once the others have ended.
CI_SIGNOFF := $(PROJECT_DIR)/build/signoff
fec_lane_CI_CHECKS := lock,design,bench,coverage,mutants
santiam_fec_CI_CHECKS := lock,design,bench,coverage
fec_lane_CI_JOBS := 3
santiam_fec_CI_JOBS := 3
CI_MUTANT_JOBS := 10

ci:
	$(MAKE) -j 5 ci-test ci-function-fec_lane ci-function-santiam_fec ci-mutants-santiam_fec ci-layout

ci-test: test

ci-function-fec_lane ci-function-santiam_fec: ci-function-%:
	signoff run signoff/$*.toml --only $($*_CI_CHECKS) -j $($*_CI_JOBS) --out $(CI_SIGNOFF)/ci_$*

ci-mutants-santiam_fec:
	signoff run signoff/santiam_fec.toml --only mutants -j $(CI_MUTANT_JOBS) --out $(CI_SIGNOFF)/ci_mutants_santiam_fec

ci-layout: ci-flow
	$(MAKE) ci-equiv ci-early

ci-flow: fec_lane-5_global_place fec_lane-check-5_global_place fec_lane-check-floorplan

ci-early: $(BUILD)/fec_lane/5_global_place.odb $(BUILD)/santiam_fec/synth/santiam_fec.v
	$(MAKE) fec_lane-abstract ABSTRACT_STAGE=6_detail_place
	signoff run signoff/fec_lane.toml --early build/flow/fec_lane/5_global_place.def --out $(CI_SIGNOFF)/early_fec_lane
	signoff run signoff/santiam_fec.toml --early build/flow/santiam_fec/synth.v --out $(CI_SIGNOFF)/early_santiam_fec

# The top's placement keeps no buffers, so its scan enable gets its tree only at detailed
# placement, and the top is checked there.
fec_lane_CHECK_STAGE := 5_global_place
santiam_fec_CHECK_STAGE := 6_detail_place

fec_lane-check-floorplan santiam_fec-check-floorplan: %-check-floorplan: $(BUILD)/%/$$($$*_CHECK_STAGE).odb scripts/check_floorplan.tcl
	$(call run_logged,$*,check_floorplan,$(call layout_env,$*) STAGE=$($*_CHECK_STAGE) $(route) scripts/check_floorplan.tcl)

EQUIV_DIR := $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/fec_lane/equivalence

ci-equiv: $(BUILD)/fec_lane/5_global_place.odb flow/common/equivalence_netlist.tcl tools/fec_lane.equivalence.yaml
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/reference $(EQUIV_DIR)/netlist
	cp -r $(BUILD)/fec_lane/synth/stages $(EQUIV_DIR)/stages
	$(call run_logged,fec_lane,equivalence_netlist,$(call layout_env,fec_lane) STAGE=5_global_place \
	  NETLIST_OUT=$(EQUIV_DIR)/netlist/fec_lane.v $(route) flow/common/equivalence_netlist.tcl)
	$(call run_logged,fec_lane,equivalence_reference,$(equivalence_reference) --top fec_lane \
	  $(foreach lib,$(fec_lane_LIBS_SS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/reference/findings.txt -o $(EQUIV_DIR)/reference/fec_lane.v \
	  $(addprefix $(PROJECT_DIR)/,$(fec_lane_RTL)))
	sed -e "s|@LIBERTY@|$(call yaml_list,$(fec_lane_LIBS_SS))|" \
	  tools/fec_lane.equivalence.yaml > $(EQUIV_DIR)/job.yaml
	$(call run_logged,fec_lane,equivalence,cd $(EQUIV_DIR) && $(equivalence) job.yaml)

# EQUIVALENCE OF THE FINAL NETLISTS
# Each level's final netlist, as the final stage wrote it, against its RTL. The top keeps
# the partition as a black box, so its eight instances and the SRAMs are compared at their
# pins. The partition's job is the one that CI runs on its placed netlist.
BUILD_REAL := $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))

# Every library that a level's final netlist may use: the top's ECO swaps to SLVT.
fec_lane_EQUIV_LIBS := $(fec_lane_LIBS_SS)
santiam_fec_EQUIV_LIBS := $(call liberty_of,SS,$(TOP_VT_FLAVORS)) $(SRAM_LIBS)

define final_equivalence_rules
$(1)_FINAL_EQUIV_DIR := $(BUILD_REAL)/$(1)/equivalence_final

$(1)-equivalence: $(BUILD)/$(1)/final.v flow/common/equivalence_netlist.tcl tools/$(1).equivalence.yaml
	rm -rf $$($(1)_FINAL_EQUIV_DIR)
	mkdir -p $$($(1)_FINAL_EQUIV_DIR)/reference $$($(1)_FINAL_EQUIV_DIR)/netlist
	cp -r $(BUILD)/$(1)/synth/stages $$($(1)_FINAL_EQUIV_DIR)/stages
	$$(call run_logged,$(1),equivalence_final_netlist,$$(call layout_env,$(1)) NETLIST_IN=$(BUILD)/$(1)/final.v \
	  NETLIST_OUT=$$($(1)_FINAL_EQUIV_DIR)/netlist/$(1).v $$(route) flow/common/equivalence_netlist.tcl)
	$$(call run_logged,$(1),equivalence_final_reference,$$(equivalence_reference) --top $(1) \
	  $$(addprefix --blackbox ,$$($(1)_BLACKBOX)) $$(foreach lib,$$($(1)_EQUIV_LIBS),--lib $$(lib)) --remove-port scan_out \
	  --findings $$($(1)_FINAL_EQUIV_DIR)/reference/findings.txt -o $$($(1)_FINAL_EQUIV_DIR)/reference/$(1).v \
	  $$(addprefix $(PROJECT_DIR)/,$$($(1)_RTL)))
	sed -e "s|@LIBERTY@|$$(call yaml_list,$$($(1)_EQUIV_LIBS))|" \
	  tools/$(1).equivalence.yaml > $$($(1)_FINAL_EQUIV_DIR)/job.yaml
	$$(call run_logged,$(1),equivalence_final,cd $$($(1)_FINAL_EQUIV_DIR) && $$(equivalence) job.yaml)
endef

$(foreach block,$(BLOCKS),$(eval $(call final_equivalence_rules,$(block))))
.PHONY: $(foreach block,$(BLOCKS),$(block)-equivalence)

# README PICTURE
# The small layout picture that the README shows, at 0.5 um a pixel. A row of cells is a
# pixel tall only at 0.25 um a pixel, so the cells are drawn there and scaled down, and the
# wires, drawn at 0.5 um a pixel, are laid over them at half strength.
README_IMAGE := $(BUILD)/santiam_fec/readme_image
readme_image = QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/santiam_fec/final.def TECH_LEF='$(TECH_LEF)' \
  CELL_LEFS='$(santiam_fec_CELL_LEFS)' MACRO_LEFS='$(santiam_fec_MACRO_LEFS)' $(1) \
  openroad -no_init -no_splash -exit flow/common/image.tcl

# Each group of spare cells is outlined in yellow.
doc/images/santiam_fec.png: $(BUILD)/santiam_fec/final.odb flow/common/image.tcl flow/common/image_marks.py
	mkdir -p doc/images $(README_IMAGE) $(BUILD)/santiam_fec/logs
	$(call readme_image,IMAGE_RESOLUTION=0.25 IMAGE=$(README_IMAGE)/cells.png) > $(BUILD)/santiam_fec/logs/readme_image.log 2>&1
	$(call readme_image,IMAGE_RESOLUTION=0.5 IMAGE_WIRES=1 IMAGE=$(README_IMAGE)/wires.png) >> $(BUILD)/santiam_fec/logs/readme_image.log 2>&1
	python3 flow/common/image_marks.py --def $(BUILD)/santiam_fec/final.def \
	  $$(magick identify -format '--width %w --height %h' $(README_IMAGE)/wires.png) --resolution 0.5 \
	  --group 'spare_(g\d+)_.*' --pad 2 > $(README_IMAGE)/marks.txt
	size=$$(magick identify -format %wx%h $(README_IMAGE)/wires.png); \
	magick $(README_IMAGE)/cells.png -filter Box -resize "$$size!" \
	  \( $(README_IMAGE)/wires.png -transparent black -channel A -evaluate multiply 0.5 +channel \) \
	  -compose over -composite -fill none -stroke '#ffd400' -strokewidth 2 -draw "$$(cat $(README_IMAGE)/marks.txt)" \
	  -colors 256 $@

# LEVELS
# Both levels to GDS, the partition first, since the top places it from its views.
flow: $(foreach block,$(BLOCKS),$(BUILD)/$(block)/final.gds $(block)-equivalence) fec_lane-abstract

# SIGN-OFF
# Every level from this checkout to GDS, then the sign-off command on each level and the
# project's own checks. Each of them runs even when an earlier one fails, and the target
# fails at the end if any did.
# SIGNOFF_ARGS=--release holds the runs to the release bars as well.
SIGNOFF_JOBS := 8
SIGNOFF_ARGS :=

signoff: flow
	status=0; \
	for block in $(BLOCKS); do \
	  signoff run signoff/$$block.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) -k own-layout-checks sim-checks || status=1; \
	exit $$status

# HAND-OFF
# The views that chip integration takes, for each level: the GDS, the LEF abstract, Liberty
# at each corner, the netlist, the SPEF and the constraints of both modes. ASAP7 has one
# set of extraction rules, so one SPEF serves every corner.
HANDOFF := $(PROJECT_DIR)/build/handoff
MODES := func shift

# The top's views are written like the partition's, each corner with the partition's
# Liberty of that corner loaded.
TOP_ABSTRACT_DIR := $(BUILD)/santiam_fec/abstract

$(BUILD)/santiam_fec/final.spef $(BUILD)/santiam_fec/final.v: $(BUILD)/santiam_fec/final.odb
$(BUILD)/fec_lane/final.v: $(BUILD)/fec_lane/final.odb

$(TOP_ABSTRACT_DIR)/santiam_fec_%.lib: $(BUILD)/santiam_fec/final.odb $(BUILD)/santiam_fec/final.spef \
  $(ABSTRACT_DIR)/fec_lane_%.lib flow/common/abstract.tcl constraints/santiam_fec.func.sdc
	$(call run_logged,santiam_fec,abstract_$*,$(call layout_env,santiam_fec) CORNER=$* \
	  LIBERTY='$(call corner_libs,santiam_fec,$*)' ABSTRACT_STAGE=final ABSTRACT_DIR=$(TOP_ABSTRACT_DIR) \
	  $(route) flow/common/abstract.tcl)

$(TOP_ABSTRACT_DIR)/santiam_fec.lef: $(TOP_ABSTRACT_DIR)/santiam_fec_SS.lib

santiam_fec-abstract: $(foreach corner,$(ABSTRACT_CORNERS),$(TOP_ABSTRACT_DIR)/santiam_fec_$(corner).lib) \
  $(TOP_ABSTRACT_DIR)/santiam_fec.lef

# The constraints of mode $(2) at corner $(3), with every number resolved on the final
# layout of level $(1), so that they stand alone.
define handoff_constraints
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef constraints/$(1).$(2).sdc \
  flow/common/handoff_sdc.tcl $(if $(filter santiam_fec,$(1)),$(ABSTRACT_DIR)/fec_lane_$(3).lib)
	@mkdir -p $$(@D)
	$$(call run_logged,$(1),handoff_sdc_$(2)_$(3),$$(call layout_env,$(1)) LIBERTY='$$(call corner_libs,$(1),$(3))' \
	  SDC=$(PROJECT_DIR)/constraints/$(1).$(2).sdc SDC_OUT=$$@ $$(route) flow/common/handoff_sdc.tcl)
endef

$(foreach block,$(BLOCKS),$(foreach mode,$(MODES),$(foreach corner,$(ABSTRACT_CORNERS), \
  $(eval $(call handoff_constraints,$(block),$(mode),$(corner))))))

define handoff_views
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).spef: $(BUILD)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/abstract/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)_HANDOFF := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .spef .lef \
  $(foreach corner,$(ABSTRACT_CORNERS),_$(corner).lib) \
  $(foreach mode,$(MODES),$(foreach corner,$(ABSTRACT_CORNERS),.$(mode).$(corner).sdc)))

# A fresh session reads each handed-over constraint file and must meet no unmatched object
# and give every slack that the project's own constraints give.
$(BUILD)/$(1)/reports/handoff_sdc.rpt: $$($(1)_HANDOFF) scripts/handoff_sdc/run.sh scripts/handoff_sdc/slacks.tcl
	@mkdir -p $$(@D)
	@BLOCK=$(1) PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(BUILD)/$(1) HANDOFF=$(HANDOFF)/$(1) \
	  OUT=$(BUILD)/$(1)/handoff_sdc REPORT=$$@ ROUTE='$$(route)' MODES='$(MODES)' CORNERS='$(ABSTRACT_CORNERS)' \
	  $$(foreach corner,$(ABSTRACT_CORNERS),LIBERTY_$$(corner)='$$(call corner_libs,$(1),$$(corner))') \
	  scripts/handoff_sdc/run.sh

$(1)-handoff: $$($(1)_HANDOFF) $(BUILD)/$(1)/reports/handoff_sdc.rpt
endef

$(foreach block,$(BLOCKS),$(eval $(call handoff_views,$(block))))

# The skew schedule goes with the top's views, since its offsets explain the top's clock
# arrivals.
$(HANDOFF)/skew_schedule.rst: doc/skew_schedule.rst
	@mkdir -p $(@D)
	cp $< $@

handoff: $(foreach block,$(BLOCKS),$(block)-handoff) $(HANDOFF)/skew_schedule.rst

clean-flow:
	rm -rf $(BUILD)

.PHONY: FORCE flow signoff handoff clean-flow test $(UNIT_SUITES) ci ci-test ci-function-fec_lane ci-function-santiam_fec ci-mutants-santiam_fec ci-layout ci-flow ci-equiv ci-early fec_lane-abstract santiam_fec-abstract fec_lane-check-floorplan santiam_fec-check-floorplan \
  $(foreach block,$(BLOCKS),$(block)-synth $(block)-units $(block)-handoff $(block)-env $(block)-place $(addprefix $(block)-,$(STAGES)))
FORCE:

include scripts/simulation.mk
include scripts/layout_checks.mk
