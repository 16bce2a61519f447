# ============================================================================
# cfe_reader.tcl : the reader's settings for the clock-raise ECO
# ============================================================================
# Read after the base's settings (flow/cfe_reader.cfg.tcl), whose
# eco_setup_margin (8 ps) and exact extraction hold here too.

# The base meets hold by 3.5 ps at the fast corner (run 93). The base's
# margin of 5 ps had the first trial's hold repair spend 1,035 cells, a
# quarter of the 4% that the revision may touch, for no gain; the limit
# is 0 ps on top of the constraints' 8 ps of hold uncertainty.
set eco_hold_margin 2

# Cell area counts for little in the ECO, whose bound is the share of
# instances touched: at -17.8 ps the repair priced 1% of the period at
# 2.6% of area and stopped at -15.6 ps.
set eco_area_weight 20
set eco_rounds      6
