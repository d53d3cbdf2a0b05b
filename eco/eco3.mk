# 104 MHz stepping with spare cells and a metal-only change (level xbar_eco3)

include eco/eco3_bench.mk

ECO3_DIR = build/flow/eco3
ECO3_SOURCES = $(BUILD)/eco3/src
ECO3_PATCHES = $(ECO2_PATCHES) $(wildcard eco/unused_grant_rtl.patch eco/unused_grant_model.patch eco/unused_grant_tb.patch)
ECO3_DESIGN = eco/eco3_design.json
ECO3_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_DESIGN)"))["files"]))')

.PHONY: eco3-sources eco3-bench

# Copy the frozen RTL, the reference model and the testbench, and apply the counters'
# patches and then the breach patches
# The copy is redone only when a source or a patch has changed, so that later stages keep
# their keys.
eco3-sources:
	@key=$$(cat rtl/*.sv model/xbar_ref_pkg.sv tb/*.sv $(ECO3_PATCHES) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO3_SOURCES)/sources.sha256 ] && [ "$$(cat $(ECO3_SOURCES)/sources.sha256)" = "$$key" ]; then \
		echo "eco3-sources: unchanged"; \
	else \
		rm -rf $(ECO3_SOURCES) && mkdir -p $(ECO3_SOURCES) && \
		cp -r rtl model tb $(ECO3_SOURCES)/ && \
		for patch in $(ECO3_PATCHES); do \
			echo "eco3-sources: applying $$patch"; \
			patch -s -p1 -d $(ECO3_SOURCES) --no-backup-if-mismatch < $$patch || exit 1; \
		done && \
		echo $$key > $(ECO3_SOURCES)/sources.sha256; \
	fi

# Twice-patched testbench on the twice-patched RTL
eco3-bench: eco3-sources
	DESIGN_JSON=$(ECO3_DESIGN) BUILD_DIR=$(BUILD)/eco3/tb tb/run_bench.sh $(ECO3_RUNS)

# Synthesis of the twice-patched RTL, the reference of the equivalence checks
eco3-synth: eco3-sources
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO3_DIR) RTL_FILES="$(ECO3_RTL)" CLOCK_PERIOD=$(ECO_PERIOD)

# Find the breach logic of each port in the stepping's routed netlist, and plan the
# change through its nearest spare cells
ECO3_START = $(ECO2_DIR)/final/$(DESIGN)
ECO3_QUERY_DIR = $(ECO3_DIR)/query
ECO3_PLAN = $(ECO3_QUERY_DIR)/breach_plan.txt
ECO3_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO3_SCRIPTS = $(wildcard eco/metal_eco.tcl eco/read_change.tcl eco/check_change.tcl eco/hold_nets.tcl eco/report_clear_nets.tcl \
	flow/scripts/read_libraries.tcl flow/scripts/read_corners.tcl flow/scripts/report_corners.tcl \
	flow/scripts/extract_corners.tcl flow/scripts/extract_def.tcl flow/scripts/check_supplies.tcl)
# Nets with Metal1 or Metal2 wire within this margin (um) of a cell whose pins move are
# free to move in the route, as in the stepping's change.
ECO3_FREE_MARGIN = 1.0
export ECO3_FREE_MARGIN
ECO3_SETTINGS = $(ROUTE_SETTINGS) CLOCK_PERIOD ECO3_FREE_MARGIN

.PHONY: eco3 eco3-net-slack eco3-query eco3-change

eco3: eco2 eco3-synth
	$(MAKE) --no-print-directory -o final eco3-net-slack eco3-query eco3-change gds views FLOW_DIR=$(ECO3_DIR) \
		CLOCK_PERIOD=$(ECO_PERIOD)

# Setup slack of every net of the stepping, so that the change taps nets that can carry
# more wire
ECO3_NET_SLACK = $(ECO3_DIR)/net_slack/net_slack.txt
eco3-net-slack:
	$(call run_stage,net_slack,$(ECO3_NET_SLACK), \
		$(ECO3_START).odb $(ECO2_DIR)/final/slow.spef $(FUNC_SDC) eco/net_slack.tcl flow/scripts/read_libraries.tcl \
			flow/scripts/read_corners.tcl $(LAYOUT_HOOK), \
		$(call stage_settings,CLOCK_PERIOD) $(LAYOUT_VERSION), \
		STAGE_DIR=$(ECO3_DIR)/net_slack INPUT_DB=$(ECO3_START).odb SPEF=$(ECO2_DIR)/final/slow.spef \
			NET_SLACK=$(ECO3_NET_SLACK) \
		$(call run_layout,eco/net_slack.tcl,$(ECO3_DIR)/net_slack/net_slack.log,,))
	@grep -E '^net slack: ' $(ECO3_DIR)/net_slack/net_slack.log

# A tapped net takes a new wire to a spare cluster up to 200 um away and the spare's
# input. A beat-0 net with 0.05 ns of setup slack fell to -0.65 ns with them, so a tapped
# net must have 2 ns.
ECO3_MIN_SLACK = 2.0
eco3-query:
	$(call run_stage,query,$(ECO3_PLAN), \
		$(ECO3_START).v $(ECO3_START).def $(ECO3_NET_SLACK) eco/breach_query.py eco/count_changes.py $(ECO3_LIBERTY), \
		ECO3_MIN_SLACK=$(ECO3_MIN_SLACK), \
		python3 eco/breach_query.py --netlist $(ECO3_START).v --def $(ECO3_START).def --liberty $(ECO3_LIBERTY) \
			--net-slack $(ECO3_NET_SLACK) --min-slack $(ECO3_MIN_SLACK) \
			--plan $(ECO3_PLAN) --out $(ECO3_QUERY_DIR)/breach_logic.rpt)

# The change is the final stage: no timing round follows, since a round may add or
# resize cells.
eco3-change:
	$(call run_stage,final,$(FINAL_DEF), \
		$(ECO3_START).odb $(ECO3_PLAN) $(FUNC_SDC) $(ECO3_SCRIPTS) $(LAYOUT_HOOK), \
		$(call stage_settings,$(ECO3_SETTINGS)) $(LAYOUT_VERSION), \
		STAGE_DIR=$(FINAL_DIR) INPUT_DB=$(ECO3_START).odb ECO3_PLAN=$(ECO3_PLAN) \
		$(call run_layout,eco/metal_eco.tcl,$(FINAL_DIR)/change.log,$(FINAL_CHECKS),$(ROUTE_ALLOW)))
	@grep -E '^eco3: ' $(FINAL_DIR)/change.log

# Changed instances against the stepping, fill included, with the spare cells used
ECO3_COUNT = $(ECO3_DIR)/final/changes.rpt

.PHONY: eco3-count eco3-frozen eco3-equiv eco3-masks eco3-own-checks

eco3-count:
	@python3 eco/count_changes.py --start $(ECO3_START).def --step change=$(ECO3_DIR)/final/$(DESIGN).def \
		--limit-pct 0 --with-fill --spare-prefix spare_ --out $(ECO3_COUNT)

# Frozen layout: outline, pins and their order, macros and grid against the stepping
eco3-frozen:
	@python3 eco/frozen_layout.py --base $(ECO3_START).def --eco $(ECO3_DIR)/final/$(DESIGN).def --macros $(MACROS)

# Equivalence of the routed netlist with the twice-patched RTL
eco3-equiv:
	@$(MAKE) --no-print-directory -o place equiv FLOW_DIR=$(ECO3_DIR) RTL_FILES="$(ECO3_RTL)" \
		EQUIV_NETLIST=$(ECO3_DIR)/final/$(DESIGN).v EQUIV_STAGES=$(BASE_FLOW_DIR)/synth/stages

# GDS layers that differ from the stepping's, the masks to remake
ECO3_MASKS = $(ECO3_DIR)/final/masks.rpt
eco3-masks:
	@$(PYTHON_EXE) eco/gds_layers.py --before $(ECO3_START).gds --after $(ECO3_DIR)/final/$(DESIGN).gds \
		--map $(PLATFORM_DIR)/sg13g2.map --out $(ECO3_MASKS)

# Scan shift through the routed netlist, reset of the twice-patched RTL, hand-off views,
# the clock report of the routed layout and the kit's DRC around its macros
eco3-own-checks: eco3-frozen eco3-count eco3-masks eco3-cases
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO3_DIR)/final/$(DESIGN).v SCAN_DIR=$(BUILD)/own/scan_shift_eco3
	@$(MAKE) --no-print-directory reset-x RTL_FILES="$(ECO3_RTL)" RESET_DIR=$(BUILD)/own/reset_x_eco3
	@$(MAKE) --no-print-directory handoff HANDOFF_VIEWS=$(ECO3_DIR)/views HANDOFF_DEF=$(ECO3_DIR)/final/$(DESIGN).def \
		HANDOFF_DIR=$(BUILD)/own/handoff_eco3
	@$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO3_DIR)/final/$(DESIGN).def \
		CLOCK_SPEF='$(ECO3_DIR)/final/{corner}.spef' CLOCK_DIR=$(BUILD)/own/clock_report_eco3 CLOCK_PERIOD=$(ECO_PERIOD)
	@$(MAKE) --no-print-directory macro-drc MACRO_DRC_GDS=$(ECO3_DIR)/final/$(DESIGN).gds MACRO_DRC_DIR=$(BUILD)/own/macro_drc_eco3

# Failing cases of the change's own checks
# The count must fail on one fill cell moved by a site, the layer comparison on the
# ECO revision against the stepping (whose cells differ), and the query on the changed
# netlist, whose breach logic no longer compares the cell with the valid flag alone.
ECO3_CASE_DIR = $(BUILD)/own/eco3_cases
.PHONY: eco3-cases
eco3-cases:
	@mkdir -p $(ECO3_CASE_DIR)
	@python3 -c 'import re, sys; moved = 0; out = open(sys.argv[2], "w"); \
		[out.write(re.sub(r"(\+ PLACED \( )(\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 480), line) \
			if " sg13g2_fill_" in line and "+ PLACED" in line and (moved := moved + 1) == 1 else line) \
			for line in open(sys.argv[1])]' $(ECO3_DIR)/final/$(DESIGN).def $(ECO3_CASE_DIR)/fill_moved.def
	$(call expect_fail,eco3-count-case,python3 eco/count_changes.py --start $(ECO3_START).def \
		--step change=$(ECO3_CASE_DIR)/fill_moved.def --limit-pct 0 --with-fill --spare-prefix spare_ \
		--out $(ECO3_CASE_DIR)/changes.rpt,$(ECO3_CASE_DIR)/count.out,^FAIL count changes: [0-9.]+% of the start instances changed)
	$(call expect_fail,eco3-masks-case,$(PYTHON_EXE) eco/gds_layers.py --before $(ECO_DIR)/final/$(DESIGN).gds \
		--after $(ECO3_START).gds --map $(PLATFORM_DIR)/sg13g2.map --out $(ECO3_CASE_DIR)/masks.rpt, \
		$(ECO3_CASE_DIR)/masks.out,^FAIL gds layers: [0-9]+ differences outside the metal and via layers)
	$(call expect_fail,eco3-query-case,python3 eco/breach_query.py --netlist $(ECO3_DIR)/final/$(DESIGN).v \
		--def $(ECO3_DIR)/final/$(DESIGN).def --liberty $(ECO3_LIBERTY) --net-slack $(ECO3_NET_SLACK) \
		--plan $(ECO3_CASE_DIR)/plan.txt \
		--out $(ECO3_CASE_DIR)/breach.rpt,$(ECO3_CASE_DIR)/query.out,^FAIL breach query: port 0: no gate compares)

# Picture of the change: spare cells used, the gates rewired and the nets routed again
ECO3_PICTURE = runs/xbar_eco3_change.png
.PHONY: eco3-picture
eco3-picture:
	@python3 eco/eco2_picture.py --def $(ECO3_DIR)/final/$(DESIGN).def --changes $(ECO3_COUNT) \
		--lef $(GDS_LEF) --spare-prefix spare_ --png $(ECO3_PICTURE)
	@size=$$(du -k $(ECO3_PICTURE) | cut -f1); echo "picture: $(ECO3_PICTURE), $$size kB"; \
		test $$size -lt 300 || { echo "picture: over 300 kB"; exit 1; }
