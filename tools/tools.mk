# ============================================================================
# tools.mk : command lines of the synthesis, layout, simulation and proof tools
# ============================================================================
# gatesyn 0.19.0 synthesizes, laypnr 0.25.0 places and routes, poppy
# 2026-12-14 simulates and eqcheck 0.14.0 proves netlists equal to the RTL.

# Thread counts, pinned for each level, since laypnr's placement, tree and
# routes, and so every figure of the runs, repeat exactly only at the same
# count: the log at eight beside the reader at four, then the top at eight.
# Every command line below takes its level's count.
THREADS_cfe_log    := 8
THREADS_cfe_reader := 4
THREADS_cfe_top    := 8

# Synthesis of one level: $(call synthesize,LEVEL)
define synthesize
	gatesyn tools/synth.tcl $(1) $(BUILD)/$(1) $(THREADS_$(1)) > $(BUILD)/$(1)/synth.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
endef

# One layout stage of one level: $(call layout_stage,LEVEL,STAGE)
define layout_stage
	LEVEL=$(1) RUN_DIR=$(BUILD)/$(1) laypnr -threads $(THREADS_$(1)) -no_splash -exit \
	  flow/scripts/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

# A partition's timing view at one corner: $(call layout_view,LEVEL,CORNER,CHECKPOINT)
define layout_view
	LEVEL=$(1) RUN_DIR=$(BUILD)/$(1) CORNER=$(2) SOURCE=$(3) laypnr -threads $(THREADS_$(1)) -no_splash -exit \
	  flow/scripts/abstract.tcl > $(BUILD)/$(1)/abstract.$(2).log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/abstract.$(2).log; exit 1; }
endef

# Simulation of a file list: $(call simulate,FILELIST,TOP,SEED)
define simulate
	poppy sim -f $(1) --top $(2) --seed $(3)
endef

# Equivalence of a level's last netlist with its RTL: $(call prove,LEVEL,NETLIST)
define prove
	tools/equiv.sh $(1) $(2) $(THREADS_$(1))
endef

# Checks of a placed level in one mode: $(call layout_check,LEVEL,MODE)
define layout_check
	LEVEL=$(1) RUN_DIR=$(BUILD)/$(1) MODE=$(2) laypnr -threads $(THREADS_$(1)) -no_splash -exit \
	  flow/scripts/check.tcl > $(BUILD)/$(1)/check.$(2).log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/check.$(2).log; exit 1; }
endef

# One timing ECO round of a level: $(call eco_round,LEVEL,ROUND,START)
define eco_round
	mkdir -p $(BUILD)/eco/$(1)
	LEVEL=$(1) RUN_DIR=$(BUILD)/eco/$(1) ROUND=$(2) START=$(3) laypnr -threads $(THREADS_$(1)) -no_splash -exit \
	  eco/round.tcl > $(BUILD)/eco/$(1)/round$(2).log 2>&1 || \
	  { tail -20 $(BUILD)/eco/$(1)/round$(2).log; exit 1; }
endef

# Equivalence of a revision's netlist with its base netlist:
# $(call prove_netlists,LEVEL,BASE,REVISION)
define prove_netlists
	tools/equiv_netlists.sh $(1) $(2) $(3) $(THREADS_$(1))
endef

# One hand-off session: $(call handoff_session,LEVEL,RUN_DIR,OUT_DIR,SDC_DIR,TASK,CORNER_OR_MODE)
define handoff_session
	LEVEL=$(1) RUN_DIR=$(2) OUT_DIR=$(3) SDC_DIR=$(4) TASK=$(5) CORNER=$(6) MODE=$(6) \
	  laypnr -threads $(THREADS_$(1)) -no_splash -exit flow/scripts/handoff.tcl > $(3)/$(5).$(6).log 2>&1 || \
	  { tail -20 $(3)/$(5).$(6).log; exit 1; }
endef
