# ============================================================================
# cfe_reader.tcl : the reader's settings for the clock-raise ECO
# ============================================================================
# Read after the base's settings (flow/cfe_reader.cfg.tcl), whose exact
# extraction holds here too.

# Setup aims 3 ps over the limit. At the base's 8 ps the repair took on
# 1,495 ends, stopped at -1.7 ps and touched 5.36% of the instances; at
# 3 ps it meets setup and touches 3.0% (runs/eco.rst, section 5).
set eco_setup_margin 3

# Hold is repaired only where it fails. A margin of 0 or more also pads
# the ends that meet hold narrowly, which no limit asks for: at 2 ps that
# took 45 buffers and 38 resized cells on run 102, and 484 buffers on run
# 109, mostly for the fast corner, which took the revision over its 4%.
set eco_hold_margin -0.001

# Sign-off read a return input of run 109's revision 1.4 ps worse in hold
# at the slow corner than the round did (-0.34 ps), behind an SLVT input
# buffer with 43 ps of setup in hand. Ends under 3 ps of hold at the slow
# corner give such cells back their RVT threshold (eco_slow_hold_guard).
set eco_slow_hold_guard 3

# Cell area counts for little in the ECO, whose bound is the share of
# instances touched: at -17.8 ps the repair priced 1% of the period at
# 2.6% of area and stopped at -15.6 ps.
set eco_area_weight 20
set eco_rounds      6
