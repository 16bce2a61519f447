# ============================================================================
# checks.mk : simulator and layout tool lines of the own checks
# ============================================================================
# Poppy shifts the scan chains of a netlist in four states with the kit's
# cell models, laypnr writes a flow checkpoint as DEF, runs the flow's
# constraint check on a bad case and solves the top's static drop, and
# OpenSTA and OpenROAD run the flat timing sessions and their wire
# estimates.

# Scan shift of one level: $(call scan_shift,TOP,CHAINS,FILES,LOG)
# The kit's models time their flops through specify blocks, which a zero
# delay run leaves out.
define scan_shift
	poppy sim -nospecify -DDUT=$(1) -DCHAINS=$(2) --top scan_shift_tb --seed 1 \
	  --threads $(CHECK_THREADS) $(3) checks/scan/scan_shift_tb.sv > $(4) 2>&1 || \
	  { tail -20 $(4); exit 1; }
endef

# A flow checkpoint as DEF: $(call checkpoint_def,CHECKPOINT,DEF,LOG)
define checkpoint_def
	CHECKPOINT=$(1) DEF=$(2) laypnr -threads 1 -no_splash -exit checks/targets/write_def.tcl \
	  > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# The flow's check of a placed level, run in another tree whose own
# constraints folder it reads: $(call layout_check_in,TREE,LEVEL,MODE,RUN_DIR)
define layout_check_in
	cd $(1) && LEVEL=$(2) RUN_DIR=$(4) MODE=$(3) laypnr -threads $(CHECK_THREADS) -no_splash -exit \
	  flow/scripts/check.tcl > $(4)/check.$(3).log 2>&1 || { tail -20 $(4)/check.$(3).log; exit 1; }
endef

# Flat timing sessions of the engine: $(call flat_sessions,BUILD,OUT_DIR)
# The script ends each of these command lines with its Tcl script.
define flat_sessions
	BUILD=$(1) CHECK_THREADS=$(CHECK_THREADS) STA="sta -no_splash -exit" \
	  ESTIMATE="openroad -threads $(CHECK_THREADS) -no_splash -exit" checks/timing/flat_sessions.sh $(2)
endef

# Static drop of the top's grid: $(call top_drop,DIR,MODE,DEF,LEFS,LOG,SCALE)
# The verdict is read from the log, so the run itself never stops make.
define top_drop
	DROP_DIR=$(1) MODE=$(2) TOP_DEF=$(3) LEFS="$(4)" LOAD_SCALE=$(6) laypnr -threads $(CHECK_THREADS) \
	  -no_splash -exit checks/power/top_drop.tcl > $(5) 2>&1 || true
endef
