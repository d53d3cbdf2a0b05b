# Downstream-XBAR build
SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := build
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

include flow/flow.mk
include flow/checks.mk
include flow/own_checks.mk
include flow/netlist_bench.mk
include tools/equiv.mk
include model/model.mk
include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk
include compact/compact.mk
include fast/fast.mk

.PHONY: help ci bench function eco2-function early checks signoff

help:
	@echo "make ci        the CI suite: lock, design, bench, mutants, flow to placement, early sign-off, equivalence, target checks"
	@echo "make bench     the testbench runs on the RTL"
	@echo "make netlist-bench  the latency test on the synthesized netlist (NETLIST_STAGE=final for the routed one, NETLIST_TESTS for other runs)"
	@echo "make place     synthesis, floorplan, power grid, scan and placement"
	@echo "make own-checks  scan shift, reset, clock tree, utilization, hand-off and macro DRC checks of our own"
	@echo "make cell-account  cells of the final layout by kind, step and served net"
	@echo "make congestion-map  routing usage map of the final layout (runs/xbar_routing_usage.png)"
	@echo "make units     each unit synthesized alone, for the size table"
	@echo "make model     the protocol models (outside CI)"
	@echo "make eco       the 104 MHz timing ECO round on the routed base, with its GDS and views"
	@echo "make compact-TARGET  any flow or check target for the compact derivative (compact-gds, compact-views, compact-own-checks)"
	@echo "make fast-TARGET  any flow or check target for the fast speed grade (fast-gds, fast-views, fast-own-checks)"
	@echo "make eco2      the 104 MHz stepping with counters cleared on read: functional ECO on the ECO revision, GDS and views"
	@echo "make eco2-bench  the patched testbench on the patched RTL of that stepping"
	@echo "make eco3      the stepping's metal-only change (unused grants counted as breaches) through its spare cells, GDS and views"
	@echo "make eco3-bench  the twice-patched testbench on the twice-patched RTL of that change"
	@echo "make signoff   the whole sign-off of both revisions of release 1.0, the compact derivative, the fast speed grade, the stepping and its metal-only change"

# Testbench runs on the RTL
bench:
	BUILD_DIR=$(BUILD)/tb tb/run_bench.sh

# Whole sign-off of both revisions, the derivative, the grade, the stepping and its
# metal-only change: every stage to GDS and views, the ECO rounds, the command, and our own
# checks. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: gds views eco compact-gds compact-views fast-gds fast-views eco2 eco3
	$(MAKE) --no-print-directory own-checks handoff-cases macro-drc-cases SCAN_STAGE=final
	$(MAKE) --no-print-directory eco-own-checks
	$(MAKE) --no-print-directory compact-own-checks compact-pin-order compact-pin-order-cases SCAN_STAGE=final PIN_STAGE=final
	$(MAKE) --no-print-directory fast-own-checks fast-pin-order fast-netlist-bench drop-in SCAN_STAGE=final \
		PIN_STAGE=final NETLIST_STAGE=final
	signoff run signoff/xbar.toml -j 8 $(SIGNOFF_FLAGS)
	signoff run signoff/xbar_eco.toml -j 8 $(SIGNOFF_FLAGS)
	signoff run signoff/xbar_compact.toml -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco2-own-checks eco2-equiv eco2-bench-stop eco2-bench-cases SCAN_STAGE=final
	signoff run signoff/xbar_fast.toml -j 8 $(SIGNOFF_FLAGS)
	signoff run signoff/xbar_eco2.toml -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco3-own-checks eco3-equiv eco3-bench-cases SCAN_STAGE=final
	signoff run signoff/xbar_eco3.toml -j 8 $(SIGNOFF_FLAGS)

# Function checks of the sign-off command
function:
	signoff run signoff/xbar.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/ci/function

# Function checks of the stepping's patched testbench on its patched RTL
eco2-function: eco2-sources
	signoff run signoff/xbar_eco2.toml --only lock,design,bench,mutants -j 4 --out $(BUILD)/ci/eco2-function

# Constraints and taps on the placed design
SIGNOFF_NAME ?= xbar
early: place
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(PLACE_DEF) --out $(BUILD)/ci/$(SIGNOFF_NAME).early

# Every CI step runs, and the last line counts them.
# The groups run side by side, each step of a group after the one before it, and the
# layouts at CI_THREADS threads each. The pin order checks need release 1.0's floorplan,
# so they run once the groups are done.
CI_GROUPS = function base compact fast eco2 eco3
CI_STEPS_function = function
CI_STEPS_eco2 = eco2-function eco2-bench-stop eco2-bench-cases
CI_STEPS_eco3 = eco3-function eco3-bench-cases
CI_STEPS_base = place early equiv checks scan-shift reset-x scan-shift-cases reset-x-cases \
	netlist-bench netlist-bench-cases
CI_STEPS_compact = compact-place compact-early compact-check-targets
CI_STEPS_fast = fast-place fast-early fast-check-targets macro-drc-cases
CI_STEPS_last = compact-pin-order compact-pin-order-cases fast-pin-order
CI_THREADS = 4
CI_DIR = $(BUILD)/ci

# ci_steps: steps, log
ci_steps = for step in $(1); do \
		echo "ci: step $$step"; \
		if $(MAKE) --no-print-directory $$step THREADS=$(CI_THREADS); then echo "ci: step $$step passed"; \
		else echo "ci: step $$step FAILED"; fi; \
	done >> $(2) 2>&1

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(foreach group,$(CI_GROUPS) last,$(CI_DIR)/$(group).log)
	@start=$$(date +%s); \
	$(foreach group,$(CI_GROUPS),echo "ci: group $(group): $(CI_STEPS_$(group))"; \
		( $(call ci_steps,$(CI_STEPS_$(group)),$(CI_DIR)/$(group).log) ) & ) \
	wait; \
	$(call ci_steps,$(CI_STEPS_last),$(CI_DIR)/last.log); \
	for group in $(CI_GROUPS) last; do \
		echo "ci: ---- group $$group"; cat $(CI_DIR)/$$group.log; \
	done; \
	passed=$$(cat $(foreach group,$(CI_GROUPS) last,$(CI_DIR)/$(group).log) | grep -c '^ci: step .* passed$$'); \
	failed=$$(cat $(foreach group,$(CI_GROUPS) last,$(CI_DIR)/$(group).log) | grep -c '^ci: step .* FAILED$$'); \
	grep -h '^ci: step .* FAILED$$' $(foreach group,$(CI_GROUPS) last,$(CI_DIR)/$(group).log) || true; \
	echo "ci: $$passed passed, $$failed failed in $$(( ($$(date +%s) - start) / 60 )) min"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(foreach group,$(CI_GROUPS) last,$(CI_STEPS_$(group))))
