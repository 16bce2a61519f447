# ============================================================================
# cfe_log.cfg.tcl : log partition settings by stage
# ============================================================================

# Synthesis
set hardened_blocks {}

# Floorplan
# Derived in the floorplan document from the synthesized cell area.
set die_width      615.44
set die_height     190.08
set core_margin    1.08
set macro_halo     {1.0 1.0}

# Record groups, west to east, each four columns of two 256x128 macros
set record_groups  {S0 S1 S2 S3}
set pin_channel    14.0
set back_gap       1.0

# Pin layers
set pin_layers_h   {M4 M6}
set pin_layers_v   {M5}

# Power grid
set grid_top_layer M6
set m6_pitch       10.8
set m5_pitch       5.4
set m5_width_macro 0.312

# Placement
set place_density  0.62
set routing_layers M2-M6

# Scan
set scan_chains    12
set chain_limit    1000
