# ----------------------------------------------------------------------
# eco_route.tcl: cell ECO on the routed final database
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/rules.tcl
source $flow_dir/scripts/eco_round.tcl
set eco_input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_final"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "6_1_eco"}]
set eco_route  [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "1"}]

# Elapsed time and peak memory of each step
set step_start [clock milliseconds]
proc step_done {name} {
    global step_start
    set now [clock milliseconds]
    regexp -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak_kb
    puts [format "eco step %-28s %8.1f s  peak %6.2f GB" $name [expr {($now - $step_start) / 1000.0}] \
        [expr {$peak_kb / 1048576.0}]]
    set step_start $now
}

open_stage $eco_input [list $slow_corner $fast_corner]
set block [ord::get_db_block]
open_clocked_session
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/$eco_input.spef
}
step_done "read database and SPEF"

remove_fillers
step_done "remove fillers"

# ======================================================================
# Incremental global route
# ======================================================================

lassign $route_layers route_low route_high
set_routing_layers -signal $route_low-$route_high -clock $route_low-$route_high
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set snapshot [eco_snapshot]
global_route -start_incremental
step_done "global route start"

# ======================================================================
# Edits
# ======================================================================

# Hold buffers on the worst failing endpoints at the fast corner
set eco_hold_endpoints 20
set eco_hold_buffer    BUFx2_ASAP7_75t_L
set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count $eco_hold_endpoints \
               -endpoint_path_count 1 -scenes $fast_corner]
set index 0
foreach path $paths {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint direction] ne "input"} continue
    incr index
    puts [format "eco: hold buffer %2d on %s, slack %.1f ps" $index [get_full_name $endpoint] [get_property $path slack]]
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins $endpoint \
        -buffer_name eco_hold_$index -net_name eco_hold_${index}_net
}
puts "eco: $index hold buffers inserted"

# Slew on the record slots' enable net (0.445 ns at SS, run 11)
set slew_net    net9015
set slew_master BUFx16f_ASAP7_75t_L
foreach iterm [[$block findNet $slew_net] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
        puts "eco: $driver [[[$iterm getInst] getMaster] getName] to $slew_master"
        replace_cell [get_cells $driver] [lindex [get_lib_cells */$slew_master] 0]
    }
}
step_done "edits"

eco_legalize $snapshot
step_done "legalize changed cells"

# The detailed router keeps a net's old wire unless it is removed.
set changed_nets [eco_changed_nets $snapshot]
set destroyed 0
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [llength [eco_changed_instances $snapshot]] cells new, resized or moved;\
      [llength $changed_nets] nets changed, $destroyed wires removed"
step_done "remove changed wires"

# Guides of the changed nets before and after the incremental route
proc guide_key {net} {
    lsort [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}
set guides_before [dict create]
foreach net $changed_nets {
    dict set guides_before [$net getName] [guide_key $net]
}

global_route -end_incremental -verbose -congestion_report_file $report_dir/${eco_output}_congestion.rpt
step_done "global route end"

set report [open $report_dir/${eco_output}_nets.txt w]
puts $report [format "%-50s %5s %14s %14s" net pins "guides before" "guides after"]
set rerouted 0
foreach net $changed_nets {
    set before [dict get $guides_before [$net getName]]
    set after [guide_key $net]
    puts $report [format "%-50s %5d %14d %14d%s" [$net getName] [llength [$net getITerms]] \
        [llength $before] [llength $after] [expr {$before eq $after ? "  unchanged" : ""}]]
    if {$before ne $after} { incr rerouted }
}
close $report
puts "eco: $rerouted of [llength $changed_nets] changed nets have new guides"

# ======================================================================
# Detailed route and fill
# ======================================================================

# Only with ECO_ROUTE=1: the detailed route of this design peaked at
# 47 GB (run 11), and a second call in run 08 ran pin access and track
# assignment on every net.
if {!$eco_route} {
    puts "eco: ECO_ROUTE is not 1, so the detailed route and fill are left out and nothing is saved"
    exit
}

set_thread_count $route_threads
detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -droute_end_iter $route_end_iteration \
    -save_guide_updates -verbose 1
step_done "detailed route"

filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage $eco_output
