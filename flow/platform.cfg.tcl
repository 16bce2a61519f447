# ============================================================================
# platform.cfg.tcl : ASAP7 views shared by every level and stage
# ============================================================================

# Kit folders
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# Threshold flavours, first one gives flops and clock buffers
set vt_list {R L SL}

# Standard-cell Liberty by corner
proc corner_libs {corner} {
  global lib_dir vt_list
  set files {}
  foreach vt $vt_list {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib*]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return $files
}

# SRAM macros, typical view only
set macro_names {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set macro_libs  [lmap name $macro_names { string cat $lib_dir/$name.lib }]
set macro_lefs  [lmap name $macro_names { string cat $lef_dir/$name.lef }]

# Physical views
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_list { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set rc_file   $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_file $platform_dir/openRoad/make_tracks.tcl

# Partitions as the top holds them
# Outline (um), core margin and the centre of the first M6 supply strap
# above the core's edge, then every m6_pitch, strap pairs 0.384 um apart
# and 0.288 um wide. The top places each partition's lower edge on a
# multiple of 0.192 um, the common pitch of the M4 (0.048) and M6 (0.064)
# tracks, so that a partition's tracks continue the top's and a lane pin
# of the log and the reader pin that it serves stand on one top track.
set partitions {
  cfe_log    {width 615.44 height 190.08 core_margin 1.08 m6_offset 0.513}
  cfe_reader {width 212.382 height 95.04 core_margin 1.08 m6_offset 2.9}
}
set m6_pitch     10.8
set track_period 0.192
# Lower edges in the top: the log 0.072 um above the top's core edge,
# the south readers 6.024 um above it and the north readers a channel of
# 6.144 um above the south ones
set partition_y {u_log 1.152 u_reader0 108.288 u_reader1 7.104 u_reader2 108.288 u_reader3 7.104}

# Cells kept out of every netlist
# DFFHQx4 has no scan twin, the xp and x1p sizes crowd pins, and scan
# flops come in only by the swap after the floorplan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC*}

# SLVT share of the logic cells in the base revision, and the cells that
# steps use once it is reached
set slvt_cap        0.22
set layout_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_max_skew    25
set sram_clock_buffer BUFx8_ASAP7_75t_L
set port_buffer_cell BUFx2_ASAP7_75t_R

# Repair margins behind the tree, in ps
set setup_margin      28
set hold_margin       5

# Global route capacity held back per layer
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# Detailed route, seconds after which a route that does not converge stops
set route_time_limit 3600

# Site, taps and fillers
set site        asap7sc7p5t
set row_height  0.27
set tap_cell    TAPCELL_ASAP7_75t_R
set tap_distance 25

# Fillers of every flavour, since a row takes those of its neighbours'
# implant. They go in after routing, so decap cells, whose M1 the router
# would have to avoid, are left out.
set filler_cells {}
foreach vt $vt_list {
  foreach size {FILLERxp5 FILLER} {
    lappend filler_cells ${size}_ASAP7_75t_$vt
  }
}

# Scan
set plain_flop  DFFHQNx1_ASAP7_75t_R
set scan_flop_of {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
