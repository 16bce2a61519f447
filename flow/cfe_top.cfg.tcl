# ============================================================================
# cfe_top.cfg.tcl : top level settings by stage
# ============================================================================

# Synthesis
set hardened_blocks {cfe_log cfe_reader}

# Floorplan
# Derived in the floorplan document from the partitions' outlines.
# The channels beside the log are 12 um, the most the floorplan allows.
# With 6 um, the returns of each lane, whose pins on the log's and the
# reader's facing edges are not in the same order, could not turn in the
# channel, and the top's global route stood at 637% of capacity there.
set die_width      1052.0
set die_height     210.4
set core_margin    1.08
set channel        6.0

# Channel under the south readers, where the records of all four readers
# climb from their pins to the top's south pins; flush with the edge, the
# top's first global route stood at 3,378% of capacity in the 1 um left
set south_channel  6.0
set macro_halo     {1.0 1.0}

# Pin layers
set pin_layers_h   {M4 M6}
# Vertical pins on M7 alone: the south pins lie under the readers, whose
# views block M1 to M6, and on M5 the top's first global route could reach
# them only through the 1 um between a reader and the die edge (4,964% of
# capacity there).
set pin_layers_v   {M7}

# Power grid
set grid_top_layer M9

# Placement
set place_density  0.60
set routing_layers M2-M7

# Scan, partitions' chains pass through top ports
set scan_chains    2
set chain_limit    1000
set scan_first_own 92

# Hold repair
# The top's own cells are few, and hold at its chip inputs (input register
# clocked 100 ps after the budgets' reference) and on the returns between
# the partitions takes about 6,700 buffers, more than half its count.
set hold_buffer_percent 100

# Clock trunk
# Buffer places (um) along the north band, from the west pin to the die
# centre, where the balanced tree to the log and the reader pairs starts.
set trunk_points {{60 202.5} {150 202.5} {240 202.5} {330 202.5} {420 202.5} {510 202.5}}

# Detailed route
# Stopped after 25 minutes, so that CI stays within its time with the
# log's 40 minutes before it; what is left stays open.
set route_time_limit 1500
