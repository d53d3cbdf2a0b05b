# Unused-grant cases of the 104 MHz stepping

# Runs of eco3-bench, all of the design file's when empty
ECO3_RUNS =

ECO3_CASES_DIR = $(BUILD)/eco3/cases
ECO3_CASE_RTL = $(ECO2_SOURCES)/rtl
ECO3_CASE_RUNS = +test=unused_grant +test=unused_control +test=unused_reset +test=unused_read +test=unused_poll
ECO3_REGRESSION_RUNS = +test=unused_beats +test=used_grant
ECO3_CASE_PATTERN = ^ERROR .*(read [0-9]+, expected [0-9]+|add up to [0-9]+, the bench counted)
# The model's own check of a counter reply
ECO3_REPLY_PATTERN = ^ERROR .*eg0: reply .* carries [0-9]+ in beat 2, expected [0-9]+

.PHONY: eco3-bench-cases eco3-function

# eco3_case_design: RTL folder, design file to write
eco3_case_design = mkdir -p $(dir $(2)) && python3 -c 'import json, sys; \
	design = json.load(open("$(ECO3_DESIGN)")); \
	design["files"] = [f.replace("$(ECO3_SOURCES)/rtl/", "$(1)/") for f in design["files"]]; \
	json.dump(design, open(sys.argv[1], "w"), indent=2)' $(2)

# The new runs of the twice-patched bench on the stepping's RTL without the change. Each
# case must fail on counter values alone, and each regression must pass.
eco3-bench-cases: eco2-sources eco3-sources
	@$(call eco3_case_design,$(ECO3_CASE_RTL),$(ECO3_CASES_DIR)/design.json)
	@echo "eco3-bench-cases: RTL from $(ECO3_CASE_RTL)"
	@DESIGN_JSON=$(ECO3_CASES_DIR)/design.json BUILD_DIR=$(ECO3_CASES_DIR) \
		tb/run_bench.sh $(ECO3_CASE_RUNS) $(ECO3_REGRESSION_RUNS) || true
	@failed=0; runs=0; \
	for run in $(ECO3_CASE_RUNS); do \
		runs=$$((runs + 1)); \
		name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
		log=$(ECO3_CASES_DIR)/$$name.log; \
		others=$$(grep '^ERROR' $$log 2>/dev/null | grep -Evc '$(ECO3_CASE_PATTERN)|$(ECO3_REPLY_PATTERN)'); \
		if [ -f $$log ] && grep -q '^BENCH FAIL$$' $$log && grep -Eq '$(ECO3_CASE_PATTERN)' $$log && [ "$$others" -eq 0 ]; then \
			echo "$$name: fails as expected, $$(grep -Ec '$(ECO3_CASE_PATTERN)' $$log) counter errors, first: $$(grep -Em1 '$(ECO3_CASE_PATTERN)' $$log)"; \
		else \
			echo "$$name: did not fail on counter values alone ($$others other errors), see $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	for run in $(ECO3_REGRESSION_RUNS); do \
		runs=$$((runs + 1)); \
		name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
		log=$(ECO3_CASES_DIR)/$$name.log; \
		if [ -f $$log ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "$$name: regression passes"; \
		else \
			echo "$$name: regression did not pass, see $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "eco3-bench-cases: $$failed of $$runs runs not as expected"; \
	test $$failed -eq 0

# Function checks of the twice-patched testbench on the twice-patched RTL
eco3-function: eco3-sources
	signoff run signoff/xbar_eco3.toml --only lock,design,bench,mutants -j 4 --out $(BUILD)/ci/eco3-function
