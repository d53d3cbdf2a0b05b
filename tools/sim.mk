# Simulator commands

SIM_THREADS ?= 4

# simulate: file list, top, plusargs, log, test name, start of the registers (x or zero)
# The simulator exits 1 on $fatal, and a run passes only when the last line of its log is
# the verdict "NAME PASS" as well. The simulator's own closing lines, which start with
# "poppy: " and count the warnings not shown, are skipped for the verdict.
simulate = set -o pipefail; \
	poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(if $(filter zero,$(6)),--x-initial 0) \
		-f $(1) --top $(2) $(3) 2>&1 | tee $(4); \
	status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^poppy: ' $(4) | tail -n 1)" != "$(5) PASS" ]; then \
		echo "FAIL $(5): simulation ended with exit $$status, see $(4)"; exit 1; fi
