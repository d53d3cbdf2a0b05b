# Flow from synthesis to the hand-off views

include flow/config.mk
# A derivative names its own settings, which follow and override those of release 1.0.
ifdef VARIANT_SETTINGS
include $(VARIANT_SETTINGS)
endif
include tools/tools.mk

FLOW_DIR ?= build/flow/base
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_DIR = $(FLOW_DIR)/synth
FLOORPLAN_DIR = $(FLOW_DIR)/floorplan
PLACE_DIR = $(FLOW_DIR)/place
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
PLACE_DEF = $(PLACE_DIR)/$(DESIGN).def
CTS_DIR = $(FLOW_DIR)/cts
ROUTE_DIR = $(FLOW_DIR)/route
FINAL_DIR = $(FLOW_DIR)/final
VIEWS_DIR = $(FLOW_DIR)/views
FINAL_DEF = $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN).gds
LAYOUT_HOOK = tools/layout_stage.tcl

# run_stage: stage, output, input files, settings, command
# A stage runs only when the digest of its inputs, scripts and settings differs from the
# one stored beside its output.
define run_stage
	@mkdir -p $(FLOW_DIR)/$(1)
	@key=$$({ sha256sum $(3); echo '$(4)'; } | sha256sum | cut -d' ' -f1); \
	stamp=$(FLOW_DIR)/$(1)/inputs.sha256; \
	if [ -f $(2) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$key" ]; then \
		echo "$(1): inputs unchanged, skipped"; \
	else \
		rm -f $$stamp; \
		echo "$(1): running"; \
		start=$$(date +%s); \
		$(5) || exit 1; \
		echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/$(1)/runtime.txt; \
		echo $$key > $$stamp; \
	fi
endef

# A clock period set for the whole flow, and a setup uncertainty taken from it, join every
# stage's settings.
stage_settings = $(foreach name,$(1) $(if $(FLOW_CLOCK_PERIOD),FLOW_CLOCK_PERIOD) \
	$(if $(UNCERTAINTY_FROM_PERIOD),UNCERTAINTY_FROM_PERIOD),$(name)=$($(name)))

.PHONY: synth floorplan place cts route route-trial route-eco final gds views picture picture-routed

# Synthesis
synth:
	$(call run_stage,synth,$(NETLIST), \
		$(RTL_FILES) tools/synth.tcl $(FUNC_SDC), \
		$(call stage_settings,DESIGN SYNTH_PARAMETERS MACROS) $(SYNTHESIS_VERSION), \
		SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(SYNTH_DIR) SYNTH_FILES="$(RTL_FILES)" \
		SYNTH_SDC=$(FUNC_SDC) $(call run_synthesis,$(SYNTH_DIR)/synth.log))

# Floorplan, scan flip-flops and power grid
FLOORPLAN_SCRIPTS = $(wildcard flow/scripts/read_libraries.tcl flow/scripts/floorplan.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl flow/scripts/check_supplies.tcl)
floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_DIR)/$(DESIGN).odb, \
		$(NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) $(LAYOUT_HOOK), \
		$(call stage_settings,$(FLOORPLAN_SETTINGS)) $(LAYOUT_VERSION), \
		STAGE_DIR=$(FLOORPLAN_DIR) NETLIST=$(NETLIST) \
		$(call run_layout,flow/scripts/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log,$(FLOORPLAN_CHECKS)))

# Placement, scan chains and repair
PLACE_SCRIPTS = $(wildcard flow/scripts/read_libraries.tcl flow/scripts/cell_log.tcl flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
	flow/scripts/check_supplies.tcl flow/scripts/report_groups.tcl)
place: floorplan
	$(call run_stage,place,$(PLACE_DIR)/$(DESIGN).odb, \
		$(FLOORPLAN_DIR)/$(DESIGN).odb $(FUNC_SDC) $(PLACE_SCRIPTS) $(LAYOUT_HOOK), \
		$(call stage_settings,$(PLACE_SETTINGS)) $(LAYOUT_VERSION), \
		STAGE_DIR=$(PLACE_DIR) INPUT_DB=$(FLOORPLAN_DIR)/$(DESIGN).odb \
		$(call run_layout,flow/scripts/place.tcl,$(PLACE_DIR)/place.log,$(PLACE_CHECKS)))

# Clock tree, repair at both corners
CTS_SCRIPTS = $(wildcard flow/scripts/read_libraries.tcl flow/scripts/cell_log.tcl flow/scripts/repair_hold.tcl flow/scripts/read_corners.tcl flow/scripts/cts.tcl flow/scripts/report_corners.tcl \
	flow/scripts/check_supplies.tcl flow/scripts/table_offset.tcl flow/scripts/report_table_read.tcl flow/scripts/report_groups.tcl)
cts: place
	$(call run_stage,cts,$(CTS_DIR)/$(DESIGN).odb, \
		$(PLACE_DIR)/$(DESIGN).odb $(FUNC_SDC) $(CTS_SCRIPTS) $(LAYOUT_HOOK), \
		$(call stage_settings,$(CTS_SETTINGS)) $(LAYOUT_VERSION), \
		STAGE_DIR=$(CTS_DIR) INPUT_DB=$(PLACE_DIR)/$(DESIGN).odb \
		$(call run_layout,flow/scripts/cts.tcl,$(CTS_DIR)/cts.log,$(CTS_CHECKS),$(CORNERS_ALLOW)))

# Global and detailed routing, fill and extracted timing
ROUTE_SCRIPTS = $(wildcard flow/scripts/read_libraries.tcl flow/scripts/cell_log.tcl flow/scripts/repair_hold.tcl flow/scripts/read_corners.tcl flow/scripts/route.tcl flow/scripts/global_route.tcl flow/scripts/report_corners.tcl flow/scripts/extract_corners.tcl flow/scripts/extract_def.tcl flow/scripts/report_reset.tcl \
	flow/scripts/check_supplies.tcl flow/scripts/report_groups.tcl flow/scripts/table_offset.tcl)
route: cts
	$(call run_stage,route,$(ROUTE_DIR)/$(DESIGN).odb, \
		$(CTS_DIR)/$(DESIGN).odb $(FUNC_SDC) $(ROUTE_SCRIPTS) $(LAYOUT_HOOK), \
		$(call stage_settings,$(ROUTE_SETTINGS)) $(LAYOUT_VERSION), \
		STAGE_DIR=$(ROUTE_DIR) INPUT_DB=$(CTS_DIR)/$(DESIGN).odb \
		$(call run_layout,flow/scripts/route.tcl,$(ROUTE_DIR)/route.log,$(ROUTE_CHECKS),$(ROUTE_ALLOW)))
	@grep -E '^route: ' $(ROUTE_DIR)/route.log | grep -E 'wns|tns|latency|skew|violations|gcell'

# Trial global route of an outline, with its usage map
TRIAL_DIR = $(FLOW_DIR)/trial
TRIAL_SCRIPTS = $(wildcard flow/scripts/read_libraries.tcl flow/scripts/read_corners.tcl flow/scripts/route_trial.tcl \
	flow/scripts/global_route.tcl flow/scripts/report_corners.tcl flow/scripts/report_table_read.tcl \
	flow/scripts/report_groups.tcl flow/scripts/table_offset.tcl)
route-trial: cts
	$(call run_stage,trial,$(TRIAL_DIR)/global_route.rpt, \
		$(CTS_DIR)/$(DESIGN).odb $(FUNC_SDC) $(TRIAL_SCRIPTS) $(LAYOUT_HOOK), \
		$(call stage_settings,$(ROUTE_SETTINGS)) $(LAYOUT_VERSION), \
		STAGE_DIR=$(TRIAL_DIR) INPUT_DB=$(CTS_DIR)/$(DESIGN).odb \
		$(call run_layout,flow/scripts/route_trial.tcl,$(TRIAL_DIR)/trial.log,,$(CORNERS_ALLOW)) && \
		python3 flow/scripts/congestion_map.py --def $(CTS_DIR)/$(DESIGN).def --segments $(TRIAL_DIR)/segments.txt \
			--png $(TRIAL_DIR)/routing_usage.png --out $(TRIAL_DIR)/routing_usage.rpt)
	@grep -E 'GRT-0018|^route: ' $(TRIAL_DIR)/trial.log; cat $(TRIAL_DIR)/global_route.rpt; head -6 $(TRIAL_DIR)/routing_usage.rpt

# Timing ECO round on the routed database and its extracted wires
# A layout whose FINAL_FROM is route-eco takes this round's database into the final stage.
ROUTE_ECO_DIR = $(FLOW_DIR)/route_eco
route-eco: route
	$(call run_stage,route_eco,$(ROUTE_ECO_DIR)/$(DESIGN).odb, \
		$(ROUTE_DIR)/$(DESIGN).odb $(ROUTE_DIR)/slow.spef $(ROUTE_DIR)/fast.spef $(FUNC_SDC) $(ECO_SCRIPTS) $(LAYOUT_HOOK), \
		$(call stage_settings,$(ECO_SETTINGS)) $(LAYOUT_VERSION), \
		STAGE_DIR=$(ROUTE_ECO_DIR) INPUT_DB=$(ROUTE_DIR)/$(DESIGN).odb SPEF_DIR=$(ROUTE_DIR) \
		$(call run_layout,eco/timing_eco.tcl,$(ROUTE_ECO_DIR)/eco.log,$(FINAL_CHECKS),$(ROUTE_ALLOW)))
	@grep -E '^eco: ' $(ROUTE_ECO_DIR)/eco.log

# Database, DEF and netlist for sign-off
FINAL_FROM ?= route
FINAL_INPUT = $(FLOW_DIR)/$(subst -,_,$(FINAL_FROM))/$(DESIGN).odb
FINAL_SCRIPTS = $(wildcard flow/scripts/read_libraries.tcl flow/scripts/read_corners.tcl flow/scripts/final.tcl flow/scripts/check_supplies.tcl)
final: $(FINAL_FROM)
	$(call run_stage,final,$(FINAL_DEF), \
		$(FINAL_INPUT) $(FUNC_SDC) $(FINAL_SCRIPTS) $(LAYOUT_HOOK), \
		$(call stage_settings,$(FINAL_SETTINGS)) $(LAYOUT_VERSION), \
		STAGE_DIR=$(FINAL_DIR) INPUT_DB=$(FINAL_INPUT) \
		$(call run_layout,flow/scripts/final.tcl,$(FINAL_DIR)/final.log,$(FINAL_CHECKS),$(ROUTE_ALLOW)))

# GDS of the routed design with the cells' and macros' layouts
PYTHON_EXE ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
gds: final
	$(call run_stage,gds,$(FINAL_GDS), \
		$(FINAL_DEF) flow/scripts/gds.py $(GDS_LEF) $(GDS_CELLS) $(PLATFORM_DIR)/sg13g2.map, \
		$(call stage_settings,DESIGN MACROS), \
		$(PYTHON_EXE) flow/scripts/gds.py --def $(FINAL_DEF) --lef $(GDS_LEF) --cells $(GDS_CELLS) \
			--map $(PLATFORM_DIR)/sg13g2.map --out $(FINAL_GDS) > $(FLOW_DIR)/gds/gds.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/gds/gds.log; exit 1; }; grep -E '^gds: (wrote|top)' $(FLOW_DIR)/gds/gds.log)

# LEF, Liberty and SPEF at each corner, netlist and constraints
# Each corner's timing model is written in a session of its own, because with both
# corners loaded the fast model takes the slow clock-to-output times.
VIEWS_SCRIPTS = $(wildcard flow/scripts/read_libraries.tcl flow/scripts/read_corners.tcl flow/scripts/views.tcl flow/scripts/handoff_sdc.tcl flow/scripts/extract_corners.tcl flow/scripts/extract_def.tcl)
views: final
	$(call run_stage,views,$(VIEWS_DIR)/$(DESIGN)_fast.lib, \
		$(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).v $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_SCRIPTS) $(LAYOUT_HOOK), \
		$(call stage_settings,$(VIEWS_SETTINGS)) $(LAYOUT_VERSION), \
		VIEWS_DIR=$(VIEWS_DIR) INPUT_DB=$(FINAL_DIR)/$(DESIGN).odb VIEW_CORNER=slow VIEW_ABSTRACT=1 \
		$(call run_layout,flow/scripts/views.tcl,$(VIEWS_DIR)/views_slow.log,$(VIEWS_CHECKS)); \
		VIEWS_DIR=$(VIEWS_DIR) INPUT_DB=$(FINAL_DIR)/$(DESIGN).odb VIEW_CORNER=fast VIEW_ABSTRACT=0 \
		$(call run_layout,flow/scripts/views.tcl,$(VIEWS_DIR)/views_fast.log,$(VIEWS_CHECKS)); \
		VIEWS_DIR=$(VIEWS_DIR) INPUT_DB=$(FINAL_DIR)/$(DESIGN).odb MODE_SDC=$(FUNC_SDC) \
		$(call run_layout,flow/scripts/handoff_sdc.tcl,$(VIEWS_DIR)/handoff_func.log,$(VIEWS_CHECKS)); \
		VIEWS_DIR=$(VIEWS_DIR) INPUT_DB=$(FINAL_DIR)/$(DESIGN).odb MODE_SDC=$(SHIFT_SDC) \
		$(call run_layout,flow/scripts/handoff_sdc.tcl,$(VIEWS_DIR)/handoff_shift.log,$(VIEWS_CHECKS)); \
		cp $(FINAL_DIR)/$(DESIGN).v $(VIEWS_DIR)/)
	@ls $(VIEWS_DIR)

# Picture of the placed layout
LAYOUT_NAME ?= $(DESIGN)
PICTURE = runs/$(LAYOUT_NAME)_placed.png
picture: place
	@echo "picture: drawing $(PLACE_DEF)"
	@QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DEF) PICTURE=$(PICTURE) PICTURE_WIDTH=500 \
		openroad -exit -no_splash flow/scripts/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
		|| { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	@echo "picture: $(PICTURE), $$(du -k $(PICTURE) | cut -f1) kB"

# Picture of the routed layout
ROUTED_PICTURE = runs/$(LAYOUT_NAME)_routed.png
picture-routed: final
	@echo "picture: drawing $(FINAL_DEF)"
	@QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) PICTURE=$(ROUTED_PICTURE) PICTURE_WIDTH=500 \
		openroad -exit -no_splash flow/scripts/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	@size=$$(du -k $(ROUTED_PICTURE) | cut -f1); echo "picture: $(ROUTED_PICTURE), $$size kB"; \
		test $$size -lt 300 || { echo "picture: over 300 kB"; exit 1; }

# Synthesis of each unit alone, for the size table of the specification
# Each unit takes its default parameters (32 slots, ingress ports without the control
# cell detection of port 0).
UNITS = out_module islip_sched xbar_switch ingress_port label_lookup ctrl_unit reset_sync
UNIT_DIR = $(BUILD)/units
.PHONY: units
units: $(foreach unit,$(UNITS),$(UNIT_DIR)/$(unit)/$(unit).v)
	@for unit in $(UNITS); do \
		printf '%-14s %s\n' $$unit "$$(grep -m1 -E '^ +[0-9]+ +[0-9.]+ cells' $(UNIT_DIR)/$$unit/cells.rpt | awk '{print $$1 " cells, " $$2 " um2"}')"; \
	done
$(UNIT_DIR)/%.v: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC)
	@mkdir -p $(dir $@)
	SYNTH_TOP=$(notdir $*) SYNTH_OUT=$(dir $@) SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS= \
		SYNTH_SDC=$(FUNC_SDC) $(call run_synthesis,$(dir $@)synth.log)

# Cells of the final layout by kind and by the step that added them
.PHONY: cell-account congestion-map
cell-account: final
	python3 flow/scripts/cell_account.py --synth $(NETLIST) \
		--stage floorplan=$(FLOORPLAN_DIR) --stage place=$(PLACE_DIR) --stage cts=$(CTS_DIR) --stage route=$(ROUTE_DIR) \
		--def $(FINAL_DEF) --out $(FINAL_DIR)/cell_account.rpt

# Routing usage map of the final layout
CONGESTION_PICTURE = runs/$(LAYOUT_NAME)_routing_usage.png
congestion-map: final
	python3 flow/scripts/congestion_map.py --def $(FINAL_DEF) --png $(CONGESTION_PICTURE) --out $(FINAL_DIR)/routing_usage.rpt
