# Fast speed grade: the design of release 1.0 closed again at 125 MHz in release 1.0's outline

FAST_DIR ?= build/flow/fast
FAST_SETTINGS = fast/config.mk

.PHONY: fast-%

# Any flow or check target of release 1.0 for the grade, in its own folder and with its
# own settings: make fast-place, fast-gds, fast-views, fast-own-checks.
fast-%:
	$(MAKE) --no-print-directory $* FLOW_DIR=$(FAST_DIR) VARIANT_SETTINGS=$(FAST_SETTINGS) \
		OWN_DIR=$(BUILD)/own/fast CHECK_DIR=$(BUILD)/checks/fast

# Outline, pins and their order, macros and grid against release 1.0
# The grade must drop into release 1.0's place in the chip. The check is the ECO
# revision's frozen layout check, whose failing case is eco-frozen-cases.
.PHONY: drop-in
drop-in:
	@$(call frozen_layout,$(FAST_DIR)/final/$(DESIGN).def)
