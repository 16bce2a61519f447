# ============================================================================
# cfe_log.cfg.tcl : log partition settings by stage
# ============================================================================

# Synthesis
set hardened_blocks {}

# Floorplan
# Derived in the floorplan document from the synthesized cell area.
set die_width      [dict get $partitions cfe_log width]
set die_height     [dict get $partitions cfe_log height]
set core_margin    1.08
set macro_halo     {1.8 1.0}

# Macro arrangement (Floorplan, section 3): one row of record macros
# across the middle of the core, pairs facing pin channels, back to back
# with the next pair. The halo takes the whole channel, which holds only
# the macros' pin escapes, so no row piece is left there.
set log_layout     quarter_row
# A candidate arrangement can be run in a build folder of its own
if {[info exists ::env(LOG_LAYOUT)]} { set log_layout $::env(LOG_LAYOUT) }
set row_channel    3.6
set back_gap       0.2
# Height of the strip over the row that holds each group's arbiter copy,
# and the share of a lane register fence that its flip-flops take
set arbiter_strip  6.0
set lane_fence_density 0.3

# Columns, the one-lane arrangement
set pin_channel    14.0
set table_channel  8.0


# Pin layers
set pin_layers_h   {M4 M6}
set pin_layers_v   {M5}

# Power grid
set grid_top_layer M6
set m6_offset      [dict get $partitions cfe_log m6_offset]
set m5_pitch       2.7
set m5_width_macro 0.312

# Placement
# The cells take 16% of the core beside the macros, and at a density of
# 0.62 the crossbar's multiplexers crowded the corridors beside the read
# pins, where the global route overflowed M2 and M4 (run 90).
set place_density  0.40
set routing_layers M2-M6

# Repair
# The log has four times its cell area free, and its setup repair stopped
# at -26.7 ps pricing 1% of the period at 2.7% of area.
set repair_area_weight 20

# Scan
set scan_chains    13
set chain_limit    1000

# Global route
# With two lanes a reader the setup repair at global route added 11,900
# buffers against -700 ps and left 56,992 gcell edges short of tracks
# instead of 21. With one lane and the return register the route has
# tracks to spare, and the repair there took the worst slack from -218.1
# to -180.9 ps with no edge short (runs 57 and 58).
set route_adjustments {M2 0.5 M3 0.3 M4 0.15 M5 0.1 M6 0.05}
set route_repair   {setup hold}

# Detailed route
# With two lanes the route does not converge in this outline: the quarter
# arrangement fell to about 15,000 to 21,000 violations in 11 to 12
# minutes and then by a few percent an iteration (runs 90 and 92), so the
# route stops after 20 minutes, with what is left listed as open.
set route_time_limit 1200
set lane_fences 0

# Far groups' return registers and the request queues in the centre's
# free band, in boxes this wide (Floorplan, section 3)
set return_fences 1
set return_fence_width 36.0

# Routed ECO
# No repair while the route leaves violations: the rounds' routes, five
# minutes each, left 43,038 violations where the detailed route had left
# 10,904, and setup at -835 ps (run 94)
set eco_repair     0
# Exact extraction in the rounds, and threshold swaps on the worst paths
# after them, which left the log 10 to 37 ps short on returns, request
# holds and the head from run to run (runs 67 and 69).
set eco_exact        1
set eco_setup_margin 2
set eco_vt_swap      3

# The scan enable tree is repaired again on the routed wires: sign-off read
# 142 pins over the slew limit on it, up to 458.4 ps (run 74)
set eco_case_ports   1
