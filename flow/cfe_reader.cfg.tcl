# ============================================================================
# cfe_reader.cfg.tcl : reader partition settings by stage
# ============================================================================

# Synthesis
set hardened_blocks {}

# Floorplan
# Derived in the floorplan document from the synthesized cell area.
set die_width      [dict get $partitions cfe_reader width]
set die_height     [dict get $partitions cfe_reader height]
set core_margin    1.08
set macro_halo     {1.0 1.0}
set pin_channel    10.0
set back_gap       1.0

# Pin layers
set pin_layers_h   {M4 M6}
set pin_layers_v   {M5}

# Power grid
set grid_top_layer M6
# The nine strap pairs stand 2.9 um from the core's top and bottom edges.
# With the first pair at 0.513 um, the cells along the top edge were 5.7
# um from the last pair, and the static drop there was 0.89% against 0.8%.
set m6_offset      [dict get $partitions cfe_reader m6_offset]
# M5 straps at 5.4 um dropped 0.85% on VSS once the map macros' clock and
# the output arbitration changed, with the worst rows beside the macros
# and at the port buffers on the east edge; at 2.7 um, the log's pitch,
# they keep the reader inside its 0.8%.
set m5_pitch       2.7
set m5_width_macro 0.12

# Placement
set place_density  0.66
set routing_layers M2-M6

# Clock tree
# The map macros' read data decides the output arbitration and every
# subscriber's cursors in the same cycle. Hung on the register tree's leaf
# nets, the macros were clocked about 57 ps after the mean register; two
# levels further up they are clocked some 20 ps ahead of it.
set sram_clock_lift 2

# Scan
set scan_chains    20
set chain_limit    1000

# Timing ECO on the routed database
# Every net is priced exactly. The rounds and the steps around them aim at
# 8 ps: the rounds judge the port budgets from the reference register
# chosen before extraction, and the final stage, which chooses it again,
# read the reader 2.4 ps worse, and sign-off 2.4 ps worse again (run 30).
# The returns that miss carry up to three hold buffers from earlier stages
# and keep 17 ps or more of hold at the fast corner on routed wires: each
# loses its last hold buffer where 16 ps are left. The cells on the paths
# still short then take their SLVT twins.
set eco_port_buffers 1
set eco_exact        1
set eco_setup_margin 8
set eco_trim_hold    16
set eco_vt_swap      3
# The swaps move the register that the port budgets count from, so the
# rounds are taken once more after them (eco_close_round)
set eco_close_round  1

# The scan enable tree is repaired again on the routed wires
set eco_case_ports   1
