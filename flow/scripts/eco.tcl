# ----------------------------------------------------------------------
# eco.tcl: setup repair on the routed database by threshold-voltage swaps
# ----------------------------------------------------------------------
#
# The routed design is extracted and read with its parasitics at both
# corners; setup misses are repaired by swapping cells to a faster
# threshold-voltage flavour of the same footprint. The kit's LVT and SLVT
# cells differ only in their implant layers, so no cell moves and no wire
# changes: the stage fails if any instance is added or moved, or if any
# net's pins change. Hold buffers and slew repair, which need new cells
# and wires, follow in the ECO route stage (eco_route.tcl).

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/rules.tcl
source $flow_dir/scripts/eco_round.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_3_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_4_eco"}]
open_stage $eco_input [list $slow_corner $fast_corner]

set block [ord::get_db_block]
open_clocked_session
eco_extract $eco_input [list $slow_corner $fast_corner]
write_timing_summary $report_dir/${eco_output}_before.txt [list $slow_corner $fast_corner]
puts [exec cat $report_dir/${eco_output}_before.txt]

# ======================================================================
# Threshold-voltage swaps
# ======================================================================

set snapshot [eco_snapshot]

# repair_timing on this database stops with a segmentation fault in the
# global router's callback of the first swap (run 10), so the swaps are
# made here with replace_cell. Each round takes the failing paths at the
# slow corner and moves every LVT cell on them to its SLVT twin, unless
# that cell drives a pin within the hold guard at either corner.
set eco_hold_guard_ps 10
set swap_rounds 0
while {$swap_rounds < $repair_max_passes} {
    incr swap_rounds
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                   -slack_max $eco_setup_margin_ps -scenes $slow_corner]
    # Paths are read in full before the first swap, which invalidates them.
    # Their points hold the launch clock's tree too, so only the data path,
    # from the startpoint on, is taken.
    set candidates [dict create]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set in_data 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            if {$name eq $start} { set in_data 1 }
            if {!$in_data || [get_property $pin direction] ne "output"} continue
            dict set candidates $name 1
        }
    }
    set round_swaps 0
    foreach pin_name [dict keys $candidates] {
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] == 0} continue
        set inst [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $inst] name]
        if {![string match *_ASAP7_75t_L $master]} continue
        set twin [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}]
        if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
        set hold_slack [get_property $pin slack_min]
        if {$hold_slack ne "" && $hold_slack < $eco_hold_guard_ps} continue
        replace_cell $inst [lindex [get_lib_cells */$twin] 0]
        incr round_swaps
    }
    puts "eco round $swap_rounds: [llength $paths] failing endpoints, $round_swaps cells swapped"
    if {$round_swaps == 0} break
}

# Every swap must keep the cell's place and the net's pins.
set swapped 0
set before [dict get $snapshot instances]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "eco: new instance $name" }
    lassign [dict get $before $name] key place
    if {$place ne [eco_place_key $inst]} { error "eco: instance $name moved" }
    if {$key ne [eco_instance_key $inst]} {
        set old [lindex [split $key @] 0]
        set new [[$inst getMaster] getName]
        regsub {_ASAP7_75t_[A-Z]+$} $old {} old_base
        regsub {_ASAP7_75t_[A-Z]+$} $new {} new_base
        if {$old_base ne $new_base} { error "eco: $name changed from $old to $new, not a flavour swap" }
        incr swapped
    }
}
if {[dict size $before] != [llength [$block getInsts]]} { error "eco: instances were removed" }
set rewired [eco_changed_nets $snapshot 1]
if {[llength $rewired] > 0} {
    error "eco: [llength $rewired] nets changed pins, first [[lindex $rewired 0] getName]"
}
puts "eco: $swapped cells swapped to another threshold-voltage flavour; no net changed"

# The wires are unchanged, so the parasitics read above still hold. The
# total negative slack kept by the timer after replace_cell was wrong in a
# probe (-30,610.8 ps with one failing endpoint), so timing is updated in
# full first.
sta::find_timing -full_update
write_timing_summary $report_dir/${eco_output}_after.txt [list $slow_corner $fast_corner]
puts [exec cat $report_dir/${eco_output}_after.txt]
sta::redirect_file_begin $report_dir/${eco_output}_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded
sta::redirect_file_end
save_stage $eco_output

set report [open $report_dir/${eco_output}_changes.txt w]
puts $report "cells swapped to another threshold-voltage flavour: $swapped"
puts $report "instances: [llength [$block getInsts]]"
close $report
