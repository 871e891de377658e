# ----------------------------------------------------------------------
# global_route.tcl: global route, antenna check and repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/rules.tcl
source $flow_dir/scripts/clock_layers.tcl
open_stage 5_1_cts [list $slow_corner $fast_corner]

set block [ord::get_db_block]
set_parasitics
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_mode_sdc func
set_dont_use $synth_dont_use
apply_placement_padding

# ======================================================================
# Global route
# ======================================================================

# The tree builder gives the root net of every branch double spacing. In
# the peak queue, where 72 branch roots meet, the router then gave up the
# rule one net at a time, with ten congestion iterations for each, and
# had not finished after half an hour. The rule is taken off beforehand.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "non-default rules taken off $ndr_nets clock nets"

lassign $route_layers route_low route_high
set_routing_layers -signal $route_low-$route_high
apply_clock_trunk_layers
set_global_routing_layer_adjustment $route_low-$route_high $grt_layer_adjustment

utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $grt_congestion_iterations \
    -congestion_report_file $report_dir/5_2_grt_congestion.rpt
set grt_output [utl::teeStringEnd]
regexp {Final congestion report:.*?\nTotal[^\n]*} $grt_output congestion_table

set report [open $report_dir/5_2_grt_trunks.txt w]
set low_trunks [clock_trunk_guides_below $clock_pin_access_um]
puts $report "clock trunk guides below [lindex $clock_trunk_layers 0] longer than $clock_pin_access_um um: [llength $low_trunks]"
foreach item [lrange $low_trunks 0 49] { puts $report "  $item" }
close $report

# ======================================================================
# Timing repair on global-route parasitics
# ======================================================================

estimate_parasitics -global_routing
write_timing_summary $report_dir/5_2_grt_before_repair.txt [list $slow_corner $fast_corner]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes $repair_max_passes
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
check_placement -verbose

# ======================================================================
# Antennas
# ======================================================================

# The kit's technology LEF states no antenna rules, so the check finds
# nothing to repair; it stays in the flow for the record.
check_antennas -report_file $report_dir/5_2_grt_antennas.txt

global_connect
save_stage 5_2_grt

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -global_routing
write_timing_summary $report_dir/5_2_grt_summary.txt [list $slow_corner $fast_corner]
set summary [open $report_dir/5_2_grt_summary.txt a]
puts $summary ""
puts $summary $congestion_table
close $summary
puts [exec cat $report_dir/5_2_grt_summary.txt]

sta::redirect_file_begin $report_dir/5_2_grt_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
