# ============================================================================
# cfe_log.func.sdc : log partition, functional mode at 694 ps
# ============================================================================

set ::period 694
set ::mode   func
source constraints/cfe_clock.sdc
source constraints/cfe_log.ports.sdc
