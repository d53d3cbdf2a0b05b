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
include compact/compact.mk

.PHONY: help ci bench function early checks signoff

help:
	@echo "make ci        the CI suite: lock, design, bench, mutants, flow to placement, early sign-off, equivalence, target checks"
	@echo "make bench     the testbench runs on the RTL"
	@echo "make netlist-bench  the latency test on the synthesized netlist (NETLIST_STAGE=final for the routed one, NETLIST_TESTS for other runs)"
	@echo "make place     synthesis, floorplan, power grid, scan and placement"
	@echo "make own-checks  scan shift, reset, clock tree and utilization checks of our own"
	@echo "make cell-account  cells of the final layout by kind, step and served net"
	@echo "make congestion-map  routing usage map of the final layout (runs/xbar_routing_usage.png)"
	@echo "make units     each unit synthesized alone, for the size table"
	@echo "make model     the protocol models (outside CI)"
	@echo "make eco       the 104 MHz timing ECO round on the routed base, with its GDS and views"
	@echo "make compact-TARGET  any flow or check target for the compact derivative (compact-gds, compact-views, compact-own-checks)"
	@echo "make signoff   the whole sign-off of both revisions of release 1.0 and of the compact derivative"

# Testbench runs on the RTL
bench:
	BUILD_DIR=$(BUILD)/tb tb/run_bench.sh

# Whole sign-off of both revisions and the derivative: every stage to GDS and views, the
# ECO round, the command, and our own checks. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: gds views eco compact-gds compact-views
	$(MAKE) --no-print-directory own-checks handoff-cases SCAN_STAGE=final
	$(MAKE) --no-print-directory eco-own-checks
	$(MAKE) --no-print-directory compact-own-checks compact-pin-order compact-pin-order-cases SCAN_STAGE=final PIN_STAGE=final
	signoff run signoff/xbar.toml -j 8 $(SIGNOFF_FLAGS)
	signoff run signoff/xbar_eco.toml -j 8 $(SIGNOFF_FLAGS)
	signoff run signoff/xbar_compact.toml -j 8 $(SIGNOFF_FLAGS)

# Function checks of the sign-off command
function:
	signoff run signoff/xbar.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/ci/function

# Constraints and taps on the placed design
SIGNOFF_NAME ?= xbar
early: place
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(PLACE_DEF) --out $(BUILD)/ci/$(SIGNOFF_NAME).early

# Every CI step runs, and the last line counts them.
CI_STEPS = function place early equiv checks scan-shift reset-x scan-shift-cases reset-x-cases \
	compact-place compact-early compact-check-targets compact-pin-order compact-pin-order-cases
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: step $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: step $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
