# Flow through placement

include flow/config.mk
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

stage_settings = $(foreach name,$(1),$(name)=$($(name)))

.PHONY: synth floorplan place picture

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
PLACE_SCRIPTS = $(wildcard flow/scripts/read_libraries.tcl flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
	flow/scripts/check_supplies.tcl)
place: floorplan
	$(call run_stage,place,$(PLACE_DIR)/$(DESIGN).odb, \
		$(FLOORPLAN_DIR)/$(DESIGN).odb $(FUNC_SDC) $(PLACE_SCRIPTS) $(LAYOUT_HOOK), \
		$(call stage_settings,$(PLACE_SETTINGS)) $(LAYOUT_VERSION), \
		STAGE_DIR=$(PLACE_DIR) INPUT_DB=$(FLOORPLAN_DIR)/$(DESIGN).odb \
		$(call run_layout,flow/scripts/place.tcl,$(PLACE_DIR)/place.log,$(PLACE_CHECKS)))

# Picture of the placed layout
PICTURE = runs/$(DESIGN)_placed.png
picture: place
	@echo "picture: drawing $(PLACE_DEF)"
	@QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DEF) PICTURE=$(PICTURE) PICTURE_WIDTH=500 \
		openroad -exit -no_splash flow/scripts/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
		|| { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	@echo "picture: $(PICTURE), $$(du -k $(PICTURE) | cut -f1) kB"
