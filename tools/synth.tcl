# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS

lassign $argv level out_dir threads
source flow/platform.cfg.tcl
source flow/$level.cfg.tcl

# Libraries, macros last
read_liberty -dont_use $dont_use_cells {*}[corner_libs SS] {*}$macro_libs
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
flow_source $rc_file
set_thread_count $threads

# Sources, package first
set packages [lsort [glob rtl/*_pkg.sv]]
set sources  [concat $packages [lsort [lsearch -all -inline -not -glob [glob rtl/*.sv] *_pkg.sv]]]
set rtl_options [list -top $level]
foreach box $hardened_blocks { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$sources

# Registers as written, for the rtl check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -per_port
set_reset_inputs rst_n

# Constraints, with the budget procedures of sign-off
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Clock gates of the RTL stay, also where an enable is constant
foreach gate [get_cells -quiet -hierarchical *u_icg] { set_dont_touch $gate }

synthesize -effort high -stages $out_dir/stages
report_results              > $out_dir/synth_results.txt
report_cell_usage -flat     > $out_dir/synth_cells.txt
report_design_area          > $out_dir/synth_area.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
