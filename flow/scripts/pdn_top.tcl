# ============================================================================
# pdn_top.tcl : top grid, M1 to M7 over the partitions' M6 pins
# ============================================================================

# Own cells of the north band and the channels
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 straps stand at the log's heights, so that the lane wires in the
# channels beside it meet no strap that the lane pins do not already keep
# clear of
set m6_top_offset [expr {[dict get $partition_y u_log] + [dict get $partitions cfe_log core_margin] \
  + [dict get $partitions cfe_log m6_offset] - $core_margin}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_top_offset
# M7 is the top's last supply layer, so its straps carry the supply pins
# and run over the partitions as well. They stand at 5.4 um everywhere,
# twice the density that the top's own cells need, because each
# partition's whole current passes the V6 cuts where they cross its M6
# pins: at 10.8 um those cuts alone dropped up to 12 mV over the log (the
# own static drop check, with the partitions' power spread over their
# area). The straps are 0.608 um wide: the deck allows M7 no wider than
# 0.640 um (M7.W.2) and no even multiple of 0.032 um (M7.W.3), and straps
# of 0.884 um broke the first 491 times in the top's sign-off drc on run
# 82. At an offset of 2.0 um a VSS strap stood 0.19 um inside the west
# readers' east edge, and its V6 cuts and M6 ends broke spacing with the
# readers' M6 pin wires; at 3.1 um every pair stands 1.3 um or
# more from each edge of the two side channels.
add_pdn_stripe -grid core -layer M7 -width 0.608 -spacing 0.256 -pitch 5.4 -offset 3.1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart, under the deck's 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions join the M7 straps above them from their M6 supply pins
define_pdn_grid -name partitions -macro -cells {cfe_log cfe_reader} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
