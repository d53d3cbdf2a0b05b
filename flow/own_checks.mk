# Sign-off checks of our own

include tools/sim.mk

OWN_DIR = $(BUILD)/own
OWN_CASES = tests/cases/own_checks
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_MODELS = $(OWN_DIR)/cells.v
SRAM_MODELS = $(foreach macro,$(MACROS),$(KIT_SRAM)/verilog/$(macro).v) \
	$(KIT_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_BENCH = tb/xbar_check_tb.sv
CHECK_TOP = xbar_check_tb

.PHONY: own-checks own-check-cases scan-shift scan-shift-cases reset-x reset-x-cases \
	clock-report clock-report-cases utilization utilization-cases handoff handoff-cases macro-drc macro-drc-cases

own-checks: scan-shift reset-x clock-report utilization handoff macro-drc
own-check-cases: scan-shift-cases reset-x-cases clock-report-cases utilization-cases handoff-cases macro-drc-cases

# expect_fail: name, command, log, pattern that the failure must print
# A case passes only when the check fails for the reason that it was built for.
define expect_fail
	@echo "$(1): must fail"
	@if ( $(2) ) > $(3) 2>&1; then tail -5 $(3); echo "FAIL $(1): the check passed, see $(3)"; exit 1; fi
	@grep -Eq '$(4)' $(3) || { tail -20 $(3); echo "FAIL $(1): the check failed for another reason, see $(3)"; exit 1; }
	@grep -E '$(4)' $(3) | head -3
	@echo "PASS $(1): the check failed as it should"
endef

# Cell models
# The Liberty gives every cell but the clock gate, whose model is written by hand.
$(CELL_MODELS): $(CHECK_LIBERTY)
	@mkdir -p $(OWN_DIR)
	@echo "cell models: from $(notdir $(CHECK_LIBERTY))"
	@yosys -q -p "read_liberty -ignore_miss_func $(CHECK_LIBERTY); write_verilog -noattr $@.tmp" \
		> $(OWN_DIR)/cells.log 2>&1 || { cat $(OWN_DIR)/cells.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# Scan shift
# SCAN_STAGE selects the netlist of a later stage, such as final. The chains are stitched at
# placement and stay as they are after it.
SCAN_STAGE ?= place
SCAN_NETLIST = $(FLOW_DIR)/$(SCAN_STAGE)/$(DESIGN).v
SCAN_CHAINS = $(PLACE_DIR)/scan_chains.tsv
SCAN_DIR = $(OWN_DIR)/scan_shift
CUT_CHAIN = 7
CUT_FAILURE = ^scan shift: chain $(CUT_CHAIN), .* [1-9][0-9]* wrong$$

# scan_shift: netlist, folder
define scan_shift
	mkdir -p $(2); \
	test -f $(1) || { echo "FAIL scan_shift: no netlist $(1)"; exit 1; }; \
	python3 flow/scripts/scan_chains.py lengths $(SCAN_CHAINS) $(2)/lengths.f || exit 1; \
	printf '%s\n' +define+FUNCTIONAL $(SRAM_MODELS) tb/cells/sg13g2_slgcp_1.v $(CELL_MODELS) $(1) \
		$(CHECK_BENCH) > $(2)/files.f; \
	echo "scan shift: $(1)"; \
	$(call simulate,$(2)/files.f,$(CHECK_TOP),-f $(2)/lengths.f +test=scan_shift,$(2)/simulation.log,scan_shift)
endef

scan-shift: $(CELL_MODELS)
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))

scan-shift-cases: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)/cut
	@python3 flow/scripts/scan_chains.py cut $(SCAN_NETLIST) $(SCAN_CHAINS) $(CUT_CHAIN) $(SCAN_DIR)/cut/$(DESIGN).v
	$(call expect_fail,scan-shift-cases,$(call scan_shift,$(SCAN_DIR)/cut/$(DESIGN).v,$(SCAN_DIR)/cut), \
		$(SCAN_DIR)/cut.out,$(CUT_FAILURE))

# Reset to known outputs
RESET_DIR = $(OWN_DIR)/reset_x
RESET_PATCH = $(OWN_CASES)/egress_eop_unreset.patch

# reset_x: RTL files, folder
define reset_x
	mkdir -p $(2); \
	printf '%s\n' +define+FUNCTIONAL $(SRAM_MODELS) tb/cells/sg13g2_slgcp_1.v $(1) $(CHECK_BENCH) > $(2)/files.f; \
	echo "reset x: RTL of $(DESIGN), $(words $(1)) files"; \
	$(call simulate,$(2)/files.f,$(CHECK_TOP),+test=reset_x,$(2)/simulation.log,reset_x)
endef

reset-x:
	@$(call reset_x,$(RTL_FILES),$(RESET_DIR))

# The patch removes the reset of the end-of-packet flag in every egress place.
reset-x-cases:
	@rm -rf $(RESET_DIR)/patched
	@mkdir -p $(RESET_DIR)/patched
	@cp --parents $(RTL_FILES) $(RESET_DIR)/patched/
	@patch --quiet --forward -p1 -d $(RESET_DIR)/patched < $(RESET_PATCH)
	@echo "reset-x-cases: RTL patched with $(RESET_PATCH)"
	$(call expect_fail,reset-x-cases,$(call reset_x,$(addprefix $(RESET_DIR)/patched/,$(RTL_FILES)),$(RESET_DIR)/patched), \
		$(RESET_DIR)/patched.out,^reset x: eg[0-7]_eop is x in cycle)

# Clock tree
# CLOCK_SPEF names the SPEF of each corner, with {corner} standing for slow, typ or fast. A corner
# without one is extracted from a routed DEF, or estimated from a placed one.
CLOCK_STAGE ?= route
CLOCK_DEF = $(FLOW_DIR)/$(CLOCK_STAGE)/$(DESIGN).def
CLOCK_SPEF ?= $(FLOW_DIR)/$(CLOCK_STAGE)/{corner}.spef
CLOCK_LIMITS = flow/clock_limits.txt
CLOCK_CORNERS = slow typ fast
CLOCK_DIR = $(OWN_DIR)/clock_report

# clock_report: DEF, limits, folder
# The corners run side by side, one session each, so that no corner's view leaks into another.
define clock_report
	mkdir -p $(3); \
	test -f $(1) || { echo "FAIL clock_report: no layout $(1)"; exit 1; }; \
	sessions=; \
	for corner in $(CLOCK_CORNERS); do \
		CORNER=$$corner DEF=$(1) SDC=$(FUNC_SDC) CLOCK_PORT=clk SPEF='$(CLOCK_SPEF)' LIMITS=$(2) \
		RESULT=$(3)/$$corner.txt openroad -exit -no_splash -threads 1 flow/scripts/clock_report.tcl \
			> $(3)/$$corner.log 2>&1 & \
		sessions="$$sessions $$!"; \
	done; \
	failed=0; \
	for session in $$sessions; do wait $$session || failed=1; done; \
	for corner in $(CLOCK_CORNERS); do \
		grep -E '^(clock report|PASS|FAIL)' $(3)/$$corner.log || echo "FAIL clock_report: nothing from $(3)/$$corner.log"; \
		grep -q "^figures $$corner " $(3)/$$corner.txt 2>/dev/null || failed=1; \
	done; \
	echo; \
	printf '%-6s %15s %15s %9s %19s %13s %14s\n' corner 'insertion max' 'insertion min' skew 'skew, clock gates' \
		'port spread' 'table offset'; \
	for corner in $(CLOCK_CORNERS); do \
		awk '/^figures/ { printf "%-6s %12s ns %12s ns %6s ns %16s ns %10s ns %11s ns\n", $$2, $$4, $$6, $$8, $$10, $$12, $$14 }' \
			$(3)/$$corner.txt 2>/dev/null; \
	done; \
	echo; \
	if [ $$failed -ne 0 ]; then echo "FAIL clock_report: see $(3)"; exit 1; fi; \
	echo "PASS clock_report: $(CLOCK_CORNERS) within $$(grep -v '^#' $(2) | tr '\n' ' ')"
endef

clock-report:
	@$(call clock_report,$(CLOCK_DEF),$(CLOCK_LIMITS),$(CLOCK_DIR))

clock-report-cases:
	$(call expect_fail,clock-report-cases,$(call clock_report,$(CLOCK_DEF),$(OWN_CASES)/tight_skew.txt,$(CLOCK_DIR)/tight_skew), \
		$(CLOCK_DIR)/tight_skew.out,^FAIL (slow|typ|fast) skew)
	$(call expect_fail,clock-report-cases,$(call clock_report,$(CLOCK_DEF),$(OWN_CASES)/unparsed_limits.txt,$(CLOCK_DIR)/unparsed), \
		$(CLOCK_DIR)/unparsed.out,line not understood)

# Utilization
UTILIZATION_STAGE ?= route

utilization:
	@python3 flow/scripts/utilization.py --lef $(CHECK_LEF) --floorplan $(FLOORPLAN_DIR)/$(DESIGN).def \
		--layout $(FLOW_DIR)/$(UTILIZATION_STAGE)/$(DESIGN).def --stage $(UTILIZATION_STAGE)

utilization-cases:
	$(call expect_fail,utilization-cases,python3 flow/scripts/utilization.py --lef $(CASE_LEF) \
		--floorplan $(CASE_DIR)/good.def --layout $(CASE_DIR)/bad.def, \
		$(OWN_DIR)/utilization_case.out,^FAIL utilization: the route die)

# Hand-off views
# The LEF must match the routed DEF, and the constraints of each mode must read in the
# timer with the hand-off netlist and parasitics alone.
HANDOFF_VIEWS ?= $(VIEWS_DIR)
HANDOFF_DEF ?= $(FINAL_DEF)
HANDOFF_DIR ?= $(OWN_DIR)/handoff
HANDOFF_SDCS = $(HANDOFF_VIEWS)/$(DESIGN)_func.sdc $(HANDOFF_VIEWS)/$(DESIGN)_shift.sdc

handoff:
	@mkdir -p $(HANDOFF_DIR)
	@python3 flow/scripts/check_handoff.py --def $(HANDOFF_DEF) --lef $(HANDOFF_VIEWS)/$(DESIGN).lef --sdc $(HANDOFF_SDCS)
	@for sdc in $(HANDOFF_SDCS); do \
		log=$(HANDOFF_DIR)/$$(basename $$sdc .sdc).log; \
		HANDOFF_SDC=$$sdc VIEWS_DIR=$(HANDOFF_VIEWS) sta -no_init -exit flow/scripts/read_handoff.tcl > $$log 2>&1 \
			|| { tail -5 $$log; echo "FAIL handoff: $$sdc does not time alone, see $$log"; exit 1; }; \
		if grep -Eiq 'warning|error' $$log; then grep -Ei 'warning|error' $$log | head -5; \
			echo "FAIL handoff: $$sdc, see $$log"; exit 1; fi; \
		grep -E '^(read_handoff|worst slack)' $$log; \
	done
	@echo "PASS handoff: LEF matches $(HANDOFF_DEF), constraints time alone"

handoff-cases:
	@mkdir -p $(HANDOFF_DIR)/cases
	@sed '0,/RECT  /s/RECT  \([0-9.]*\) /RECT  1.0 /' $(HANDOFF_VIEWS)/$(DESIGN).lef > $(HANDOFF_DIR)/cases/moved_pin.lef
	@sed 's/^    LAYER TopMetal1 ;$$/    LAYER TopMetal2 ;/' $(HANDOFF_VIEWS)/$(DESIGN).lef > $(HANDOFF_DIR)/cases/chip_layer.lef
	$(call expect_fail,handoff-cases,python3 flow/scripts/check_handoff.py --def $(HANDOFF_DEF) \
		--lef $(HANDOFF_DIR)/cases/moved_pin.lef --sdc $(HANDOFF_SDCS),$(HANDOFF_DIR)/moved_pin.out,^FAIL pin .* is not in the LEF)
	$(call expect_fail,handoff-cases,python3 flow/scripts/check_handoff.py --def $(HANDOFF_DEF) \
		--lef $(HANDOFF_DIR)/cases/chip_layer.lef --sdc $(HANDOFF_SDCS),$(HANDOFF_DIR)/chip_layer.out,^FAIL obstruction on TopMetal2)
	$(call expect_fail,handoff-cases,python3 flow/scripts/check_handoff.py --def $(HANDOFF_DEF) \
		--lef $(HANDOFF_VIEWS)/$(DESIGN).lef --sdc $(FUNC_SDC),$(HANDOFF_DIR)/constraints.out,^FAIL .* sources a file)

# Kit's DRC around the macros
# The sign-off command takes the kit's macros as black boxes, so the wells and metal of one
# macro are never checked against another's. This check runs the kit's main and extra rules
# on a band around every macro's outline, cut out of the GDS.
MACRO_DRC_GDS ?= $(FINAL_GDS)
MACRO_DRC_DIR ?= $(OWN_DIR)/macro_drc
MACRO_DRC_JOBS ?= 4
macro_drc = $(PYTHON_EXE) flow/scripts/macro_drc.py check --gds $(1) --top $(2) --out $(3) --jobs $(MACRO_DRC_JOBS)

macro-drc:
	@$(call macro_drc,$(MACRO_DRC_GDS),$(DESIGN),$(MACRO_DRC_DIR))

# The case stands two cell-buffer macros back to back with their north edges touching, which
# breaks the kit's rules NW.b and M2.b: markers of both must show.
macro-drc-cases:
	@mkdir -p $(MACRO_DRC_DIR)
	@$(PYTHON_EXE) flow/scripts/macro_drc.py abut --macro-gds $(KIT_SRAM)/gds/$(BUFFER_MACRO).gds \
		--out $(MACRO_DRC_DIR)/abutting.gds
	$(call expect_fail,macro-drc-cases,$(call macro_drc,$(MACRO_DRC_DIR)/abutting.gds,abutting,$(MACRO_DRC_DIR)/abutting), \
		$(MACRO_DRC_DIR)/abutting.out,^FAIL macro_drc: [0-9]+ markers of)
	@for rule in NW.b M2.b; do \
		grep -q "^macro_drc: rule $$rule: [1-9][0-9]* markers inside" $(MACRO_DRC_DIR)/abutting.out \
			|| { echo "FAIL macro-drc-cases: no marker of $$rule, see $(MACRO_DRC_DIR)/abutting.out"; exit 1; }; \
		grep "^macro_drc: rule $$rule:" $(MACRO_DRC_DIR)/abutting.out; \
	done
