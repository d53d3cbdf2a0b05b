# Counter cases of the 104 MHz stepping with counters cleared on read

ECO2_STOP_DIR = $(BUILD)/eco2/stop
ECO2_CASES_DIR = $(BUILD)/eco2/cases
ECO2_CASE_RUNS = +test=counter_clear +test=counter_edge +test=counter_reset "+test=counter_poll +seed=2" +test=counter_stop
ECO2_CASE_PATTERN = ^ERROR .*(read [0-9]+, expected [0-9]+|add up to [0-9]+, the bench counted)

.PHONY: eco2-bench-stop eco2-bench-cases

# eco2_case_design: RTL folder, design file to write
# The patched bench with the counter deposit, which the sign-off bench must leave out
eco2_case_design = mkdir -p $(dir $(2)) && python3 -c 'import json, sys; \
	design = json.load(open("$(ECO2_DESIGN)")); \
	design["files"] = [f.replace("$(ECO2_SOURCES)/rtl/", "$(1)/") for f in design["files"]]; \
	design["bench"]["files"].append("$(ECO2_SOURCES)/tb/xbar_counter_deposit.sv"); \
	json.dump(design, open(sys.argv[1], "w"), indent=2)' $(2)

# Counters at their stop, set by deposit, on the patched RTL
eco2-bench-stop: eco2-sources
	@$(call eco2_case_design,$(ECO2_SOURCES)/rtl,$(ECO2_STOP_DIR)/design.json)
	DESIGN_JSON=$(ECO2_STOP_DIR)/design.json BUILD_DIR=$(ECO2_STOP_DIR) tb/run_bench.sh +test=counter_stop

# The new runs on the original RTL, each of which must fail on a counter value
eco2-bench-cases: eco2-sources
	@$(call eco2_case_design,rtl,$(ECO2_CASES_DIR)/design.json)
	@DESIGN_JSON=$(ECO2_CASES_DIR)/design.json BUILD_DIR=$(ECO2_CASES_DIR) tb/run_bench.sh $(ECO2_CASE_RUNS) || true
	@failed=0; runs=0; \
	for run in $(ECO2_CASE_RUNS); do \
		runs=$$((runs + 1)); \
		name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
		log=$(ECO2_CASES_DIR)/$$name.log; \
		if [ -f $$log ] && grep -q '^BENCH FAIL$$' $$log && grep -Eq '$(ECO2_CASE_PATTERN)' $$log; then \
			echo "$$name: fails as expected, $$(grep -Ec '$(ECO2_CASE_PATTERN)' $$log) counter errors, first: $$(grep -Em1 '$(ECO2_CASE_PATTERN)' $$log)"; \
		else \
			echo "$$name: did not fail on a counter value, see $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "eco2-bench-cases: $$failed of $$runs runs did not fail as expected"; \
	test $$failed -eq 0
