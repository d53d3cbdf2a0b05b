# Timing ECO revision at 104 MHz

ECO_DIR = build/flow/eco
BASE_FLOW_DIR = build/flow/base
ECO_PERIOD = 9.615
# At most this share of the base revision's cells may be added, removed, resized or moved.
ECO_MAX_CHANGED_PCT = 4
ECO_SCRIPTS = $(wildcard eco/timing_eco.tcl eco/cell_places.tcl flow/scripts/read_libraries.tcl flow/scripts/read_corners.tcl \
	flow/scripts/repair_hold.tcl flow/scripts/report_corners.tcl flow/scripts/extract_corners.tcl flow/scripts/extract_def.tcl \
	flow/scripts/check_supplies.tcl)
ECO_SETTINGS = $(ROUTE_SETTINGS) ECO_MAX_CHANGED_PCT CLOCK_PERIOD
export ECO_MAX_CHANGED_PCT

ifdef CLOCK_PERIOD
export CLOCK_PERIOD
endif

.PHONY: eco eco-round eco-own-checks eco-frozen eco-frozen-cases

# The round runs in a make of its own whose flow folder is the ECO's, so that the GDS and
# views stages there take the ECO database in place of a final stage.
eco: final
	$(MAKE) --no-print-directory -o final eco-round gds views FLOW_DIR=$(ECO_DIR) CLOCK_PERIOD=$(ECO_PERIOD)

# One round on the base revision's final database and its extracted wires
eco-round:
	$(call run_stage,final,$(FINAL_DEF), \
		$(BASE_FLOW_DIR)/final/$(DESIGN).odb $(BASE_FLOW_DIR)/route/slow.spef $(BASE_FLOW_DIR)/route/fast.spef \
		$(FUNC_SDC) $(ECO_SCRIPTS) $(LAYOUT_HOOK), \
		$(call stage_settings,$(ECO_SETTINGS)) $(LAYOUT_VERSION), \
		STAGE_DIR=$(FINAL_DIR) INPUT_DB=$(BASE_FLOW_DIR)/final/$(DESIGN).odb SPEF_DIR=$(BASE_FLOW_DIR)/route \
		$(call run_layout,eco/timing_eco.tcl,$(FINAL_DIR)/eco.log,$(FINAL_CHECKS),$(ROUTE_ALLOW)))
	@grep -E '^eco: ' $(FINAL_DIR)/eco.log

# Frozen layout: outline, pins and their order, macros and grid against the base revision
frozen_layout = python3 eco/frozen_layout.py --base $(BASE_FLOW_DIR)/final/$(DESIGN).def --eco $(1) --macros $(MACROS)
FROZEN_CASE_DIR = $(BUILD)/own/frozen_layout

eco-frozen:
	@$(call frozen_layout,$(ECO_DIR)/final/$(DESIGN).def)

# The case moves the label table by one site.
eco-frozen-cases:
	@mkdir -p $(FROZEN_CASE_DIR)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		print(re.sub(r"(- u_lookup\.u_table\.u_macro \S+ \+ FIXED \( )(\d+)", \
		lambda match: match.group(1) + str(int(match.group(2)) + 480), text, count=1), end="")' \
		$(BASE_FLOW_DIR)/final/$(DESIGN).def > $(FROZEN_CASE_DIR)/moved.def
	$(call expect_fail,eco-frozen-cases,$(call frozen_layout,$(FROZEN_CASE_DIR)/moved.def), \
		$(FROZEN_CASE_DIR)/moved.out,^FAIL macros: moved: u_lookup.u_table.u_macro)

# Scan shift through the ECO netlist, the clock report of the ECO layout and the kit's DRC
# around its macros
# The round keeps the clock tree, and a corner without a SPEF of the round is extracted
# from its DEF.
eco-own-checks: eco-frozen eco-frozen-cases
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_DIR)/final/$(DESIGN).v SCAN_DIR=$(BUILD)/own/scan_shift_eco
	@$(MAKE) --no-print-directory handoff HANDOFF_VIEWS=$(ECO_DIR)/views HANDOFF_DEF=$(ECO_DIR)/final/$(DESIGN).def \
		HANDOFF_DIR=$(BUILD)/own/handoff_eco
	@$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO_DIR)/final/$(DESIGN).def \
		CLOCK_SPEF='$(ECO_DIR)/final/{corner}.spef' CLOCK_DIR=$(BUILD)/own/clock_report_eco CLOCK_PERIOD=$(ECO_PERIOD)
	@$(MAKE) --no-print-directory macro-drc MACRO_DRC_GDS=$(ECO_DIR)/final/$(DESIGN).gds MACRO_DRC_DIR=$(BUILD)/own/macro_drc_eco
