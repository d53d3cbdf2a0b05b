# 104 MHz stepping with counters cleared on read (level xbar_eco2)

include eco/eco2_bench.mk

ECO2_DIR = build/flow/eco2
ECO2_SOURCES = $(BUILD)/eco2/src
ECO2_PATCHES = $(wildcard eco/counters_clear_rtl.patch eco/counters_clear_model.patch eco/counters_clear_tb.patch)
ECO2_DESIGN = eco/eco2_design.json
ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')

.PHONY: eco2-sources eco2-bench

# Copy the frozen RTL, the reference model and the testbench, and apply the patches
# The copy is redone only when a source or a patch has changed, so that later stages keep
# their keys.
eco2-sources:
	@key=$$(cat rtl/*.sv model/xbar_ref_pkg.sv tb/*.sv $(ECO2_PATCHES) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO2_SOURCES)/sources.sha256 ] && [ "$$(cat $(ECO2_SOURCES)/sources.sha256)" = "$$key" ]; then \
		echo "eco2-sources: unchanged"; \
	else \
		rm -rf $(ECO2_SOURCES) && mkdir -p $(ECO2_SOURCES) && \
		cp -r rtl model tb $(ECO2_SOURCES)/ && \
		for patch in $(ECO2_PATCHES); do \
			echo "eco2-sources: applying $$patch"; \
			patch -s -p1 -d $(ECO2_SOURCES) --no-backup-if-mismatch < $$patch || exit 1; \
		done && \
		echo $$key > $(ECO2_SOURCES)/sources.sha256; \
	fi

# Patched testbench on the patched RTL
eco2-bench: eco2-sources
	DESIGN_JSON=$(ECO2_DESIGN) BUILD_DIR=$(BUILD)/eco2/tb tb/run_bench.sh $(ECO2_RUNS)

# Synthesis of the patched RTL, the reference of the equivalence checks
eco2-synth: eco2-sources
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO2_DIR) RTL_FILES="$(ECO2_RTL)" CLOCK_PERIOD=$(ECO_PERIOD)

# The change and a timing round on the ECO revision's routed database
# The round reads the parasitics extracted after the change, since the start's hold none
# of the new nets.
ECO2_START = $(ECO_DIR)/final/$(DESIGN)
ECO2_CHANGE_DIR = $(ECO2_DIR)/change
ECO2_SCRIPTS = $(wildcard eco/functional_eco.tcl eco/read_change.tcl eco/check_change.tcl eco/cell_places.tcl eco/report_clear_nets.tcl eco/spare_cells.tcl eco/hold_nets.tcl \
	flow/scripts/read_libraries.tcl flow/scripts/read_corners.tcl flow/scripts/report_corners.tcl \
	flow/scripts/extract_corners.tcl flow/scripts/extract_def.tcl flow/scripts/cell_log.tcl flow/scripts/check_supplies.tcl)
# Wires of other nets within this distance of a new cell may move for its pins (um).
ECO2_FREE_MARGIN = 1.0
export ECO2_FREE_MARGIN
# Spare clusters: grid pitch, margin around a macro, inset of a channel end and the
# distance under which two points merge (um)
SPARE_PITCH = 200
SPARE_MACRO_MARGIN = 10
SPARE_CHANNEL_INSET = 20
SPARE_MERGE = 50
export SPARE_PITCH SPARE_MACRO_MARGIN SPARE_CHANNEL_INSET SPARE_MERGE
ECO2_SETTINGS = $(ROUTE_SETTINGS) CLOCK_PERIOD ECO2_FREE_MARGIN SPARE_PITCH SPARE_MACRO_MARGIN SPARE_CHANNEL_INSET \
	SPARE_MERGE

.PHONY: eco2 eco2-change eco2-round

eco2: eco eco2-synth
	$(MAKE) --no-print-directory -o final eco2-change eco2-round gds views FLOW_DIR=$(ECO2_DIR) CLOCK_PERIOD=$(ECO_PERIOD)

eco2-change:
	$(call run_stage,change,$(ECO2_CHANGE_DIR)/$(DESIGN).odb, \
		$(ECO2_START).odb $(FUNC_SDC) $(ECO2_SCRIPTS) $(LAYOUT_HOOK), \
		$(call stage_settings,$(ECO2_SETTINGS)) $(LAYOUT_VERSION), \
		STAGE_DIR=$(ECO2_CHANGE_DIR) INPUT_DB=$(ECO2_START).odb \
		$(call run_layout,eco/functional_eco.tcl,$(ECO2_CHANGE_DIR)/change.log,$(FINAL_CHECKS),$(ROUTE_ALLOW)))
	@grep -E '^eco2: ' $(ECO2_CHANGE_DIR)/change.log

# The round repairs setup to this margin (ns). The clear logic ends behind the control
# unit's next-state logic, and the metal-only change of xbar_eco3, which can resize
# nothing, took 0.1 ns from that path where the stepping had left it at +0.015 ns.
ECO2_SETUP_MARGIN = 0.3
eco2-round:
	$(call run_stage,final,$(FINAL_DEF), \
		$(ECO2_CHANGE_DIR)/$(DESIGN).odb $(ECO2_CHANGE_DIR)/slow.spef $(ECO2_CHANGE_DIR)/fast.spef \
		$(FUNC_SDC) $(ECO_SCRIPTS) $(LAYOUT_HOOK), \
		$(call stage_settings,$(ECO_SETTINGS)) ECO2_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) $(LAYOUT_VERSION), \
		STAGE_DIR=$(FINAL_DIR) INPUT_DB=$(ECO2_CHANGE_DIR)/$(DESIGN).odb SPEF_DIR=$(ECO2_CHANGE_DIR) \
		SETUP_MARGIN=$(ECO2_SETUP_MARGIN) \
		$(call run_layout,eco/timing_eco.tcl,$(FINAL_DIR)/eco.log,$(FINAL_CHECKS),$(ROUTE_ALLOW)))
	@grep -E '^eco: ' $(FINAL_DIR)/eco.log


# Changed instances of the change and the round against the ECO revision
# The count is made from the DEFs, so that it covers both steps against one start.
ECO2_MAX_CHANGED_PCT = 4
ECO2_COUNT = $(ECO2_DIR)/final/changes.rpt

.PHONY: eco2-count eco2-frozen eco2-equiv eco2-own-checks

eco2-count:
	@python3 eco/count_changes.py --start $(ECO2_START).def --step change=$(ECO2_CHANGE_DIR)/$(DESIGN).def \
		--step round=$(ECO2_DIR)/final/$(DESIGN).def --limit-pct $(ECO2_MAX_CHANGED_PCT) --spare-prefix spare_ \
		--out $(ECO2_COUNT)

# The case moves 3,200 start cells by one site, over 4% of the start's instances.
ECO2_COUNT_CASE = $(BUILD)/own/eco2_count
.PHONY: eco2-count-cases
eco2-count-cases:
	@mkdir -p $(ECO2_COUNT_CASE)
	@python3 -c 'import re, sys; moved = 0; out = open(sys.argv[2], "w"); \
		[out.write(re.sub(r"(\+ PLACED \( )(\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 480), line) \
			if " sg13g2_" in line and " sg13g2_fill" not in line and "+ PLACED" in line \
			and (moved := moved + 1) <= 3200 else line) \
			for line in open(sys.argv[1])]' $(ECO2_DIR)/final/$(DESIGN).def $(ECO2_COUNT_CASE)/moved.def
	$(call expect_fail,eco2-count-cases,python3 eco/count_changes.py --start $(ECO2_START).def \
		--step change=$(ECO2_CHANGE_DIR)/$(DESIGN).def --step round=$(ECO2_COUNT_CASE)/moved.def \
		--limit-pct $(ECO2_MAX_CHANGED_PCT) --out $(ECO2_COUNT_CASE)/changes.rpt, \
		$(ECO2_COUNT_CASE)/moved.out,^FAIL count changes: [0-9.]+% of the start instances changed, over 4%)

# Frozen layout: outline, pins and their order, macros and grid against the ECO revision
eco2-frozen:
	@python3 eco/frozen_layout.py --base $(ECO2_START).def --eco $(ECO2_DIR)/final/$(DESIGN).def --macros $(MACROS)

# Equivalence of the routed netlist with the patched RTL
# The routed netlist keeps the names of release 1.0's synthesis, so its stages give the
# hints.
eco2-equiv:
	@$(MAKE) --no-print-directory -o place equiv FLOW_DIR=$(ECO2_DIR) RTL_FILES="$(ECO2_RTL)" \
		EQUIV_NETLIST=$(ECO2_DIR)/final/$(DESIGN).v EQUIV_STAGES=$(BASE_FLOW_DIR)/synth/stages

# Scan shift through the routed netlist, reset of the patched RTL, hand-off views, the
# clock report of the routed layout and the kit's DRC around its macros
eco2-own-checks: eco2-frozen eco2-count eco2-count-cases eco2-spares
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO2_DIR)/final/$(DESIGN).v SCAN_DIR=$(BUILD)/own/scan_shift_eco2
	@$(MAKE) --no-print-directory reset-x RTL_FILES="$(ECO2_RTL)" RESET_DIR=$(BUILD)/own/reset_x_eco2
	@$(MAKE) --no-print-directory handoff HANDOFF_VIEWS=$(ECO2_DIR)/views HANDOFF_DEF=$(ECO2_DIR)/final/$(DESIGN).def \
		HANDOFF_DIR=$(BUILD)/own/handoff_eco2
	@$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO2_DIR)/final/$(DESIGN).def \
		CLOCK_SPEF='$(ECO2_DIR)/final/{corner}.spef' CLOCK_DIR=$(BUILD)/own/clock_report_eco2 CLOCK_PERIOD=$(ECO_PERIOD)
	@$(MAKE) --no-print-directory macro-drc MACRO_DRC_GDS=$(ECO2_DIR)/final/$(DESIGN).gds MACRO_DRC_DIR=$(BUILD)/own/macro_drc_eco2

# Picture of the change: new cells and the nets routed again, in the changed area
ECO2_PICTURE = runs/xbar_eco2_change.png
.PHONY: eco2-picture
eco2-picture:
	@python3 eco/eco2_picture.py --def $(ECO2_DIR)/final/$(DESIGN).def --changes $(ECO2_COUNT) \
		--lef $(GDS_LEF) --spare-prefix spare_ --png $(ECO2_PICTURE)
	@size=$$(du -k $(ECO2_PICTURE) | cut -f1); echo "picture: $(ECO2_PICTURE), $$size kB"; \
		test $$size -lt 300 || { echo "picture: over 300 kB"; exit 1; }

# Spare clusters: distance from every standard cell to its nearest cluster, clusters by
# region and cells by kind, and a picture of the whole die with the clusters marked
ECO2_SPARES = $(ECO2_DIR)/final/spares.rpt
ECO2_SPARE_PICTURE = runs/xbar_eco2_spares.png
.PHONY: eco2-spares eco2-spares-picture
eco2-spares:
	@python3 eco/spare_report.py --def $(ECO2_DIR)/final/$(DESIGN).def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach macro,$(MACROS),--macro-lef $(SRAM_DIR)/lef/$(macro).lef) --out $(ECO2_SPARES)

eco2-spares-picture:
	@python3 eco/eco2_picture.py --def $(ECO2_DIR)/final/$(DESIGN).def --changes $(ECO2_COUNT) \
		--lef $(GDS_LEF) --spare-prefix spare_ --whole --png $(ECO2_SPARE_PICTURE)
	@size=$$(du -k $(ECO2_SPARE_PICTURE) | cut -f1); echo "picture: $(ECO2_SPARE_PICTURE), $$size kB"; \
		test $$size -lt 300 || { echo "picture: over 300 kB"; exit 1; }
