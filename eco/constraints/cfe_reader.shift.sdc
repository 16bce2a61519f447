# ============================================================================
# cfe_reader.shift.sdc : clock-raise revision, scan shift mode at 10 ns
# ============================================================================
# The base's constraints with the functional period changed: the clock,
# its uncertainty, variation and port budgets come from the same files,
# and the budgets, which are shares of the period, follow it. No exception
# is added.

set ::period 10000
set ::mode   shift
source constraints/cfe_clock.sdc

# Hold budgets are 5% of the functional period in every mode, which the
# base's files fix at 34 ps for 694 ps
set ::hold_budget [expr {floor(0.05 * 666.7)}]
source constraints/cfe_reader.ports.sdc
