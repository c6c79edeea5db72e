# SYNTHESIS
SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = $(PROJECT_DIR)/tools/synth.tcl
SYNTHESIS_VERSION = $(shell gatesyn --version 2>&1 | head -n 1)

# Runs the synthesis script on the design that the SYNTH_* variables of the environment name.
synthesize = $(SYNTHESIS) $(SYNTHESIS_SCRIPT)

# PLACE AND ROUTE
ROUTER = laypnr
ROUTER_VERSION = $(shell laypnr -version 2>&1 | head -n 1)

# Runs one stage script at the pinned thread count.
route = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit

# EQUIVALENCE
EQUIVALENCE = eqcheck

# The reference design from the RTL, with the outputs that the layout adds taken off.
equivalence_reference = $(SYNTHESIS) ref --threads $(THREADS)

# Runs a job file from its own folder, which must be a real path.
equivalence = $(EQUIVALENCE) --config

# SIMULATION
SIMULATOR = poppy

# A missing tool stops the build at once rather than part way through a stage.
tools-check:
	@for tool in $(SYNTHESIS) $(ROUTER) $(EQUIVALENCE) $(SIMULATOR) signoff openroad verilator; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
.PHONY: tools-check

# Four-state simulation of a bench: top, parameter overrides, then files and plusargs.
simulate_four_state = $(SIMULATOR) sim --top $(1) $(addprefix -G ,$(2)) --timescale 1ns/1ps --seed 1 $(3)
FOUR_STATE_SIM = $(SIMULATOR) sim

# Four-state simulation of the lane unit benches, followed by the file of kit cell models.
FOUR_STATE_SIM_WITH_CELLS = $(SIMULATOR) sim --timescale 1ns/1ps -v

# Four-state simulation with the kit's cell models, whose timing blocks are left out: top,
# parameter overrides, then files and plusargs.
simulate_with_cells = $(call simulate_four_state,$(1),$(2),-nospecify $(3))

# Router settings of each block, sourced wherever a layout step reads its constraints.
santiam_fec_ROUTER_SETTINGS = tools/santiam_fec.router.tcl
fec_lane_ROUTER_SETTINGS =

# CROSSTALK
# Hooks of the crosstalk check: the extraction with the couplings of every pair of nets, and
# the router's crosstalk forecast.
CROSSTALK_EXTRACT := tools/crosstalk_extract.tcl
CROSSTALK_FORECAST := tools/crosstalk_forecast.tcl
CROSSTALK_AIM := tools/crosstalk_aim.tcl

# COUPLING
# A measurement, not a check: the coupling of the top's wires between its registers and the
# partitions' core ports on the final layout, and their slack with the couplings doubled and
# removed and with the router's crosstalk forecast. The layout is extracted again with coupling
# pairs into a file of its own, and the flow's SPEF is left as it is.
santiam_fec-coupling:
	@mkdir -p $(BUILD)/santiam_fec/reports
	$(call run_logged,santiam_fec,coupling,$(call layout_env,santiam_fec) COUPLING_SPEF=$(BUILD)/santiam_fec/coupling.spef \
	  REPORT=$(BUILD)/santiam_fec/reports/coupling.rpt TABLE=$(BUILD)/santiam_fec/reports/coupling_paths.tsv \
	  $(route) tools/coupling.tcl)
	cat $(BUILD)/santiam_fec/reports/coupling.rpt

.PHONY: santiam_fec-coupling

# FORECAST TRACE
# A measurement, not a check: the router's crosstalk forecast at its worst endpoints of the
# top's final layout, against the static estimates, and timed again with every coupling
# removed, to show how much of its loss rests on the extracted couplings.
santiam_fec-forecast-trace:
	@mkdir -p $(BUILD)/santiam_fec/reports
	$(call run_logged,santiam_fec,forecast_trace,$(call layout_env,santiam_fec) COUPLING_SPEF=$(BUILD)/santiam_fec/forecast_trace.spef \
	  REPORT=$(BUILD)/santiam_fec/reports/forecast_trace.rpt $(route) tools/forecast_trace.tcl)
	cat $(BUILD)/santiam_fec/reports/forecast_trace.rpt

.PHONY: santiam_fec-forecast-trace

# FORECAST PARTS
# A measurement, not a check: the router's crosstalk forecast on a level's final layout in
# both modes, timed again with one of its parts changed at a time (couplings removed from the
# extraction, crosstalk terms off, coupling factor 1, virtual clocks not followed, the layout
# parts off, holds through copies of blocks off, fitted terms on, no slew at the lane inputs).
forecast_parts_run = $(call run_logged,$(1),forecast_parts_$(2),$(call layout_env,$(1)) MODE=$(2) \
  SDC=$(PROJECT_DIR)/constraints/$(1).$(2).sdc COUPLING_SPEF=$(BUILD)/$(1)/forecast_parts.spef \
  REPORT=$(BUILD)/$(1)/reports/forecast_parts_$(2).rpt $(route) tools/forecast_parts.tcl)

fec_lane-forecast-parts santiam_fec-forecast-parts: %-forecast-parts:
	@mkdir -p $(BUILD)/$*/reports
	@rm -f $(BUILD)/$*/forecast_parts.spef
	$(call forecast_parts_run,$*,func)
	$(call forecast_parts_run,$*,shift)
	cat $(BUILD)/$*/reports/forecast_parts_func.rpt $(BUILD)/$*/reports/forecast_parts_shift.rpt

.PHONY: fec_lane-forecast-parts santiam_fec-forecast-parts
