# ----------------------------------------------------------------------
# eco.tcl: timing and electrical repair on the extracted routed design
# ----------------------------------------------------------------------
#
# One round: the routed design is extracted, read with its parasitics at
# both corners, repaired (slew and capacitance, setup, then hold), the new
# and resized cells are legalized while every other cell stays where it
# is, the nets whose pins changed lose their wires, and the router routes
# them again beside the untouched routing.

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/rules.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_3_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_4_eco"}]
open_stage $eco_input [list $slow_corner $fast_corner]

set block [ord::get_db_block]
open_clocked_session

# ======================================================================
# Parasitics of the routed design
# ======================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$eco_input.spef
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/$eco_input.spef
}
write_timing_summary $report_dir/${eco_output}_before.txt [list $slow_corner $fast_corner]
puts [exec cat $report_dir/${eco_output}_before.txt]

# ======================================================================
# Repair
# ======================================================================

# Each instance's master and place, and each net's pins, before the
# repair: a net is routed again when its pins, or the cells behind them,
# changed or moved.
proc instance_key {inst} {
    return "[[$inst getMaster] getName]@[join [$inst getLocation] ,]@[$inst getOrient]"
}

proc net_key {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[instance_key $inst]"
    }
    return [lsort $pins]
}

set instances_before [dict create]
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [instance_key $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_key $net]
}

lassign $route_layers route_low route_high
set_routing_layers -signal $route_low-$route_high -clock $route_low-$route_high
global_route -start_incremental

repair_design -slew_margin $eco_slew_margin_percent -cap_margin $eco_cap_margin_percent
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_passes $repair_max_passes
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $hold_buffer_percent

# Only the new and the resized cells move: every other placed cell is
# locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq [instance_key $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $legalize_displacement_um
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne [instance_key $inst]} {
        incr changed_cells
    }
}

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_key $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
}
puts "eco: $changed_cells cells new, resized or moved; $rerouted nets to route again"
global_route -end_incremental

# A probe of the repair alone stops here (ECO_PROBE=1), with the worst
# paths on the extracted parasitics of the untouched nets; the changed
# nets have none until they are routed.
if {[info exists ::env(ECO_PROBE)] && $::env(ECO_PROBE)} {
    write_timing_summary $report_dir/${eco_output}_probe.txt [list $slow_corner $fast_corner]
    puts [exec cat $report_dir/${eco_output}_probe.txt]
    sta::redirect_file_begin $report_dir/${eco_output}_probe_timing.txt
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}
    sta::redirect_file_end
    save_stage ${eco_output}_probe
    exit
}

# ======================================================================
# Detailed route of the changed nets
# ======================================================================

set_thread_count $route_threads
set_routing_layers -signal $route_low-$route_high
detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
global_connect
save_stage $eco_output

# Timing on the placement estimate of the rerouted nets is not the final
# figure; 6_final extracts the routed result again.
set report [open $report_dir/${eco_output}_changes.txt w]
puts $report "cells new, resized or moved: $changed_cells"
puts $report "nets routed again: $rerouted"
puts $report "instances: [llength [$block getInsts]]"
close $report
