# ============================================================================
# Makefile : build, layout, simulation and sign-off of the conflation engine
# ============================================================================

LEVELS     := cfe_log cfe_reader cfe_top
PARTITIONS := cfe_log cfe_reader
BUILD      := build
CORNERS    := SS TT FF
RTL        := $(sort $(wildcard rtl/*.sv))
PYTHON     := $(or $(PYTHON_EXE),python3)

include tools/tools.mk
-include checks/checks.mk

.PHONY: all flow views ci ci-full ci-flow sim sim-log-shift model signoff early clean FORCE $(foreach level,$(LEVELS),equiv-$(level))
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

all: flow

# ----------------------------------------------------------------------------
# Inputs of each stage, hashed into content stamps
# ----------------------------------------------------------------------------

CONSTRAINTS = constraints/cfe_clock.sdc constraints/$(1).ports.sdc \
              constraints/$(1).func.sdc constraints/$(1).shift.sdc
SETTINGS    = flow/platform.cfg.tcl flow/$(1).cfg.tcl flow/scripts/load.tcl
VIEWS_cfe_top = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef \
                  $(foreach corner,$(CORNERS),$(BUILD)/$(block)/$(block).$(corner).lib)) \
                $(BUILD)/cfe_log/group_span.tcl
CLOCK_FEEDS_cfe_top = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).SS.mean)

STAGE_synth       = $(RTL) tools/synth.tcl tools/tools.mk
STAGE_floorplan   = synth.v flow/scripts/floorplan.tcl flow/scripts/macros.tcl flow/scripts/pins.tcl
STAGE_scan_swap   = 1_floorplan.odb flow/scripts/scan_swap.tcl
STAGE_pdn         = 2_scan_swap.odb flow/scripts/pdn.tcl flow/scripts/pdn_top.tcl
STAGE_place       = 3_pdn.odb flow/scripts/place.tcl
STAGE_scan_stitch = 4_place.odb flow/scripts/scan_stitch.tcl
STAGE_repair      = 5_scan_stitch.odb flow/scripts/repair.tcl tools/hooks/repair.tcl
STAGE_detail_place = 6_repair.odb flow/scripts/detail_place.tcl
STAGE_cts          = 7_place.odb flow/scripts/cts.tcl flow/scripts/trunk.tcl
STAGE_global_route = 8_cts.odb flow/scripts/global_route.tcl
STAGE_detail_route = 9_global_route.odb flow/scripts/detail_route.tcl tools/hooks/route.tcl
STAGE_eco          = 10_detail_route.odb flow/scripts/eco.tcl flow/scripts/eco_repair.tcl tools/hooks/route.tcl
STAGE_final        = 11_eco.odb flow/scripts/final.tcl

# Files of a stage: those of the level's folder get its path
stage_inputs = $(foreach file,$(STAGE_$(2)),$(if $(findstring /,$(file)),$(file),$(BUILD)/$(1)/$(file))) \
               $(call CONSTRAINTS,$(1)) $(call SETTINGS,$(1)) $(if $(filter synth,$(2)),,$(VIEWS_$(1))) \
               $(if $(filter cts,$(2)),$(CLOCK_FEEDS_$(1)))

$(BUILD)/%/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(call stage_inputs,$*,synth)

build_files = $(filter $(BUILD)/%,$(1))

# ----------------------------------------------------------------------------
# Synthesis, then layout stages, each from the checkpoint of the one before
# ----------------------------------------------------------------------------

STAGES := synth:synth.v floorplan:1_floorplan.odb scan_swap:2_scan_swap.odb pdn:3_pdn.odb \
          place:4_place.odb scan_stitch:5_scan_stitch.odb repair:6_repair.odb \
          detail_place:7_place.odb cts:8_cts.odb global_route:9_global_route.odb \
          detail_route:10_detail_route.odb eco:11_eco.odb final:final.odb

define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(call build_files,$(call stage_inputs,$(1),$(2))) FORCE
	@scripts/stamp.sh $$@ $(call stage_inputs,$(1),$(2))

$(BUILD)/$(1)/$(3): $(BUILD)/$(1)/$(2).stamp
	$(if $(filter synth,$(2)),$$(call synthesize,$(1)),$$(call layout_stage,$(1),$(2)))
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES), \
  $(eval $(call stage_rules,$(level),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage)))))))

$(BUILD)/%/place.def: $(BUILD)/%/7_place.odb ;
$(BUILD)/%/final.def: $(BUILD)/%/final.odb ;

$(BUILD)/cfe_log/group_span.tcl: $(BUILD)/cfe_log/1_floorplan.odb ;

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/1_floorplan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/7_place.odb))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/8_cts.odb))
$(foreach level,$(LEVELS),$(eval global-route-$(level): $(BUILD)/$(level)/9_global_route.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/final.def))
$(foreach level,$(LEVELS),$(eval gds-$(level): $(BUILD)/$(level)/final.gds))

flow: $(foreach level,$(LEVELS),gds-$(level))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

$(foreach block,$(PARTITIONS),$(eval $(BUILD)/$(block)/$(block).lef: $(BUILD)/$(block)/$(block).SS.lib ;))
$(foreach block,$(PARTITIONS),$(foreach corner,$(CORNERS),$(eval \
  $(BUILD)/$(block)/$(block).$(corner).mean: $(BUILD)/$(block)/$(block).$(corner).lib ;)))

views: $(VIEWS_cfe_top)

# Views come from the routed database (VIEW_STAGE=final, the default), so
# that the top is laid out against the partitions' routed timing, or from
# the placed one (VIEW_STAGE=place), which the placement run of CI takes
# without routing the partitions. The choice is made here, not by the files
# that happen to exist, and the view stamp holds the source's content, so
# that a view is redone when its source or stage changes.
VIEW_STAGE ?= final
VIEW_FROM  = $(if $(filter place,$(VIEW_STAGE)),7_place.odb,$(if $(filter final,$(VIEW_STAGE)),final.odb,$(error VIEW_STAGE must be place or final, not $(VIEW_STAGE))))
VIEW_INPUTS = $(BUILD)/$(1)/$(call VIEW_FROM,$(1)) $(if $(filter final,$(VIEW_STAGE)),$(BUILD)/$(1)/final.spef) \
              flow/scripts/abstract.tcl $(call CONSTRAINTS,$(1)) $(call SETTINGS,$(1))

$(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

$(foreach block,$(PARTITIONS),$(eval \
  $(BUILD)/$(block)/view.stamp: $(call build_files,$(call VIEW_INPUTS,$(block))) FORCE ; \
	@scripts/stamp.sh $$@ $(call VIEW_INPUTS,$(block))))

$(foreach block,$(PARTITIONS),$(foreach corner,$(CORNERS),$(eval \
  $(BUILD)/$(block)/$(block).$(corner).lib: $(BUILD)/$(block)/view.stamp ; \
	$$(call layout_view,$(block),$(corner),$(call VIEW_FROM,$(block))))))

# ----------------------------------------------------------------------------
# GDS, merged from the routed DEF and the cells' layouts
# ----------------------------------------------------------------------------

GDS_BLOCKS_cfe_top = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/final.gds)

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/scripts/gds.py $$(GDS_BLOCKS_$$*)
	LEVEL=$* $(PYTHON) flow/scripts/gds.py $(BUILD)/$*/final.def $@ $(GDS_BLOCKS_$*) \
	  > $(BUILD)/$*/gds.log 2>&1 || { tail -20 $(BUILD)/$*/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Pictures, early sign-off and checks
# ----------------------------------------------------------------------------

$(foreach level,$(LEVELS),$(eval picture-$(level): runs/$(level).place.png runs/$(level).route.png))

runs/%.place.png: $(BUILD)/%/7_place.odb flow/scripts/picture.tcl
	LEVEL=$* DEF=$(BUILD)/$*/place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/scripts/picture.tcl > $(BUILD)/$*/picture.log 2>&1

runs/%.route.png: $(BUILD)/%/final.def flow/scripts/picture.tcl
	LEVEL=$* DEF=$(BUILD)/$*/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/scripts/picture.tcl > $(BUILD)/$*/picture.route.log 2>&1

$(foreach level,$(LEVELS),$(eval early-$(level): $(BUILD)/$(level)/early.done))

$(BUILD)/%/early.done: $(BUILD)/%/7_place.odb
	signoff run signoff/$*.toml --early $(BUILD)/$*/place.def
	touch $@

early: $(foreach level,$(LEVELS),early-$(level))

$(foreach level,$(LEVELS),$(eval check-$(level): $(BUILD)/$(level)/check.func.txt $(BUILD)/$(level)/check.shift.txt))

$(BUILD)/%/check.func.txt: $(BUILD)/%/7_place.odb flow/scripts/check.tcl
	$(call layout_check,$*,func)

$(BUILD)/%/check.shift.txt: $(BUILD)/%/7_place.odb flow/scripts/check.tcl
	$(call layout_check,$*,shift)

# ----------------------------------------------------------------------------
# Equivalence of the last netlist of the flow with the RTL
# ----------------------------------------------------------------------------

LAST_NETLIST = $(BUILD)/$(1)/$(if $(wildcard $(BUILD)/$(1)/final.v),final.v,place.v)

$(foreach level,$(LEVELS),$(eval equiv-$(level): ; $$(call prove,$(level),$(call LAST_NETLIST,$(level)))))

ci-flow:
	CI_DEPTH=full scripts/ci_flow.sh

ci:
	CI_DEPTH=place scripts/ci.sh

ci-full:
	CI_DEPTH=full scripts/ci.sh

# ----------------------------------------------------------------------------
# Simulation, models and sign-off
# ----------------------------------------------------------------------------

# The testbench cannot see the design's own assertions, which the simulator
# reports only in its exit status, so the verdict takes both.
SIM_FILES ?= tb/cfe_tb.f
SIM_TOP   ?= cfe_tb
SIM_DIR   ?= $(BUILD)/sim

sim:
	@mkdir -p $(SIM_DIR)
	@$(call simulate,$(SIM_FILES),$(SIM_TOP),1) > $(SIM_DIR)/run.log 2>&1; status=$$?; \
	  cat $(SIM_DIR)/run.log; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(SIM_DIR)/run.log; then \
	    echo "BENCH CHECK PASS"; \
	  else \
	    echo "BENCH CHECK FAIL: simulator exit $$status, see $(SIM_DIR)/run.log"; \
	    exit 1; \
	  fi

# Shift at the log alone. A failed assertion shows only in the simulator's
# exit status, since the testbench cannot see it.
LOG_SHIFT_FILES ?= tb/cfe_log_shift_tb.f
LOG_SHIFT_DIR   ?= $(BUILD)/log_shift

sim-log-shift:
	@mkdir -p $(LOG_SHIFT_DIR)
	@$(call simulate,$(LOG_SHIFT_FILES),cfe_log_shift_tb,1) > $(LOG_SHIFT_DIR)/run.log 2>&1; status=$$?; \
	  cat $(LOG_SHIFT_DIR)/run.log; \
	  if [ $$status -eq 0 ] && grep -q '^LOG SHIFT RUN DONE' $(LOG_SHIFT_DIR)/run.log; then \
	    echo "LOG SHIFT CHECK PASS"; \
	  else \
	    echo "LOG SHIFT CHECK FAIL: simulator exit $$status, see $(LOG_SHIFT_DIR)/run.log"; \
	    exit 1; \
	  fi

include model/murphi/model.mk
include eco/eco.mk
include flow/handoff.mk

# Every level's whole run at each revision, one at a time, the partitions
# before the top, whose levels item reads their runs; then the own checks,
# which read those reports. The target fails if any of them fails.
#
# The top's run leaves out its drc and lvs items, whose rows in
# signoff/pending start with 'tool:': each reads the top's GDS with both
# partitions merged in, flat, and outgrows this machine's 47 GB, so a
# whole run is killed for want of memory before it gives any verdict. The
# own checks top-drc and top-connectivity stand in for them (make checks).
# A run with items left out is no sign-off, so the top's run always fails
# the target; TOP_SIGNOFF_ITEMS=all runs the top whole, on a machine that
# holds it.
SIGNOFF_JOBS      ?= 6
TOP_SIGNOFF_ITEMS ?= lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record

signoff: flow eco
	status=0; \
	for level in $(PARTITIONS); do signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; done; \
	for level in $(ECO_LEVELS); do signoff run signoff/$${level}_eco.toml -j $(SIGNOFF_JOBS) || status=1; done; \
	if [ "$(TOP_SIGNOFF_ITEMS)" = all ]; then \
	  signoff run signoff/cfe_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	else \
	  signoff run signoff/cfe_top.toml -j $(SIGNOFF_JOBS) --only $(TOP_SIGNOFF_ITEMS) || true; \
	  echo "signoff: cfe_top ran without drc and lvs (tool rows in signoff/pending), so it is not signed off"; \
	  status=1; \
	fi; \
	$(MAKE) -k checks check-cases check-cases-signoff || status=1; \
	exit $$status

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
