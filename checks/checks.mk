# ============================================================================
# checks.mk : scan, reset, target and flat timing checks
# ============================================================================

include tools/checks.mk

CHECKS        := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_PYTHON  ?= python3 -B
KIT           := $(FLOW_HOME)/platforms/asap7

.PHONY: checks check-cases check-cases-signoff case-bench-verdict scan-shift scan-structure reset-x slvt slvt-eco utilization channels lane-pins \
        clock-skew flat-timing flat-sessions top-ir top-drc case-top-drc sram-pin-markers cut-table-cfe_log case-cut-table \
        case-constraints-report top-connectivity case-top-connectivity

checks: scan-shift scan-structure reset-x slvt utilization channels lane-pins clock-skew flat-timing top-ir \
        sram-pin-markers top-drc top-connectivity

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
	mkdir -p $(dir $(1)); $(2) > $(1).tmp; status=$$?; mv $(1).tmp $(1); cat $(1); exit $$status
endef

# Copies of the flow's files, taken together before a check reads them:
# $(call snapshot,LABEL,FOLDER,FILE=NAME ...)
snapshot = checks/snapshot.sh "$(1)" $(2) $(3)

# ----------------------------------------------------------------------------
# Scan shift through every chain, and the scan enable structure
# ----------------------------------------------------------------------------

CHAINS_cfe_log      := 13
CHAINS_cfe_reader   := 20
CHAINS_cfe_top      := 95
SHIFT_LEVELS_cfe_log    := cfe_log
SHIFT_LEVELS_cfe_reader := cfe_reader
SHIFT_LEVELS_cfe_top    := cfe_log cfe_reader cfe_top

# Kit models, RVT as shipped and copies renamed for LVT and SLVT, with
# the SRAM models of the testbench
KIT_MODELS   := $(sort $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_MODELS   = $(KIT_MODELS) $(foreach vt,L SL,$(patsubst %.v,$(CHECKS)/models/%_$(vt).v,$(notdir $(KIT_MODELS)))) \
                checks/scan/physical_cells.sv $(wildcard tb/models/fakeram*.sv)

$(CHECKS)/models/stamp: $(KIT_MODELS)
	@mkdir -p $(@D)
	@for vt in L SL; do \
	  for model in $(KIT_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v || exit 1; \
	  done; \
	done
	@touch $@

# Netlist and stitch record of each level that a shift run reads
shift_inputs = $(foreach level,$(SHIFT_LEVELS_$(1)),$(call latest,$(level),v)=$(level).v \
                 $(BUILD)/$(level)/scan_chains.txt=$(level).chains.txt)

define scan_rules
scan-shift-$(1): $(CHECKS)/models/stamp
	@rm -rf $(CHECKS)/scan/$(1)/inputs
	@$$(call snapshot,scan shift $(1),$(CHECKS)/scan/$(1)/inputs,$$(call shift_inputs,$(1)))
	@( $$(call scan_shift,$(1),$(CHAINS_$(1)),$$(SCAN_MODELS) \
	  $(foreach level,$(SHIFT_LEVELS_$(1)),$(CHECKS)/scan/$(1)/inputs/$(level).v),$(CHECKS)/scan/$(1)/shift.log) ) || \
	  { echo "scan shift $(1): FAIL, the simulation stopped, see $(CHECKS)/scan/$(1)/shift.log"; exit 1; }
	@$$(call keep_result,$(CHECKS)/scan/$(1)/result.txt,$(CHECK_PYTHON) checks/scan/scan_lengths.py $(1) \
	  $(CHECKS)/scan/$(1)/shift.log $(CHECKS)/scan/$(1)/inputs)

scan-structure-$(1):
	@mkdir -p $(CHECKS)/scan/$(1)
	@$$(call keep_result,$(CHECKS)/scan/$(1)/structure.txt,$(CHECK_PYTHON) checks/scan/scan_structure.py $(1) \
	  $$(call latest,$(1),v) $$(call LEFS,$(1)))
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))
scan-structure: $(foreach level,$(LEVELS),scan-structure-$(level))

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------

RESET_X_FILES ?= tb/cfe_reset_x_tb.f
RESET_X_DIR   ?= $(CHECKS)/reset_x

reset-x:
	@mkdir -p $(RESET_X_DIR)
	@$(call simulate,$(RESET_X_FILES),cfe_reset_x_tb,1) > $(RESET_X_DIR)/run.log 2>&1; \
	  echo $$? > $(RESET_X_DIR)/status
	@$(call keep_result,$(RESET_X_DIR)/result.txt,$(CHECK_PYTHON) checks/reset/reset_x_result.py $(RESET_X_DIR))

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

# The clock-raise revision's DEF, where eco/eco.mk writes it. That file is
# included after this one, so ECO and ECO_LEVELS are read when the rules
# run, and slvt-eco makes the targets of the levels that have a revision.
define slvt_revision_rules
slvt-eco-$(1):
	@mkdir -p $(CHECKS)/targets
	@$$(call keep_result,$(CHECKS)/targets/slvt.eco.$(1).txt,$(CHECK_PYTHON) checks/targets/slvt_share.py $(1)_eco \
	  $$(ECO)/$(1)/final.def $(CELL_LEFS))
endef

$(foreach level,$(LEVELS),$(eval $(call slvt_revision_rules,$(level))))

slvt-eco:
	@$(if $(ECO_LEVELS),$(MAKE) --no-print-directory $(foreach level,$(ECO_LEVELS),slvt-eco-$(level)), \
	  echo "slvt eco: N/A, ECO_LEVELS names no level")

slvt: $(foreach level,$(LEVELS),slvt-$(level)) slvt-eco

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

lane-pins:
	@mkdir -p $(CHECKS)/targets
	@$(call keep_result,$(CHECKS)/targets/lane_pins.txt,$(CHECK_PYTHON) checks/targets/lane_pins.py \
	  $(call latest,cfe_top,def) $(call latest,cfe_log,def) $(call latest,cfe_reader,def))

# ----------------------------------------------------------------------------
# The top's M4.W.3 markers on the partitions' SRAM supply pins
# ----------------------------------------------------------------------------
# Reads the markers of the top's last whole sign-off run, which must be of
# the layouts read here.

DRC_MARKERS ?= $(BUILD)/signoff/cfe_top/drc/violations.txt

sram-pin-markers:
	@mkdir -p $(CHECKS)/targets
	@$(call keep_result,$(CHECKS)/targets/sram_pin_markers.txt,$(CHECK_PYTHON) checks/targets/sram_pin_markers.py \
	  $(DRC_MARKERS) $(call latest,cfe_top,def) $(foreach block,$(PARTITIONS),$(call latest,$(block),def)) -- $(MACRO_LEFS))

# ----------------------------------------------------------------------------
# The kit's DRC deck over the whole top
# ----------------------------------------------------------------------------
# Stands in for the sign-off command's drc item at the top, which does not
# fit this machine. The deck runs twice side by side on the wiring layers
# alone: on M1 to M2 with the partitions taken out, and on M2 to M7 over
# the whole die. With the front-end layers it spent over 20 minutes and
# 19 GB on one fin rule, and M1 over the whole die took 15 minutes a rule.
# Stock rules are those that the reader's own passing run lists, and
# V6.M7.AUX.2, the same via rule as V5.M6.AUX.2 one layer up, on the top's
# strap vias. A case clips the die to a window and adds shapes.

TOP_DRC        ?= $(CHECKS)/top_drc
DRC_READER_RUN ?= $(BUILD)/signoff/cfe_reader
DRC_STOCK_MORE := V6.M7.AUX.2
DRC_CASE       ?= -

top-drc:
	@rm -rf $(TOP_DRC)
	@$(call keep_result,$(TOP_DRC).txt,checks/targets/top_drc.sh $(abspath $(TOP_DRC)) $(BUILD)/cfe_top/final.gds \
	  $(BUILD)/cfe_top/final.def $(KIT)/KLayout/asap7.lyt $(KIT)/drc/asap7.lydrc $(DRC_READER_RUN) $(DRC_STOCK_MORE) $(DRC_CASE) -- $(MACRO_LEFS))

# ----------------------------------------------------------------------------
# Connectivity of the top's own interconnect
# ----------------------------------------------------------------------------
# Stands in for the sign-off command's lvs item at the top, which does not
# finish on this machine. Reads the top's routed DEF and the GDS that the
# flow writes from it, so neither the placed DEF nor a GDS of another DEF
# will do; the check holds the GDS's instances to the DEF's.

CONNECTIVITY_INPUTS = $(KIT)/KLayout/asap7.lyt $(BUILD)/cfe_top/final.gds $(BUILD)/cfe_top/final.def \
                      -- $(call LEFS,cfe_top)

top-connectivity:
	@mkdir -p $(CHECKS)/targets
	@$(call keep_result,$(CHECKS)/targets/top_connectivity.txt,$(CHECK_PYTHON) checks/targets/top_connectivity.py \
	  --threads $(CHECK_THREADS) $(CONNECTIVITY_INPUTS))

# ----------------------------------------------------------------------------
# Flat timing and clock skew across the hierarchy
# ----------------------------------------------------------------------------
# Both checks read the same two sessions, one a corner, which never fail
# themselves and leave their verdicts to the checks.

FLAT_PERIODS ?= 694 666
FLAT_JUDGE   ?= 694
SKEW_PERIOD  := 694
FLAT         := $(CHECKS)/flat

flat-sessions:
	@mkdir -p $(FLAT)
	@FLAT_PERIODS="$(FLAT_PERIODS)" ARRIVAL_PERIOD=$(SKEW_PERIOD) $(call flat_sessions,$(BUILD),$(FLAT))

flat-timing: flat-sessions
	@FLAT_PERIODS="$(FLAT_PERIODS)" FLAT_JUDGE="$(FLAT_JUDGE)" checks/timing/flat_timing.sh $(FLAT)

# Exits 2, reported as not run, until every level has its clock tree
clock-skew: flat-sessions
	@checks/timing/clock_skew.sh $(FLAT) $(SKEW_PERIOD)

# ----------------------------------------------------------------------------
# Bad cases: each check must fail on its own
# ----------------------------------------------------------------------------

CASES := $(CHECKS)/cases

check-cases: case-scan-chain case-scan-enable case-reset-x case-slvt case-utilization case-channels \
             case-lane-pins case-clock-skew case-flat-missing case-sram-pin-markers case-bench-verdict

# Cases that read the reports of whole sign-off runs, which CI does not make
check-cases-signoff: case-top-ir case-top-drc case-top-connectivity

case-scan-chain: $(CHECKS)/models/stamp
	@rm -rf $(CASES)/scan_chain
	@$(call snapshot,case scan chain,$(CASES)/scan_chain,$(call shift_inputs,cfe_reader))
	@$(CHECK_PYTHON) checks/scan/edit_netlist.py tests/cases/scan_broken_chain.txt $(CASES)/scan_chain/cfe_reader.v \
	  $(CASES)/scan_chain/edited.v
	@mv $(CASES)/scan_chain/edited.v $(CASES)/scan_chain/cfe_reader.v
	@( $(call scan_shift,cfe_reader,20,$(SCAN_MODELS) $(CASES)/scan_chain/cfe_reader.v,$(CASES)/scan_chain/shift.log) ) || \
	  { echo "case scan chain: FAIL, the simulation stopped, see $(CASES)/scan_chain/shift.log"; exit 1; }
	@checks/expect_failure.sh tests/cases/scan_broken_chain.txt $(CASES)/scan_chain/result.txt \
	  $(CHECK_PYTHON) checks/scan/scan_lengths.py cfe_reader $(CASES)/scan_chain/shift.log $(CASES)/scan_chain

case-scan-enable:
	@rm -rf $(CASES)/scan_enable
	@$(call snapshot,case scan enable,$(CASES)/scan_enable,$(call latest,cfe_reader,v)=cfe_reader.v)
	@$(CHECK_PYTHON) checks/scan/edit_netlist.py tests/cases/scan_enable_tied.txt $(CASES)/scan_enable/cfe_reader.v \
	  $(CASES)/scan_enable/edited.v
	@checks/expect_failure.sh tests/cases/scan_enable_tied.txt $(CASES)/scan_enable/result.txt \
	  $(CHECK_PYTHON) checks/scan/scan_structure.py cfe_reader $(CASES)/scan_enable/edited.v $(call LEFS,cfe_reader)

case-reset-x:
	@mkdir -p $(CASES)/reset_x
	@cp rtl/cfe_top.sv $(CASES)/reset_x/cfe_top.sv
	@patch -s $(CASES)/reset_x/cfe_top.sv < tests/cases/reset_x_in_ready.patch
	@sed 's|^rtl/cfe_top.sv$$|$(CASES)/reset_x/cfe_top.sv|' tb/cfe_reset_x_tb.f > $(CASES)/reset_x/files.f
	@grep -q '^$(CASES)/reset_x/cfe_top.sv$$' $(CASES)/reset_x/files.f
	@$(call simulate,$(CASES)/reset_x/files.f,cfe_reset_x_tb,1) > $(CASES)/reset_x/run.log 2>&1; \
	  echo $$? > $(CASES)/reset_x/status
	@checks/expect_failure.sh tests/cases/reset_x_in_ready.patch $(CASES)/reset_x/result.txt \
	  $(CHECK_PYTHON) checks/reset/reset_x_result.py $(CASES)/reset_x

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

case-lane-pins:
	@mkdir -p $(CASES)
	@checks/expect_failure.sh tests/cases/lane_pins_bad.expect $(CASES)/lane_pins.txt \
	  $(CHECK_PYTHON) checks/targets/lane_pins.py tests/cases/lane_pins_bad/top.txt \
	  tests/cases/lane_pins_bad/log.txt tests/cases/lane_pins_bad/reader.txt

case-sram-pin-markers:
	@mkdir -p $(CASES)
	@checks/expect_failure.sh tests/cases/sram_pin_markers_bad.expect $(CASES)/sram_pin_markers.txt \
	  $(CHECK_PYTHON) checks/targets/sram_pin_markers.py tests/cases/sram_pin_markers_bad/violations.txt \
	  tests/cases/sram_pin_markers_bad/top.txt tests/cases/sram_pin_markers_bad/log.txt \
	  tests/cases/sram_pin_markers_bad/reader.txt -- $(KIT)/lef/fakeram7_256x32.lef

case-clock-skew:
	@mkdir -p $(CASES)
	@checks/expect_failure.sh tests/cases/clock_skew_apart.expect $(CASES)/clock_skew.txt \
	  $(CHECK_PYTHON) checks/targets/clock_skew.py 694 tests/cases/clock_skew_apart.txt

# The placed files of every level, but for the one the case leaves out
case-bench-verdict:
	@mkdir -p $(CASES)
	@checks/expect_failure.sh tests/cases/bench_assertion.txt $(CASES)/bench_verdict.txt \
	  $(MAKE) --no-print-directory sim SIM_FILES=tests/cases/bench_assertion.f SIM_TOP=bench_assertion_tb \
	  SIM_DIR=$(CASES)/bench_verdict

case-flat-missing:
	@rm -rf $(CASES)/flat_build $(CASES)/flat
	@for level in $(LEVELS); do \
	  mkdir -p $(CASES)/flat_build/$$level; \
	  for file in place.v place.def $$level.lef $$level.SS.lib; do \
	    if [ -f $(BUILD)/$$level/$$file ]; then ln -s $(abspath $(BUILD))/$$level/$$file $(CASES)/flat_build/$$level/; fi; \
	  done; \
	done
	@rm -f $(CASES)/flat_build/$$(sed -n 's/^omit *//p' tests/cases/flat_missing_file.txt)
	@FLAT_PERIODS=694 ARRIVAL_PERIOD=694 $(call flat_sessions,$(CASES)/flat_build,$(CASES)/flat)
	@checks/expect_failure.sh tests/cases/flat_missing_file.txt $(CASES)/flat_missing.txt \
	  env FLAT_PERIODS=694 FLAT_JUDGE=694 checks/timing/flat_timing.sh $(CASES)/flat

# The flow's constraint check on the reader with the head broadcast's input
# budget left out. The check script reads constraints/ where it runs, so it
# runs in a tree of links to this one with a constraints folder of its own.
# CI judges the report as it judges each level's.
CONSTRAINT_CASE ?= $(CASES)/constraints
CONSTRAINT_TREE  = $(abspath $(CONSTRAINT_CASE))/tree

case-constraints-report:
	@rm -rf $(CONSTRAINT_CASE)
	@$(call snapshot,case constraints,$(CONSTRAINT_CASE)/run,$(BUILD)/cfe_reader/7_place.odb=7_place.odb)
	@mkdir -p $(CONSTRAINT_TREE)/constraints
	@for entry in $(filter-out constraints,$(wildcard *)); do ln -s $(CURDIR)/$$entry $(CONSTRAINT_TREE)/ || exit 1; done
	@for file in constraints/*; do ln -s $(CURDIR)/$$file $(CONSTRAINT_TREE)/constraints/ || exit 1; done
	@rm $(CONSTRAINT_TREE)/constraints/cfe_reader.ports.sdc
	@$(CHECK_PYTHON) tests/cases/constraints_no_input_delay/make_case.py constraints/cfe_reader.ports.sdc \
	  $(CONSTRAINT_TREE)/constraints/cfe_reader.ports.sdc
	@( $(call layout_check_in,$(CONSTRAINT_TREE),cfe_reader,func,$(abspath $(CONSTRAINT_CASE))/run) ) || \
	  { echo "case constraints: FAIL, the check did not finish, see $(CONSTRAINT_CASE)/run/check.func.log"; exit 1; }
	@echo "case constraints: report $(CONSTRAINT_CASE)/run/check.func.txt"

# Outside check-cases, because CI installs no numpy for the script
case-cut-table:
	@mkdir -p $(CASES)
	@checks/expect_failure.sh tests/cases/cut_table_bad.expect $(CASES)/cut_table.txt \
	  $(CHECK_PYTHON) scripts/cut_table.py tests/cases/cut_table_bad/log.txt tests/cases/cut_table_bad/route.guide \
	  $(CASES)/cut_table_bad.txt $(CASES)/cut_table_bad.png

# A window of the top with a sliver added
case-top-drc:
	@mkdir -p $(CASES)
	@checks/expect_failure.sh tests/cases/top_drc_sliver.txt $(CASES)/top_drc.txt \
	  $(MAKE) --no-print-directory top-drc TOP_DRC=$(CASES)/top_drc DRC_CASE=tests/cases/top_drc_sliver.txt

# The same layout and loads with the partitions' power scaled up
case-top-ir:
	@mkdir -p $(CASES)/drop
	@$(CHECK_PYTHON) checks/power/drop_inputs.py $(CASES)/drop $(DROP_INPUTS) -- $(DROP_LEFS) > $(CASES)/drop/inputs.txt || \
	  { cat $(CASES)/drop/inputs.txt; exit 1; }
	@$(call top_drop,$(CASES)/drop,spread,$(call latest,cfe_top,def),$(DROP_LEFS),$(CASES)/drop/spread.log,$$(sed -n 's/^scale *//p' tests/cases/top_ir_doubled.txt))
	@checks/expect_failure.sh tests/cases/top_ir_doubled.txt $(CASES)/top_ir.txt \
	  $(CHECK_PYTHON) checks/power/drop_result.py $(CASES)/drop/spread.log spread

# The top's layout with the case's rectangles added and its via taken away
case-top-connectivity:
	@mkdir -p $(CASES)
	@checks/expect_failure.sh tests/cases/top_connectivity_short.txt $(CASES)/top_connectivity.txt \
	  $(CHECK_PYTHON) checks/targets/top_connectivity.py --threads $(CHECK_THREADS) \
	  --case tests/cases/top_connectivity_short.txt $(CONNECTIVITY_INPUTS)
