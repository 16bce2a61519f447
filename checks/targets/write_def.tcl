# ============================================================================
# write_def.tcl : a flow checkpoint as DEF, for the checks
# ============================================================================

read_db $::env(CHECKPOINT)
write_def $::env(DEF)
