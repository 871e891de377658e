# ----------------------------------------------------------------------
# cts.tcl: clock tree, scan chains and timing repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/rules.tcl
source $flow_dir/scripts/clock_balance.tcl
source $flow_dir/scripts/scan_chains.tcl
source $flow_dir/scripts/clock_layers.tcl
open_stage 4_place [list $slow_corner $fast_corner]

set block [ord::get_db_block]
set_parasitics
read_mode_sdc func
set_dont_use $synth_dont_use
apply_placement_padding

# ======================================================================
# Clock tree
# ======================================================================

# Clock gates of the SRAMs go beside the SRAM clock pins first, so that
# the tree reaches them there (clock_balance.tcl).
set report [open $report_dir/cts_macro_gates.txt w]
if {[place_macro_gates $report] > 0} {
    detailed_placement -max_displacement $legalize_displacement_um
}
close $report
puts [exec cat $report_dir/cts_macro_gates.txt]

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter_um \
    -repair_clock_nets -dont_use_dummy_load

# The tree builder puts a buffer at the centre of its sinks, which can be
# deep inside the via keep-out, beyond the legalizer's default reach.
detailed_placement -max_displacement $legalize_displacement_um

# Branch balancing
set_propagated_clock [all_clocks]
set report [open $report_dir/cts_balance.txt w]
balance_clock_branches $clock_delay_cell $clock_delay_step_ps $clock_balance_tolerance_ps $clock_balance_passes $report
balance_macro_clocks $clock_delay_cell $clock_delay_step_ps $clock_balance_tolerance_ps $macro_balance_passes $report
puts $report "trunk nets with registers split: [separate_trunk_registers $clock_delay_cell]"
close $report

# ======================================================================
# Scan chains and port buffers
# ======================================================================

stitch_scan_chains $core_scan_chains $report_dir/scan_chains.txt
puts [exec cat $report_dir/scan_chains.txt]
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement -max_displacement $legalize_displacement_um

# Delay chains on the trunk abut their gates, so that no chain net needs
# a wire below the trunk layers beyond pin access
set report [open $report_dir/cts_chains.txt w]
pack_trunk_chains $chain_search_rows $chain_max_move_um $report
close $report
puts [exec cat $report_dir/cts_chains.txt]

# The port budgets count from the mean clock arrival at the registers,
# so the constraints are read again once the tree stands.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_mode_sdc func
estimate_parasitics -placement

# report_clock_skew fails when given -clocks in this release, so it
# reports every clock.
proc clock_report {file} {
    sta::redirect_file_begin $file
    report_clock_skew -setup
    report_clock_skew -hold
    report_clock_latency
    sta::redirect_file_end
}
clock_report $report_dir/cts_clock_before_repair.txt

# ======================================================================
# Timing repair
# ======================================================================

set report [open $report_dir/cts_branch_registers.txt w]
puts $report "registers moved off branch nets: [separate_branch_registers $clock_delay_cell]"
close $report
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes $repair_max_passes
time_reset_hold
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
untime_reset_hold
detailed_placement -max_displacement $legalize_displacement_um
optimize_mirroring
check_placement -verbose

global_connect
save_stage 5_1_cts

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
clock_report $report_dir/cts_clock.txt

write_timing_summary $report_dir/cts_summary.txt [list $slow_corner $fast_corner]
puts [exec cat $report_dir/cts_summary.txt]

sta::redirect_file_begin $report_dir/cts_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
