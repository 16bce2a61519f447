# ============================================================================
# checks.mk : scan, reset, target and flat timing checks
# ============================================================================

include tools/checks.mk

CHECKS        := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_PYTHON  ?= python3 -B
KIT           := $(FLOW_HOME)/platforms/asap7

.PHONY: checks check-cases slvt utilization channels

checks: slvt utilization channels

# ----------------------------------------------------------------------------
# Inputs: the latest layout of each level, and the views that read it
# ----------------------------------------------------------------------------
# Files are read where the flow left them and never rebuilt from here.

latest = $(firstword $(wildcard $(BUILD)/$(1)/final.$(2)) $(BUILD)/$(1)/place.$(2))

CELL_LEFS  := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(KIT)/lef/$(macro).lef)
BLOCK_LEFS := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef)
LEFS        = $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter cfe_top,$(1)),$(BLOCK_LEFS))

# Result lines go to the screen and to a file, and the check's status is kept
define keep_result
	$(2) > $(1).tmp; status=$$?; mv $(1).tmp $(1); cat $(1); exit $$status
endef

# Copies of the flow's files, taken together before a check reads them:
# $(call snapshot,LABEL,FOLDER,FILE=NAME ...)
snapshot = checks/snapshot.sh "$(1)" $(2) $(3)

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

define slvt_rules
slvt-$(1):
	@mkdir -p $(CHECKS)/targets
	@$$(call keep_result,$(CHECKS)/targets/slvt.$(1).txt,$(CHECK_PYTHON) checks/targets/slvt_share.py $(1) \
	  $$(call latest,$(1),def) $(CELL_LEFS))
endef

$(foreach level,$(LEVELS),$(eval $(call slvt_rules,$(level))))

slvt: $(foreach level,$(LEVELS),slvt-$(level))

# Judged on the netlist that placement starts from, after the scan swap
define utilization_rules
utilization-$(1):
	@mkdir -p $(CHECKS)/targets
	@test -f $(BUILD)/$(1)/2_scan_swap.odb || { echo "utilization $(1): FAIL, missing $(BUILD)/$(1)/2_scan_swap.odb"; exit 1; }
	@( $$(call checkpoint_def,$(BUILD)/$(1)/2_scan_swap.odb,$(CHECKS)/targets/$(1).start.def,$(CHECKS)/targets/$(1).start.log) ) || \
	  { echo "utilization $(1): FAIL, the checkpoint was not written as DEF, see $(CHECKS)/targets/$(1).start.log"; exit 1; }
	@$$(call keep_result,$(CHECKS)/targets/utilization.$(1).txt,$(CHECK_PYTHON) checks/targets/utilization.py $(1) \
	  $(CHECKS)/targets/$(1).start.def $$(call latest,$(1),def) $$(call LEFS,$(1)))
endef

$(foreach block,$(PARTITIONS),$(eval $(call utilization_rules,$(block))))

utilization: $(foreach block,$(PARTITIONS),utilization-$(block))

channels:
	@mkdir -p $(CHECKS)/targets
	@$(call keep_result,$(CHECKS)/targets/channels.txt,$(CHECK_PYTHON) checks/targets/channels.py \
	  $(call latest,cfe_top,def) $(BLOCK_LEFS))

# ----------------------------------------------------------------------------
# Bad cases: each check must fail on its own
# ----------------------------------------------------------------------------

CASES := $(CHECKS)/cases

check-cases: case-slvt case-utilization case-channels

case-slvt:
	@mkdir -p $(CASES)
	@checks/expect_failure.sh tests/cases/slvt_over.expect $(CASES)/slvt.txt \
	  $(CHECK_PYTHON) checks/targets/slvt_share.py cfe_reader tests/cases/slvt_over.txt $(CELL_LEFS)

case-utilization:
	@mkdir -p $(CASES)
	@checks/expect_failure.sh tests/cases/utilization_over.expect $(CASES)/utilization.txt \
	  $(CHECK_PYTHON) checks/targets/utilization.py cfe_reader tests/cases/utilization_over.txt \
	  tests/cases/utilization_over.txt $(CELL_LEFS)

case-channels:
	@mkdir -p $(CASES)
	@checks/expect_failure.sh tests/cases/channels_wide.expect $(CASES)/channels.txt \
	  $(CHECK_PYTHON) checks/targets/channels.py tests/cases/channels_wide.txt tests/cases/channels_wide.lef
