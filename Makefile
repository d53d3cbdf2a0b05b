# Downstream-XBAR build
SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := build

include flow/flow.mk
include flow/checks.mk
include tools/equiv.mk
include model/model.mk

.PHONY: help ci bench function early checks signoff

help:
	@echo "make ci        the CI suite: lock, design, bench, mutants, flow to placement, early sign-off, equivalence, target checks"
	@echo "make bench     the testbench runs on the RTL"
	@echo "make place     synthesis, floorplan, power grid, scan and placement"
	@echo "make model     the protocol models (outside CI)"
	@echo "make signoff   the whole sign-off"

# Function checks of the sign-off command
function:
	signoff run signoff/xbar.toml --only lock,design,bench,mutants --out $(BUILD)/ci/function

# Constraints and taps on the placed design
early: place
	signoff run signoff/xbar.toml --early $(PLACE_DEF) --out $(BUILD)/ci/early

ci: function place early equiv checks
	@echo "ci: all steps passed"
