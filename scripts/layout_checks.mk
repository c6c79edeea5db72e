# OWN LAYOUT CHECKS
# The checks read layouts and reports that the flow and the sign-off command have made. A
# missing file fails a check, which never builds it.
LAYOUT_CHECKS := scripts/layout_checks
FINAL_STAGE := final
PARTITION := fec_lane

final_db = $(BUILD)/$(1)/$(FINAL_STAGE).odb
final_netlist = $(BUILD)/$(1)/$(FINAL_STAGE).v
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
final_spef = $(BUILD)/$(1)/$(FINAL_STAGE).spef

# Liberty of block $(1) at corner $(2). The SRAMs have their typical view at every corner.
corner_libs = $(subst _SS,_$(2),$($(1)_LIBS_SS))

check_report = $(BUILD)/$(1)/reports/check_$(2).rpt
check_log = $(BUILD)/$(1)/logs/check_$(2).log

# Check $(2) of block $(1) starts with an empty report and log. Each run appends its lines to
# the report and its tool output to the log, and a run that fails leaves a mark, so every run
# of a check is made before the check fails.
define check_start
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@rm -f $(call check_report,$(1),$(2)) $(call check_report,$(1),$(2)).failed $(call check_log,$(1),$(2))
	@date +%s > $(call check_log,$(1),$(2)).start
endef

define check_run
	@$(3) >> $(call check_log,$(1),$(2)) 2>&1 || echo "exit $$?: $(4)" >> $(call check_report,$(1),$(2)).failed
endef

define check_finish
	@touch $(call check_report,$(1),$(2))
	@cat $(call check_report,$(1),$(2))
	@seconds=$$(( $$(date +%s) - $$(cat $(call check_log,$(1),$(2)).start) )); \
	if [ -e $(call check_report,$(1),$(2)).failed ]; then \
	  cat $(call check_report,$(1),$(2)).failed; echo "log: $(call check_log,$(1),$(2))"; \
	  [ -s $(call check_report,$(1),$(2)) ] || tail -n 3 $(call check_log,$(1),$(2)); \
	  echo "$(1) $(2): FAIL in $$seconds s at $(THREADS) threads"; exit 1; \
	fi; \
	echo "$(1) $(2): PASS in $$seconds s at $(THREADS) threads"
endef

# UTILIZATION
# A partition starts at the specification's 58% of the design's cells, and rounding to whole
# rows and sites may move it by a few hundredths. Placed and final figures are reported for
# the design's cells alone and with the spare cells and decaps.
START_UTILIZATION := 58
START_TOLERANCE := 0.5

utilization_run = $(call check_run,$(1),utilization,$(call layout_env,$(1)) DATABASE=$(BUILD)/$(1)/$(2).odb \
  UTILIZATION_TARGET=$(3) UTILIZATION_TOLERANCE=$(START_TOLERANCE) REPORT=$(call check_report,$(1),utilization) \
  $(route) $(LAYOUT_CHECKS)/utilization.tcl,$(2))

fec_lane-check-utilization santiam_fec-check-utilization: %-check-utilization:
	$(call check_start,$*,utilization)
	$(call utilization_run,$*,1_floorplan,$(if $(filter $(PARTITION),$*),$(START_UTILIZATION)))
	$(call utilization_run,$*,6_detail_place,)
	$(call utilization_run,$*,$(FINAL_STAGE),)
	$(call check_finish,$*,utilization)

# CLOCK TREE
# Insertion and skew of every clock at both corners, with the offsets of the level's skew
# schedule taken out of the skew. Limits are in ps.
INSERTION_LIMIT := 595
SKEW_LIMIT := 100
OFFSET_LIMIT := 60
skew_schedule = $(PROJECT_DIR)/flow/$(1)/skew_schedule.tcl

clock_tree_run = $(call check_run,$(1),clock_tree,$(call layout_env,$(1)) LIBERTY='$(call corner_libs,$(1),$(2))' \
  CORNER=$(2) SDC=$(PROJECT_DIR)/constraints/$(1).func.sdc DATABASE=$(call final_db,$(1)) \
  PARASITICS=$(call final_spef,$(1),$(2)) SKEW_SCHEDULE=$(call skew_schedule,$(1)) PARTITION=$(PARTITION) \
  PARTITION_VIEW=$(if $(filter santiam_fec,$(1)),$(ABSTRACT_DIR)/$(PARTITION)_$(2).lib) \
  INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) OFFSET_LIMIT=$(OFFSET_LIMIT) \
  REPORT=$(call check_report,$(1),clock_tree) $(route) $(LAYOUT_CHECKS)/clock_tree.tcl,$(2))

fec_lane-check-clock-tree santiam_fec-check-clock-tree: %-check-clock-tree:
	$(call check_start,$*,clock_tree)
	$(call clock_tree_run,$*,SS)
	$(call clock_tree_run,$*,FF)
	$(call check_finish,$*,clock_tree)

# HOLD BUFFERS AND SLVT
# Each level is counted alone, and the top also counts the whole block, for which it first
# counts the partition into a file of its own. Spare cells are counted apart, outside both
# shares.
HOLD_AREA_LIMIT := 10
SLVT_LIMIT := 25

count_run = $(call check_run,$(1),$(2),BLOCK=$(3) PROJECT_DIR=$(PROJECT_DIR) DATABASE=$(call final_db,$(3)) \
  PARTITION=$(PARTITION) HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) SLVT_LIMIT=$(SLVT_LIMIT) THREADS=$(THREADS) $(4) \
  REPORT=$(call check_report,$(1),$(2)) $(route) $(LAYOUT_CHECKS)/$(2).tcl,$(3))
partition_counts = $(BUILD)/santiam_fec/reports/check_$(1).$(PARTITION)

fec_lane-check-hold-buffers:
	$(call check_start,fec_lane,hold_buffers)
	$(call count_run,fec_lane,hold_buffers,fec_lane)
	$(call check_finish,fec_lane,hold_buffers)

santiam_fec-check-hold-buffers:
	$(call check_start,santiam_fec,hold_buffers)
	$(call count_run,santiam_fec,hold_buffers,fec_lane,COUNTS_OUT=$(call partition_counts,hold_buffers))
	$(call count_run,santiam_fec,hold_buffers,santiam_fec,PARTITION_COUNTS=$(call partition_counts,hold_buffers))
	$(call check_finish,santiam_fec,hold_buffers)

fec_lane-check-slvt:
	$(call check_start,fec_lane,slvt_share)
	$(call count_run,fec_lane,slvt_share,fec_lane)
	$(call check_finish,fec_lane,slvt_share)

santiam_fec-check-slvt:
	$(call check_start,santiam_fec,slvt_share)
	$(call count_run,santiam_fec,slvt_share,fec_lane,COUNTS_OUT=$(call partition_counts,slvt_share))
	$(call count_run,santiam_fec,slvt_share,santiam_fec,PARTITION_COUNTS=$(call partition_counts,slvt_share))
	$(call check_finish,santiam_fec,slvt_share)

# IR DROP
# The sign-off command judges each level against its own share. Their drops add, since the
# partition's supply pins sit on the top's grid. Each report is tied to the final layout
# files of both levels by the checksums that it records, so a report of an earlier layout
# fails the check.
SIGNOFF_REPORTS := $(PROJECT_DIR)/build/signoff
IR_TOP_REPORT := $(SIGNOFF_REPORTS)/santiam_fec/report.json
IR_PARTITION_REPORT := $(SIGNOFF_REPORTS)/fec_lane/report.json
IR_DROP_LIMIT := 3

santiam_fec-check-ir-drop:
	$(call check_start,santiam_fec,ir_drop)
	$(call check_run,santiam_fec,ir_drop,python3 $(LAYOUT_CHECKS)/ir_drop.py --root $(PROJECT_DIR) \
	  --top $(IR_TOP_REPORT) --top-layout $(BUILD)/santiam_fec \
	  --partition $(IR_PARTITION_REPORT) --partition-layout $(BUILD)/$(PARTITION) \
	  --limit $(IR_DROP_LIMIT) | tee -a $(call check_report,santiam_fec,ir_drop),reports)
	$(call check_finish,santiam_fec,ir_drop)

# CHANNELS
CHANNEL_DEF = $(BUILD)/santiam_fec/$(FINAL_STAGE).def
CHANNEL_LIMIT := 12

santiam_fec-check-channels:
	$(call check_start,santiam_fec,channels)
	$(call check_run,santiam_fec,channels,python3 $(LAYOUT_CHECKS)/channels.py --def $(CHANNEL_DEF) \
	  --lef $(ABSTRACT_DIR)/fec_lane.lef --master $(PARTITION) --limit $(CHANNEL_LIMIT) \
	  | tee -a $(call check_report,santiam_fec,channels),$(notdir $(CHANNEL_DEF)))
	$(call check_finish,santiam_fec,channels)

# FLAT TIMING
# The top's constraints see the partition as a macro and so lack the exceptions of the
# crossings inside it. A constraints file of the flat design for the mode adds them where
# one is present. Estimated parasitics leave out a few nets, and ESTIMATED_PARASITICS=1 lets
# a run on an unrouted layout report those nets instead of failing on them.
ESTIMATED_PARASITICS := 0
flat_extra_sdc = $(wildcard $(PROJECT_DIR)/constraints/santiam_fec.flat.$(1).sdc)

flat_timing_run = $(call check_run,santiam_fec,flat_timing,BLOCK=santiam_fec PROJECT_DIR=$(PROJECT_DIR) THREADS=$(THREADS) \
  MODE=$(1) CORNER=$(2) PARTITION=$(PARTITION) LIBERTY='$(filter-out $(ABSTRACT_DIR)/%,$(call corner_libs,santiam_fec,$(2)))' \
  TOP_NETLIST=$(call final_netlist,santiam_fec) PARTITION_NETLIST=$(call final_netlist,$(PARTITION)) \
  TOP_SPEF=$(call final_spef,santiam_fec,$(2)) PARTITION_SPEF=$(call final_spef,$(PARTITION),$(2)) \
  SDC=$(PROJECT_DIR)/constraints/santiam_fec.$(1).sdc EXTRA_SDC='$(call flat_extra_sdc,$(1))' \
  ESTIMATED_PARASITICS=$(ESTIMATED_PARASITICS) \
  PATHS_REPORT=$(BUILD)/santiam_fec/reports/flat_timing_$(1)_$(2).rpt \
  REPORT=$(call check_report,santiam_fec,flat_timing) $(route) $(LAYOUT_CHECKS)/flat_timing.tcl,$(1) $(2))

santiam_fec-check-flat-timing:
	$(call check_start,santiam_fec,flat_timing)
	$(call flat_timing_run,func,SS)
	$(call flat_timing_run,func,FF)
	$(call flat_timing_run,shift,SS)
	$(call flat_timing_run,shift,FF)
	$(call check_finish,santiam_fec,flat_timing)

# CROSSTALK
# Each level on its own final layout, in both modes: setup at SS with every coupling between
# nets doubled, hold at SS and FF with every one removed, and the three under the router's
# crosstalk forecast, at every endpoint. The layout is extracted again with the couplings of
# every pair of nets, by the hook that the tool folder names.
crosstalk_run = $(call check_run,$(1),crosstalk,$(call layout_env,$(1)) MODE=$(2) DATABASE=$(call final_db,$(1)) \
  SDC=$(PROJECT_DIR)/constraints/$(1).$(2).sdc COUPLING_SPEF=$(BUILD)/$(1)/crosstalk.spef \
  FORECAST_HOOK=$(PROJECT_DIR)/$(CROSSTALK_FORECAST) \
  PATHS_REPORT=$(BUILD)/$(1)/reports/crosstalk_$(2)_paths.rpt REPORT=$(call check_report,$(1),crosstalk) \
  $(route) $(LAYOUT_CHECKS)/crosstalk.tcl,$(2))

fec_lane-check-crosstalk santiam_fec-check-crosstalk: %-check-crosstalk:
	$(call check_start,$*,crosstalk)
	$(call crosstalk_run,$*,func)
	$(call crosstalk_run,$*,shift)
	$(call check_finish,$*,crosstalk)

# ALL
OWN_LAYOUT_CHECKS := $(foreach block,fec_lane santiam_fec,$(addprefix $(block)-check-,utilization clock-tree hold-buffers slvt)) \
  santiam_fec-check-ir-drop santiam_fec-check-channels santiam_fec-check-flat-timing santiam_fec-check-transport \
  fec_lane-check-crosstalk santiam_fec-check-crosstalk \
  fec_lane-check-floorplan santiam_fec-check-floorplan

own-layout-checks:
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) $(OWN_LAYOUT_CHECKS)

.PHONY: own-layout-checks $(OWN_LAYOUT_CHECKS)

# TRANSPORT
# The top's routes to and from the partitions' core ports at SS on the extracted final
# layout, against the port budgets of the partition's functional constraints, counted from
# the partition's mean clock as its timing view gives it, and its lane bus routes against
# the lane budget of the same constraints. TRANSPORT_BUDGETS names the constraints that hold
# the budgets.
TRANSPORT_BUDGETS := constraints/$(PARTITION).func.sdc

santiam_fec-check-transport:
	$(call check_start,santiam_fec,transport)
	$(call check_run,santiam_fec,transport,$(call layout_env,santiam_fec) DATABASE=$(call final_db,santiam_fec) \
	  PARASITICS=$(call final_spef,santiam_fec) PARTITION_SDC=$(abspath $(TRANSPORT_BUDGETS)) \
	  REPORT=$(call check_report,santiam_fec,transport) $(route) $(LAYOUT_CHECKS)/transport.tcl,transport)
	$(call check_finish,santiam_fec,transport)

santiam_fec-transport-delay: santiam_fec-check-transport

# A measurement, not a check: the partition's side of the same stages, the worst slack and
# the time used inside the partition for each port group, at SS on its final layout.
fec_lane-port-slack: $(call final_db,fec_lane)
	$(call run_logged,fec_lane,port_slack,$(call layout_env,fec_lane) REPORT=$(BUILD)/fec_lane/reports/port_slack.rpt \
	  $(route) scripts/measure/port_slack.tcl)
	cat $(BUILD)/fec_lane/reports/port_slack.rpt

.PHONY: santiam_fec-transport-delay fec_lane-port-slack

# SKEW SCHEDULE
# A measurement, not a check: the offsets of the skew schedule as built, against the mean
# of the top's other registers, and the hold slack of the paths that they move, at SS and FF.
skew_offsets_run = $(call run_logged,santiam_fec,skew_offsets_$(1),$(call layout_env,santiam_fec) \
  LIBERTY='$(call corner_libs,santiam_fec,$(1))' CORNER=$(1) \
  REPORT=$(BUILD)/santiam_fec/reports/skew_offsets_$(1).rpt $(route) scripts/measure/skew_offsets.tcl)

santiam_fec-skew-offsets: $(call final_db,santiam_fec)
	$(call skew_offsets_run,SS)
	$(call skew_offsets_run,FF)
	cat $(BUILD)/santiam_fec/reports/skew_offsets_SS.rpt $(BUILD)/santiam_fec/reports/skew_offsets_FF.rpt

.PHONY: santiam_fec-skew-offsets

# DECOUPLING CELLS
# A measurement, not a check: the capacitance between the rails and the leakage of the kit's
# decoupling cells at TT and SS, from their extracted netlists, with an inverter's input pin
# against its Liberty view for reference.
ASAP7_KIT ?= /opt/pdk/asap7

decap-capacitance:
	OUT=$(BUILD)/measure/decap ASAP7_KIT=$(ASAP7_KIT) LEF_DIR=$(LEF_DIR) LIB_DIR=$(LIB_DIR) FLAVORS="R L SL" \
	  nice scripts/measure/decap/run.sh

.PHONY: decap-capacitance

# SPARE CELLS
# A measurement, not a check: the spare groups of a level on its final layout, the largest
# distance from a design cell to a group with each kind of gate, what a wire of that length
# costs at SS against the setup slack of the control registers, and the groups that lie in
# the gcells of the congestion reports. It reads what the flow has made and builds nothing.
spare_congestion = $(BUILD)/$(1)/reports/8_congestion.rpt $(BUILD)/$(1)/reports/8_congestion_final.rpt

fec_lane-spare-reach santiam_fec-spare-reach: %-spare-reach:
	@mkdir -p $(BUILD)/$*/reports
	$(call run_logged,$*,spare_reach,$(call layout_env,$*) CONGESTION_REPORTS='$(call spare_congestion,$*)' \
	  ROUTE_STAMP=$(BUILD)/$*/8_global_route.stamp REPORT=$(BUILD)/$*/reports/spare_reach.rpt \
	  $(route) scripts/measure/spare_reach.tcl)
	cat $(BUILD)/$*/reports/spare_reach.rpt

.PHONY: fec_lane-spare-reach santiam_fec-spare-reach

# A measurement, not a check: the capacitance and leakage that a level's decoupling cells
# add, from their count on the final layout (the spare reach report) and the table above.
fec_lane-decap-total santiam_fec-decap-total: %-decap-total:
	python3 scripts/measure/decap_total.py --table $(BUILD)/measure/decap/table.txt \
	  --counts $(BUILD)/$*/reports/spare_reach.rpt | tee $(BUILD)/$*/reports/decap_total.rpt

.PHONY: fec_lane-decap-total santiam_fec-decap-total
