# ----------------------------------------------------------------------
# global_route.tcl: global route with the clock trunks on M6 and M7
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/rules.tcl
source $flow_dir/scripts/clock_layers.tcl
open_stage 5_1_cts [list $slow_corner $fast_corner]

set block [ord::get_db_block]
open_clocked_session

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

# The router keeps every clock net that drives no register on the clock
# layers, which would put the 2,000 inner nets of the gated branches and
# their delay chains on M6 and M7 too. So the whole design is routed
# first with every layer open to the clock, and the trunk nets alone are
# routed again on M6 and M7. They are few, and their
# share of the upper layers' capacity is left out of the first pass.
lassign $route_layers route_low route_high
lassign $clock_trunk_layers trunk_low trunk_high
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route_low-$route_high -clock $route_low-$route_high

utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $grt_congestion_iterations \
    -congestion_report_file $report_dir/5_2_grt_congestion.rpt
set grt_output [utl::teeStringEnd]
regexp {Final congestion report:.*?\nTotal[^\n]*} $grt_output congestion_table

# Timing after the first pass, whose trunk routes stand on every layer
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
sta::redirect_file_end

# ======================================================================
# Clock trunks
# ======================================================================

# After the trunk pass the router holds only the trunk nets, so timing is
# not repaired on global-route parasitics: the trunk routes change the
# clock latencies, and repair waits for the extracted routed design.
apply_clock_trunk_layers
set trunk_nets [clock_trunk_nets]
set_routing_layers -signal $route_low-$route_high -clock $trunk_low-$trunk_high
set_nets_to_route [lmap net $trunk_nets { $net getName }]
global_route -allow_congestion -verbose -congestion_report_file $report_dir/5_2_grt_trunk_congestion.rpt

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} { incr unrouted }
}
if {$unrouted > 0} { error "$unrouted nets lost their guides in the trunk pass" }

set report [open $report_dir/5_2_grt_trunks.txt w]
set low_trunks [clock_trunk_guides_below $clock_pin_access_um]
puts $report "clock trunk guides below [lindex $clock_trunk_layers 0] longer than $clock_pin_access_um um: [llength $low_trunks]"
foreach item [lrange $low_trunks 0 49] { puts $report "  $item" }
close $report

global_connect
save_stage 5_2_grt
