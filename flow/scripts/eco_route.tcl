# ----------------------------------------------------------------------
# eco_route.tcl: setup, hold and slew ECO on the routed database, routed again
# ----------------------------------------------------------------------
#
# The last hold and slew misses show only on the extracted route: run 13
# ended with hold at -15.3 ps at FF on 237 endpoints and 59 to 95 pins over
# the slew limit, after the threshold-voltage swaps of the ECO stage. This
# stage reads the swapped database (5_4_eco) with the parasitics that the
# ECO stage extracted, and on an incremental global route
#
#   - gives the slowest stage of each path under the setup margin at the
#     slow corner a stronger master, and its endpoint flop an SLVT twin,
#   - puts a hold buffer in front of each endpoint that misses the hold
#     margin at the fast or the slow corner, where the setup slack at the
#     slow corner leaves room for it, in rounds until none is left,
#   - splits each net that drives more loads than a group over the derated
#     slew limit (rules.tcl, split_slow_nets), and gives a stronger master
#     of the same function to the driver of each other such net,
#   - takes again each net that the first route left with a violation,
#
# then legalizes the new and resized cells alone, removes the wires of the
# changed nets, and routes again. The installed detailed router has no
# incremental mode: it reruns pin access and a first pass over the whole
# die (runs/r13_release.rst, section 4), about as long as the first route's
# first pass. With nothing to change, the database is saved as it came.

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/rules.tcl
source $flow_dir/scripts/eco_round.tcl
set eco_input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_4_eco"}]
set eco_spef   [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "5_3_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_5_eco_route"}]
set eco_threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : $route_threads}]

# Elapsed time and peak memory of each step
set step_start [clock milliseconds]
proc step_done {name} {
    global step_start
    set now [clock milliseconds]
    regexp -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak_kb
    puts [format "eco route step %-26s %8.1f s  peak %6.2f GB" $name [expr {($now - $step_start) / 1000.0}] \
        [expr {$peak_kb / 1048576.0}]]
    set step_start $now
}

open_stage $eco_input [list $slow_corner $fast_corner]
set block [ord::get_db_block]
open_clocked_session
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/$eco_spef.spef
}
write_timing_summary $report_dir/${eco_output}_before.txt [list $slow_corner $fast_corner]
puts [exec cat $report_dir/${eco_output}_before.txt]
step_done "read database and SPEF"

lassign $route_layers route_low route_high
set_routing_layers -signal $route_low-$route_high -clock $route_low-$route_high
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set snapshot [eco_snapshot]
global_route -start_incremental
step_done "global route start"

set report [open $report_dir/${eco_output}_changes.txt w]

# ======================================================================
# Setup
# ======================================================================

# A stronger master of the same function and flavour: the next drive
# strength up that the kit has, by the number after the x in its name
proc stronger_master {master_name} {
    if {![regexp {^([A-Z0-9]+)x([0-9p]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> base drive suffix flavour]} {
        return ""
    }
    set current [string map {p .} $drive]
    set best ""
    set best_drive 1e9
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^${base}x(\[0-9p\]+)f?_${flavour}\$" $name -> other]} continue
            set value [string map {p .} $other]
            if {$value > $current && $value < $best_drive} {
                set best $name
                set best_drive $value
            }
        }
    }
    return $best
}

# The ECO stage's swaps leave the paths whose cells are SLVT already (run
# 16: -3.8 ps at SS on a ring bank's accumulate path, behind a BUFx5 of 37
# loads). Each round takes the endpoints under the setup margin at the slow
# corner. On each such path the data-path cell with the longest delay of
# those the kit has a stronger master for gets that master, and the
# endpoint flop, if LVT, its SLVT twin (a shorter setup time) when its own
# hold slack at either corner stays above the hold guard. Cells are resized
# in place; the legalization below moves them where they overlap.
set setup_resized 0
set setup_swapped 0
set setup_round 0
set setup_hold_guard 10.0
while {$setup_round < $eco_route_setup_rounds} {
    incr setup_round
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                   -slack_max $eco_route_setup_margin_ps -scenes $slow_corner]
    # Paths are read in full before the first change, which invalidates them
    set upsize [dict create]
    set flops  [dict create]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set in_data 0
        set previous ""
        set stages {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            set arrival [get_property $point arrival]
            if {$name eq $start} { set in_data 1 }
            if {$in_data && $previous ne "" && [get_property $pin direction] eq "output"} {
                lappend stages [list [expr {$arrival - $previous}] [get_full_name [get_cells -of_objects $pin]]]
            }
            set previous $arrival
        }
        # The slowest stage that the kit has a stronger master for: run 19's
        # round 2 stopped on a path whose slowest stage, an OA222x2, has none
        # while its launch flop and buffers did
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            set inst [$block findInst [lindex $stage 1]]
            if {$inst eq "NULL" || [$inst isBlock]} continue
            if {[stronger_master [[$inst getMaster] getName]] eq ""} continue
            dict set upsize [lindex $stage 1] 1
            break
        }
        set end_pin [get_property $path endpoint]
        if {[get_property $end_pin direction] eq "input"} {
            dict set flops [get_full_name [get_cells -of_objects $end_pin]] [get_full_name $end_pin]
        }
    }
    set round_changes 0
    foreach inst_name [dict keys $upsize] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst isBlock]} continue
        set new [stronger_master [[$inst getMaster] getName]]
        if {$new eq ""} continue
        replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$new] 0]
        incr setup_resized
        incr round_changes
    }
    dict for {inst_name pin_name} $flops {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst isBlock]} continue
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $master]} continue
        set twin [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}]
        if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
        set hold_slack [get_property [get_pins $pin_name] slack_min]
        if {$hold_slack ne "" && $hold_slack < $setup_hold_guard} continue
        replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$twin] 0]
        incr setup_swapped
        incr round_changes
    }
    puts $report [format "setup round %d: %d endpoints under %.1f ps at %s, %d cells resized or swapped" \
                      $setup_round [llength $paths] $eco_route_setup_margin_ps $slow_corner $round_changes]
    if {$round_changes == 0} break
}
sta::find_timing -full_update
set setup_left [llength [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                             -slack_max $eco_route_setup_margin_ps -scenes $slow_corner]]
puts $report "setup: $setup_resized cells given a stronger master, $setup_swapped endpoint flops to SLVT; endpoints still under the margin: $setup_left"
step_done "setup"

# ======================================================================
# Hold buffers at the endpoints
# ======================================================================

# One buffer a round in front of each failing endpoint pin delays that
# endpoint alone. An endpoint is left when its setup slack at the slow
# corner is under the guard, which a buffer's delay there (about 25 ps
# with its wire) must not use up.
set eco_hold_cell        BUFx2_ASAP7_75t_L
set eco_hold_rounds      8
set eco_hold_setup_guard 60.0
set hold_buffers 0
set hold_left {}
set eco_route_search_margin_ps [expr {max($eco_route_hold_margin_ps, $eco_route_port_hold_margin_ps)}]
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set endpoints [dict create]
    foreach corner [list $fast_corner $slow_corner] {
        foreach path [find_timing_paths -path_delay min -slack_max $eco_route_search_margin_ps \
                          -group_path_count 5000 -endpoint_path_count 1 -scenes $corner] {
            set pin [get_property $path endpoint]
            if {[get_property $pin direction] ne "input"} continue
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            # A path from an input port (a port's name has no hierarchy
            # separator) is held to the larger port margin
            set start [get_full_name [get_property $path startpoint]]
            set margin [expr {[string first / $start] < 0 ? $eco_route_port_hold_margin_ps : $eco_route_hold_margin_ps}]
            if {$slack >= $margin} continue
            if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
                dict set endpoints $name $slack
            }
        }
    }
    set added 0
    set hold_left {}
    dict for {name slack} $endpoints {
        set pin [get_pins $name]
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack ne "" && $setup_slack < $eco_hold_setup_guard} {
            lappend hold_left [format "%s hold %.1f ps, setup %.1f ps" $name $slack $setup_slack]
            continue
        }
        incr hold_buffers
        insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin \
            -buffer_name eco_hold_$hold_buffers -net_name eco_hold_${hold_buffers}_net
        incr added
    }
    puts $report [format "hold round %d: %d endpoints under %.1f ps (%.1f ps from ports), %d buffers added, %d left for setup" \
                      $round [dict size $endpoints] $eco_route_hold_margin_ps $eco_route_port_hold_margin_ps \
                      $added [llength $hold_left]]
    if {$added == 0} break
}
foreach line $hold_left {
    puts $report "hold left: $line"
}
set hold_open [llength [find_timing_paths -path_delay min -slack_max $eco_route_hold_margin_ps \
                            -group_path_count 5000 -endpoint_path_count 1]]
puts $report "hold buffers: $hold_buffers; endpoints still under the margin: $hold_open"

step_done "hold buffers"

# ======================================================================
# Slew
# ======================================================================

set slew_limit [expr {$max_transition_ps * (1 - $eco_slew_margin_percent / 100.0)}]
set split_nets [split_slow_nets $slew_limit $load_slew_group_size $load_slew_buffer \
                    $report_dir/${eco_output}_load_slew.txt]
puts $report "slew: $split_nets nets split into groups of $load_slew_group_size loads"
set resized 0
set slew_nets [dict create]
foreach pin [load_slew_violators $slew_limit] {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $slew_nets [$net getName]]} continue
    dict set slew_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set old [[$inst getMaster] getName]
        set new [stronger_master $old]
        if {$new eq ""} {
            puts $report "slew left: $pin, driver [$inst getName] $old has no stronger master"
            continue
        }
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$new] 0]
        incr resized
        puts $report "slew: [$inst getName] $old to $new for $pin"
    }
}
puts $report "slew: $resized drivers given a stronger master"
step_done "slew"

# ======================================================================
# Legalize, route again
# ======================================================================

# ======================================================================
# Nets that the first route left with violations
# ======================================================================

# Run 14's route ended with one short of an M3 wire against the via
# keep-out's obstructions. Such nets lose their wires and are reconnected
# at one pin, which marks them for the incremental global route, so both
# routers take them again.
set violation_nets [dict create]
set drc_report $report_dir/5_3_route_drc.rpt
if {![file exists $drc_report]} { error "eco route: no router report $drc_report" }
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set violation_nets $name 1
    }
}
close $channel
set rerouted_nets {}
foreach name [dict keys $violation_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco route: net $name of the router report is not in the database" }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
    lappend rerouted_nets $net
}
puts $report "nets with router violations taken again: [llength $rerouted_nets] ([join [dict keys $violation_nets] {, }])"

set changed_cells [eco_changed_instances $snapshot]
if {[llength $changed_cells] == 0 && [llength $rerouted_nets] == 0} {
    puts $report "no cell changed: the database is saved as it came"
    close $report
    global_route -end_incremental
    save_stage $eco_output
    exit
}

eco_legalize $snapshot
step_done "legalize changed cells"

# The detailed router keeps a net's old wire unless it is removed. The
# nets of the cells beside a new, resized or moved cell lose their wires
# too: run 16's first ECO route stopped in its second pass with DRT-1231
# (u_peak_queue.g_entry[8].entry[7]_reg/SI without an access point), on a
# net that no edit had touched, of a flop beside the ECO's cells. Beside
# means within eco_route_neighbour_x_um east or west and one row north or
# south of the changed cell's box.
set neighbour_nets [dict create]
set neighbour_bin [expr {round(4 * $eco_route_neighbour_x_um * [$block getDbUnitsPerMicron])}]
set reach_x [expr {round($eco_route_neighbour_x_um * [$block getDbUnitsPerMicron])}]
set reach_y [[[lindex [$block getRows] 0] getSite] getHeight]
set near_boxes [dict create]
foreach inst [eco_changed_instances $snapshot] {
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
                    [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    lassign $region rx0 ry0 rx1 ry1
    for {set bx [expr {$rx0 / $neighbour_bin}]} {$bx <= $rx1 / $neighbour_bin} {incr bx} {
        for {set by [expr {$ry0 / $neighbour_bin}]} {$by <= $ry1 / $neighbour_bin} {incr by} {
            dict lappend near_boxes "$bx $by" $region
        }
    }
}
set neighbour_cells 0
foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $neighbour_bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $neighbour_bin}]"
    if {![dict exists $near_boxes $key]} continue
    set near 0
    foreach region [dict get $near_boxes $key] {
        lassign $region rx0 ry0 rx1 ry1
        if {[$box xMax] >= $rx0 && [$box xMin] <= $rx1 && [$box yMax] >= $ry0 && [$box yMin] <= $ry1} {
            set near 1
            break
        }
    }
    if {!$near} continue
    incr neighbour_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set neighbour_nets [$net getName] $net
    }
}
puts $report "cells beside the changed cells: $neighbour_cells, their nets: [dict size $neighbour_nets]"
set changed_nets [lsort -unique [concat [eco_changed_nets $snapshot] $rerouted_nets [dict values $neighbour_nets]]]
# That was not enough: the net of run 16's DRT-1231 lay beyond every
# changed cell's neighbours (a probe of the stage before its route). With
# eco_route_reroute_all set, every net loses its wire and keeps its guide,
# so that the router finds access points for every pin again; the route
# then takes about as long as the first one.
if {$eco_route_reroute_all} {
    set changed_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend changed_nets $net
    }
    puts $report "every net is routed again from its guide: [llength $changed_nets] nets"
}
set destroyed 0
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts $report "cells new, resized or moved: [llength [eco_changed_instances $snapshot]]"
puts $report "nets changed: [llength $changed_nets], wires removed: $destroyed"
close $report
puts [exec cat $report_dir/${eco_output}_changes.txt]
step_done "remove changed wires"

global_route -end_incremental -congestion_report_file $report_dir/${eco_output}_congestion.rpt
step_done "global route end"

# ECO_ROUTE_DRY=1 stops here, for a look at the edits without the route
if {[info exists ::env(ECO_ROUTE_DRY)] && $::env(ECO_ROUTE_DRY) eq "1"} {
    puts "eco route: ECO_ROUTE_DRY is 1, so nothing is routed or saved"
    exit
}
set_thread_count $eco_threads
detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -droute_end_iter $route_end_iteration \
    -save_guide_updates -verbose 1
step_done "detailed route"
save_stage $eco_output

# Timing of the routed result, extracted in a session of its own
eco_extract $eco_output [list $slow_corner $fast_corner]
write_timing_summary $report_dir/${eco_output}_after.txt [list $slow_corner $fast_corner]
puts [exec cat $report_dir/${eco_output}_after.txt]
sta::redirect_file_begin $report_dir/${eco_output}_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
step_done "extract and report"
