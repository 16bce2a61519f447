# ============================================================================
# cfe_reader.cfg.tcl : reader partition settings by stage
# ============================================================================

# Synthesis
set hardened_blocks {}

# Floorplan
# Derived in the floorplan document from the synthesized cell area.
set die_width      205.2
set die_height     95.04
set core_margin    1.08
set macro_halo     {1.0 1.0}
set pin_channel    10.0
set back_gap       1.0

# Pin layers
set pin_layers_h   {M4 M6}
set pin_layers_v   {M5}

# Power grid
set grid_top_layer M6
set m6_pitch       10.8
set m5_pitch       5.4
set m5_width_macro 0.12

# Placement
set place_density  0.66
set routing_layers M2-M6

# Scan
set scan_chains    20
set chain_limit    1000
