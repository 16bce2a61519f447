# ============================================================================
# checks.mk : simulator and layout tool lines of the own checks
# ============================================================================
# Poppy shifts the scan chains of a netlist in four states with the kit's
# cell models, and laypnr writes a flow checkpoint as DEF.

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
