# Floorplan and scan target checks

CHECK_DIR ?= $(BUILD)/checks
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECK_CELL_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CHECK_LEF = $(CHECK_CELL_LEF) $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
CASE_DIR = tests/cases/targets
CASE_LEF = $(CHECK_CELL_LEF) $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef

# check_targets: LEF files, floorplan DEF, placed DEF, settings, chain list, other options
check_targets = python3 flow/scripts/check_targets.py --lef $(1) --liberty $(CHECK_LIBERTY) \
	--floorplan $(2) --placed $(3) --settings $(4) --chains $(5) $(6)

# Targets of the outline: those of the statement of work for release 1.0, and the
# derivative's own where its settings give them
UTILIZATION_TARGET ?= 48
ASPECT_TARGET ?= 1.3
TARGET_OPTIONS = --utilization-target $(UTILIZATION_TARGET) --aspect-target $(ASPECT_TARGET) --die-max $(DIE_AREA_MAX)

# expect_failure: name, floorplan DEF, placed DEF, settings, chain list, other options
# The case passes only if the check fails, and fails on each check that the case lists.
define expect_failure
	@echo "check-target-cases: $(1) must fail"
	@if $(call check_targets,$(CASE_LEF),$(2),$(3),$(4),$(5),$(6)) > $(CHECK_DIR)/$(1).out; then \
		cat $(CHECK_DIR)/$(1).out; echo "check-target-cases: the check passed on $(1)"; exit 1; fi
	@while read -r name; do \
		grep -q "^FAIL $$name:" $(CHECK_DIR)/$(1).out \
			|| { cat $(CHECK_DIR)/$(1).out; echo "check-target-cases: $(1) did not fail on $$name"; exit 1; }; \
		echo "check-target-cases: $(1) fails on $$name"; \
	done < $(CASE_DIR)/$(1).expected
endef

.PHONY: checks check-targets check-target-cases

checks: check-target-cases check-targets

check-targets: place
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; $(call check_targets,$(CHECK_LEF),$(FLOORPLAN_DIR)/$(DESIGN).def,$(PLACE_DIR)/$(DESIGN).def, \
		flow/config.mk $(VARIANT_SETTINGS),$(PLACE_DIR)/scan_chains.tsv,$(TARGET_OPTIONS)) | tee $(CHECK_DIR)/targets.out

check-target-cases:
	@mkdir -p $(CHECK_DIR)
	@echo "check-target-cases: good must pass"
	@$(call check_targets,$(CASE_LEF),$(CASE_DIR)/good.def,$(CASE_DIR)/good.def,$(CASE_DIR)/good.mk, \
		$(CASE_DIR)/good_chains.tsv) > $(CHECK_DIR)/good.out || { cat $(CHECK_DIR)/good.out; exit 1; }
	@tail -1 $(CHECK_DIR)/good.out
	$(call expect_failure,bad,$(CASE_DIR)/bad.def,$(CASE_DIR)/bad.def,$(CASE_DIR)/bad.mk,$(CASE_DIR)/bad_chains.tsv)
	$(call expect_failure,unparsed,$(CASE_DIR)/good.def,$(CASE_DIR)/good.def,$(CASE_DIR)/unparsed.mk, \
		$(CASE_DIR)/good_chains.tsv)
	$(call expect_failure,oversize,$(CASE_DIR)/good.def,$(CASE_DIR)/good.def,$(CASE_DIR)/good.mk $(CASE_DIR)/oversize.mk, \
		$(CASE_DIR)/good_chains.tsv,--utilization-target 61 --die-max 500000)
	@echo "check-target-cases: passed"
