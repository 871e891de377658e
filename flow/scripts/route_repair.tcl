# ----------------------------------------------------------------------
# route_repair.tcl: repair on the global-route parasitics
# ----------------------------------------------------------------------
#
# The router routes the whole design again whenever it is called, even in
# the session of an earlier route: a second call after 39 hold buffers on
# a small design ran pin access and track assignment on every net (run 08
# probe). A repair after detailed routing therefore costs a second full
# route, 1 hour 40 minutes and 48 GB here. The repair that needs new cells
# runs before the route instead, in a stage of its own on the guides of
# 5_2_grt, whose clock trunks stand on their final layers (in the
# global-route session the router holds only the trunk nets by then, and
# repair crashed, run 05). After the route, the ECO stage swaps masters
# (eco.tcl) and the ECO route stage adds the last hold buffers and slew
# repairs and routes again (eco_route.tcl).

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/rules.tcl
source $flow_dir/scripts/eco_round.tcl
source $flow_dir/scripts/clock_balance.tcl
# One hold round. SRAM input pins lost 20 to 30 ps of hold at FF from this
# estimate to the extracted route (run 11), more than other endpoints, so
# their clock pins get a larger hold uncertainty for the repair only.
proc repair_hold_round {} {
    global route_macro_hold_uncertainty_ps route_hold_margin_ps hold_buffer_percent
    foreach iterm [macro_clock_pins] {
        set_clock_uncertainty -hold $route_macro_hold_uncertainty_ps [sta_pin $iterm]
    }
    time_reset_hold
    repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent $hold_buffer_percent
    untime_reset_hold
    foreach iterm [macro_clock_pins] {
        unset_clock_uncertainty -hold [sta_pin $iterm]
    }
}

open_stage 5_2_grt [list $slow_corner $fast_corner]
set block [ord::get_db_block]
open_clocked_session
lassign $route_layers route_low route_high

# ======================================================================
# Slew, capacitance and hold repair on the global-route parasitics
# ======================================================================

estimate_parasitics -global_routing
write_timing_summary $report_dir/5_3_route_before_repair.txt [list $slow_corner $fast_corner]
puts [exec cat $report_dir/5_3_route_before_repair.txt]

set snapshot [eco_snapshot]
set_routing_layers -signal $route_low-$route_high -clock $route_low-$route_high
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# Setup is left to the clock-tree stage and to the ECO stage. On run 08's
# global route, setup repair took the worst slack from -151.4 ps at a
# clock-gate enable to -262.0 ps at a frame-buffer SRAM data pin, whose
# rerouted nets crossed the crowded channels.
repair_design -slew_margin $route_slew_margin_percent -cap_margin $route_cap_margin_percent

repair_hold_round

# Nets whose wire takes a load over the derated slew limit are split last.
# The split edits the database outside the resizer, whose repairs would
# stop on the stale parasitics after it (EST-0104).
set load_slew_limit [expr {$max_transition_ps * (1 - $route_load_slew_margin_percent / 100.0)}]
set split_nets [split_slow_nets $load_slew_limit $load_slew_group_size $load_slew_buffer \
                    $report_dir/5_3_route_load_slew.txt]
puts "route repair: $split_nets nets split for load slew"
eco_legalize $snapshot
set changed_cells [llength [eco_changed_instances $snapshot]]
set changed_nets [llength [eco_changed_nets $snapshot]]
global_route -end_incremental -congestion_report_file $report_dir/5_3_route_first_congestion.rpt
puts "route repair: $changed_cells cells new, resized or moved; $changed_nets nets changed"

# Legalizing the repair's buffers moved 66,869 cells by up to 17.1 um in
# run 13, and the incremental route that followed gave other wires: hold at
# FF went from the repair's margin of +10 ps to -10.87 ps on this estimate
# and to -15.3 ps at sign-off, on 237 endpoints whose setup slack at SS
# was 150 ps or more. A second hold round on the legal placement and its
# routes repairs that drift; its few buffers move few cells.
estimate_parasitics -global_routing
write_timing_summary $report_dir/5_3_route_first_round.txt [list $slow_corner $fast_corner]
puts [exec cat $report_dir/5_3_route_first_round.txt]
set second_snapshot [eco_snapshot]
global_route -start_incremental
repair_hold_round
eco_legalize $second_snapshot
set second_cells [llength [eco_changed_instances $second_snapshot]]
global_route -end_incremental -congestion_report_file $report_dir/5_3_route_repair_congestion.rpt
puts "route repair, second hold round: $second_cells cells new, resized or moved"

estimate_parasitics -global_routing
write_timing_summary $report_dir/5_3_route_after_repair.txt [list $slow_corner $fast_corner]
puts [exec cat $report_dir/5_3_route_after_repair.txt]
sta::redirect_file_begin $report_dir/5_3_route_repair_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded
sta::redirect_file_end

set report [open $report_dir/5_3_route_repair.txt w]
puts $report "cells new, resized or moved: $changed_cells"
puts $report "nets changed: $changed_nets"
puts $report "second hold round, cells new, resized or moved: $second_cells"
puts $report "instances: [llength [$block getInsts]]"
close $report
global_connect
save_stage 5_3_route_repair

