# Compact derivative: the design of release 1.0 laid out again in a smaller die at 104 MHz

COMPACT_DIR ?= build/flow/compact
COMPACT_SETTINGS = compact/config.mk

.PHONY: compact-%

# Any flow or check target of release 1.0 for the derivative, in its own folder and with
# its own settings: make compact-place, compact-gds, compact-views, compact-own-checks.
compact-%:
	$(MAKE) --no-print-directory $* FLOW_DIR=$(COMPACT_DIR) VARIANT_SETTINGS=$(COMPACT_SETTINGS) \
		OWN_DIR=$(BUILD)/own/compact CHECK_DIR=$(BUILD)/checks/compact

# Pin sides and order against release 1.0
# The reference is release 1.0's floorplan, whose pins every later stage keeps.
PIN_REFERENCE = build/flow/base/floorplan/$(DESIGN).def
PIN_STAGE ?= place
PIN_LAYOUT = $(FLOW_DIR)/$(PIN_STAGE)/$(DESIGN).def
PIN_CASE_DIR = $(OWN_DIR)/pin_order

.PHONY: pin-order pin-order-cases
pin-order:
	@python3 flow/scripts/pin_order.py --reference $(PIN_REFERENCE) --layout $(PIN_LAYOUT)

# The case swaps the places of the first two data pins of ingress port 0.
pin-order-cases:
	@mkdir -p $(PIN_CASE_DIR)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		places = [re.search(r"- ig0_data\[" + bit + r"\] .*?(FIXED|PLACED) (\( -?\d+ -?\d+ \))", text, re.S) for bit in "01"]; \
		first, second = [match.group(2) for match in places]; \
		text = text[:places[0].start(2)] + second + text[places[0].end(2):places[1].start(2)] + first + text[places[1].end(2):]; \
		print(text, end="")' $(PIN_LAYOUT) > $(PIN_CASE_DIR)/swapped.def
	$(call expect_fail,pin-order-cases,python3 flow/scripts/pin_order.py --reference $(PIN_REFERENCE) \
		--layout $(PIN_CASE_DIR)/swapped.def,$(PIN_CASE_DIR)/swapped.out,^FAIL west: .* is ig0_data\[1\])
