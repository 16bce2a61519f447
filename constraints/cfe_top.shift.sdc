# ============================================================================
# cfe_top.shift.sdc : top level, scan shift mode at 10 ns
# ============================================================================

set ::period 10000
set ::mode   shift
source constraints/cfe_clock.sdc
source constraints/cfe_top.ports.sdc
