# ============================================================================
# cfe_top.cfg.tcl : top level settings by stage
# ============================================================================

# Synthesis
set hardened_blocks {cfe_log cfe_reader}

# Floorplan
# Derived in the floorplan document from the partitions' outlines. The
# channels beside the log are what the readers' outline leaves, 4.8 um:
# each lane bit's pins face each other on one track, so no lane wire
# turns there.
set die_width      1052.0
set die_height     210.4
set core_margin    1.08

# The partitions' heights are in the platform settings (partition_y),
# which the partitions' lane pins follow. The channel under the south
# readers (6.024 um) is where the records of all four readers climb from
# their pins to the top's south pins; flush with the edge, the top's
# first global route stood at 3,378% of capacity in the 1 um left.
set macro_halo     {1.0 1.0}

# Pin layers
set pin_layers_h   {M4 M6}
# Vertical pins on M7 alone: the south pins lie under the readers, whose
# views block M1 to M6, and on M5 the top's first global route could reach
# them only through the 1 um between a reader and the die edge (4,964% of
# capacity there).
set pin_layers_v   {M7}

# Power grid
set grid_top_layer M7

# Placement
set place_density  0.60
set routing_layers M2-M7
# The clock nets keep to M4 to M7. Left free, the global route put 84% of
# the tree's wire on M1 to M4, whose resistance is several times the M5
# that the tree was built for, so the branches to the readers read up to
# 50 ps a stage slower there, and hold repair at global route put 12,915
# buffers on the returns and the south records (run 37).
set clock_layers   M4-M7

# Record drivers
# Each north reader, followed by the south reader whose outline its
# records and credits cross on M7
set record_drivers {u_reader0 u_reader1 u_reader2 u_reader3}

# Repair scope
# The log's returns, request inputs, hold outputs and reset input miss
# inside the log: its view gives a return 593 ps and a hold output 950 ps
# after its clock pin and asks 258 ps of setup at a request pin, and its
# own run reads -124.9 ps from rst_n to the far groups' reset registers
# (run 32). No top cell can mend them, and the top's setup repair spent
# itself on them and left the configuration bus 122 ps short at placement,
# so its sessions leave those paths out. Sign-off and every report still
# time them.
set repair_skip_through {u_log/ret_* u_log/req_* u_log/rst_n}

# Repair at global route
# Setup only, within the repair scope above, and on the routed wires again
# in the ECO. Without that scope the setup repair there chased the log's
# returns, whose views need a period of 1,044 ps, and resized 6,855 cells
# and added buffers in the channels (run 38). Hold is repaired on the
# router's wires instead (eco_hold): hold repair at global route added
# 6,557 buffers for 234 ends that missed by at most 7.5 ps, and took the
# global route from 1,375 to 12,158 gcell edges short of tracks; the router
# then left 15,441 violations and 33 nets unrouted (run 39).
set route_repair   {setup}
set eco_hold       1
# The rounds, and the hold repair after them, aim at 6 ps of setup. The
# chip's credit inputs into the readers hold a window of about 12 ps
# between setup and hold at the slow and fast corners, and sign-off read
# the top's setup 3.2 ps worse than the flow (run 82, +15.3 against +18.5
# ps) and its chip inputs' hold up to 4 ps worse (run 51). At 8 ps the
# credit inputs kept +9.6 ps of setup and +2.6 ps of hold in the flow.
set eco_setup_margin 6
# Port buffers that the setup repairs took out come back in the ECO. Hold
# buffers had stood in for them at every input until the log's clock feed
# (run 111), which left in_data[243] and in_data[562] straight on logic.
set eco_port_buffers 1
# Threshold swaps on the last few ends short of setup, within the scope
set eco_vt_swap    3
# No design rule repair there either: on the global routes it found 3,317
# long wires and 7,477 nets into or over the blocks, added 10,405 buffers,
# and took the route from 1,375 to 11,846 gcell edges short (run 40).
set route_design_repair 0

# Scan, partitions' chains pass through top ports
set scan_chains    2
set chain_limit    1000
set scan_first_own 93

# Hold repair
# The top's own cells are few, and hold at its chip inputs takes about
# five buffers a bit at the clock tree stage (2,735 in run 41), so the
# repairs may add as many buffers as the top has cells.
set hold_buffer_percent 100
# Sign-off reads hold at the chip inputs up to 4 ps worse than the flow:
# it counts their budget from the input register nearest the mean arrival
# at the fast corner, 58 ps before the farthest (in_data[295], -3.9 ps on
# run 51 against +3.7 ps in the flow), so the top keeps a margin of 10 ps.
set hold_margin 10

# Clock feeds
# Each level counts its port budgets from the mean clock arrival at its
# own registers, which lies 557 ps behind the log's pin at the slow corner
# and 211 ps behind a reader's (runs 100 and 109). The tree builder
# balances a partition by its latest register instead, 751 ps into the
# log, so it clocked the log about 150 ps ahead of the readers' and the
# top's mean, and the top took 5,287 hold buffers on the log's returns in
# the east channel (run 110). The log is therefore fed from the trunk by a
# chain of its own that meets the top's mean at the slow corner.
set clock_fed_blocks  {u_log}
set clock_feed_buffer BUFx4_ASAP7_75t_L

# Clock trunk
# Buffer places (um) along the north band, from the west pin to above the
# log's clock pin, where the log's feed and the balanced tree to the top's
# registers and the readers both start. Ended at the die centre instead,
# the trunk left the log's feed 155 um to run back, and the common delay
# that the feed then called for put the top's mean arrival 215 ps later
# at the tree stage (run 113).
set trunk_points {{60 202.5} {150 202.5} {240 202.5} {330 202.5}}

# Detailed route
# Stopped after 25 minutes, so that CI stays within its time with the
# log's 40 minutes before it; what is left stays open.
set route_time_limit 1500
