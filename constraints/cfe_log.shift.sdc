# ============================================================================
# cfe_log.shift.sdc : log partition, scan shift mode at 10 ns
# ============================================================================

set ::period 10000
set ::mode   shift
source constraints/cfe_clock.sdc
source constraints/cfe_log.ports.sdc
