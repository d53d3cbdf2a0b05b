# Equivalence of the placed netlist with the RTL

EQUIV_DIR = $(FLOW_DIR)/equiv
EQUIV_NETLIST = $(PLACE_DIR)/$(DESIGN).v
EQUIV_STAGES = $(SYNTH_DIR)/stages
EQUIV_THREADS = 4
EQUIV_BUDGET_S = 1800
EQUIV_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: equiv

# eqcheck refuses inputs in its working folder and paths through a link, so it runs in
# the real folder with its inputs in in/.
equiv: place
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: reference from the RTL"
	@gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v \
		$(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; echo "equiv: no reference, see $(EQUIV_DIR)/ref.log"; exit 1; }
	@if grep -Eq '^(z|undriven|latch|stop) ' $(EQUIV_DIR)/in/ref.findings; then \
		grep -E '^(z|undriven|latch|stop) ' $(EQUIV_DIR)/in/ref.findings; \
		echo "equiv: the RTL has undriven, three-state or latched values"; exit 1; fi
	@if grep -Eq '^(x|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings; then \
		grep -E '^(x|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings; \
		echo "equiv: the RTL leaves these values open, so any netlist value passes there"; \
		echo dont_care > $(EQUIV_DIR)/golden_x; else echo free > $(EQUIV_DIR)/golden_x; fi
	@echo "equiv: netlist $(EQUIV_NETLIST)"
	@python3 tools/equiv_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	@test -d $(EQUIV_STAGES) || { echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	@sed -e 's|@TOP@|$(DESIGN)|' -e "s|@GOLDEN_X@|$$(cat $(EQUIV_DIR)/golden_x)|" \
		-e "s|@LIBERTY@|$$(printf "'%s', " $(EQUIV_LIBERTY) | sed 's/, $$//')|" \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
		tools/equiv_job.yaml.in > $(EQUIV_DIR)/job.yaml
	@echo "equiv: eqcheck, at most $(EQUIV_BUDGET_S) s"
	@cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h 'Verdict' eqcheck.out | tail -1; \
		if [ $$status -ne 0 ]; then echo "equiv: failed with exit $$status, see $(EQUIV_DIR)/eqcheck.out"; exit 1; fi
	@echo "equiv: passed"
