# Testbench on a netlist

NETLIST_STAGE ?= synth
NETLIST_TESTS ?= +test=latency
NETLIST_BENCH = $(FLOW_DIR)/$(NETLIST_STAGE)/$(DESIGN).v
NETLIST_BENCH_DIR = $(OWN_DIR)/netlist_bench
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: netlist-bench netlist-bench-cases

# netlist_bench: netlist, folder, tests
# A word that starts with +test= begins a run, and the words after it are plusargs of that
# run, as in design.json (+test=latency +test=backpressure +seed=1). The testbench holds
# rst_n low from time 0 without an edge, so the registers start at 0, as after the reset
# at power-up. In four states they would stay unknown until the first clock edge, where the
# testbench already wants the outputs at 0.
define netlist_bench
	test -f $(1) || { echo "FAIL netlist-bench: no netlist $(1)"; exit 1; }; \
	mkdir -p $(2); \
	printf '%s\n' +define+FUNCTIONAL $(SRAM_MODELS) tb/cells/sg13g2_slgcp_1.v $(CELL_MODELS) $(1) \
		$(BENCH_FILES) > $(2)/files.f; \
	runs=(); \
	for word in $(3); do \
		if [[ $$word == +test=* ]]; then runs+=("$$word"); \
		elif [ $${#runs[@]} -gt 0 ]; then runs[-1]="$${runs[-1]} $$word"; \
		else echo "FAIL netlist-bench: $$word stands before any +test="; exit 1; fi; \
	done; \
	[ $${#runs[@]} -gt 0 ] || { echo "FAIL netlist-bench: no test given"; exit 1; }; \
	passed=0; failed=0; \
	for run in "$${runs[@]}"; do \
		name=$$(echo "$$run" | sed 's/^+test=//; s/ +/,/g'); \
		echo "netlist-bench: $$name on $(1)"; \
		start=$$(date +%s.%N); \
		if ( $(call simulate,$(2)/files.f,$(BENCH_TOP),$$run,$(2)/$$name.log,BENCH,zero) ); then \
			verdict=pass; passed=$$((passed + 1)); \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		awk -v name="$$name" -v verdict=$$verdict -v start=$$start -v end=$$(date +%s.%N) \
			'BEGIN { printf "netlist-bench: %s %s in %.1f s\n", name, verdict, end - start }'; \
	done; \
	echo "netlist-bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

netlist-bench: $(CELL_MODELS)
	@$(call netlist_bench,$(NETLIST_BENCH),$(NETLIST_BENCH_DIR)/$(NETLIST_STAGE),$(NETLIST_TESTS))

# Inverted egress bit
# The copy inverts one data bit of an egress port at its pin and leaves the logic inside as
# it is, so every cell that leaves that port differs from the model in every beat.
INVERTED_PIN = eg5_data[3]
INVERTED_PORT = $(firstword $(subst _, ,$(INVERTED_PIN)))
INVERTED_DIR = $(NETLIST_BENCH_DIR)/cases

netlist-bench-cases: $(CELL_MODELS)
	@mkdir -p $(INVERTED_DIR)
	@test -f $(NETLIST_BENCH) || { echo "FAIL netlist-bench-cases: no netlist $(NETLIST_BENCH)"; exit 1; }
	@python3 -c 'import re, sys; \
		netlist, pin, copy = sys.argv[1:]; \
		text = open(netlist).read(); \
		port = pin.split("[")[0]; \
		inner = re.sub(r"\W", "_", pin).strip("_") + "_inner"; \
		uses = len(re.findall(r"(?<![\w$$.\\])" + re.escape(pin), text)); \
		text, pins = re.subn(r"\(\s*" + re.escape(pin) + r"\s*\)", "(" + inner + ")", text); \
		declaration = re.search(r"^\s*output\b[^;]*\b" + port + r"\s*;\n", text, re.M); \
		(pins and pins == uses and declaration) or sys.exit("FAIL netlist-bench-cases: " + pin + " is not only a pin connection in " + netlist); \
		inverter = "  wire " + inner + ";\n  sg13g2_inv_1 inverted_" + inner + " (.A(" + inner + "), .Y(" + pin + "));\n"; \
		open(copy, "w").write(text[:declaration.end()] + inverter + text[declaration.end():])' \
		$(NETLIST_BENCH) '$(INVERTED_PIN)' $(INVERTED_DIR)/$(DESIGN).v
	@echo "netlist-bench-cases: $(INVERTED_PIN) inverted in $(INVERTED_DIR)/$(DESIGN).v"
	$(call expect_fail,netlist-bench-cases,$(call netlist_bench,$(INVERTED_DIR)/$(DESIGN).v,$(INVERTED_DIR),+test=latency), \
		$(INVERTED_DIR).out,^ERROR cycle [0-9]+: $(INVERTED_PORT): unexpected cell at cycle)
