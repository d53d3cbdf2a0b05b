# Tool commands

THREADS ?= 8

SYNTHESIS_VERSION = $(shell gatesyn --version | head -1)
LAYOUT_VERSION = $(shell laypnr --version | head -1)

# run_synthesis: log
# The synthesis script takes its design, constraints and settings from the environment.
run_synthesis = THREADS=$(THREADS) gatesyn tools/synth.tcl > $(1) 2>&1 \
	|| { tail -30 $(1); echo "synthesis failed, see $(1)"; exit 1; }; \
	grep -E '^(cells|registers|area|worst slack)|FLOW-04[012]' $(1)

# run_layout: script, log, checks, allowed messages
# --no-guess ends the run at a constraint that matches nothing, an unconstrained endpoint
# or anything else that the tool would drop or default. The stage then fails unless the
# checks named for it pass as well.
run_layout = STAGE_SCRIPT=$(1) STAGE_CHECKS="$(3)" STAGE_ALLOW="$(4)" \
	laypnr --no-guess -exit -no_splash -threads $(THREADS) -log $(2) tools/layout_stage.tcl > /dev/null \
	|| { grep -E 'ERROR|Error|^Check .*: fail' $(2) | tail -20; echo "layout step failed, see $(2)"; exit 1; }; \
	grep -E '^Check |^The run ends' $(2)
FLOORPLAN_CHECKS = power_grid
PLACE_CHECKS = placement power_grid clocked timed

# With both corners loaded, a report that names no corner takes the slow one (STA-1556),
# which is what these stages want.
CORNERS_ALLOW = STA-1556
# The router names the LEF rules that no step of its own holds (DRT-9890): preferred
# enclosures, metal density and current density. Fill and the decks take the first two,
# and current density is not judged.
ROUTE_ALLOW = $(CORNERS_ALLOW) DRT-9890
CTS_CHECKS = placement power_grid clocked timed
ROUTE_CHECKS = placement power_grid routed route_violations antennas clocked timed
FINAL_CHECKS = placement power_grid routed route_violations antennas clocked timed
VIEWS_CHECKS = routed
