# ----------------------------------------------------------------------
# grt.tcl: global route of the placed design and its congestion
# ----------------------------------------------------------------------

# An error leaves the viewer waiting for input, so every failure exits.
if {[catch {
source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/rules.tcl
source $flow_dir/scripts/channels.tcl
source $flow_dir/scripts/clock_layers.tcl

# The placed design by default, or the stage that GRT_STAGE names. After
# the clock tree, the trunks keep to their own layers as in the flow.
set stage [expr {[info exists ::env(GRT_STAGE)] ? $::env(GRT_STAGE) : "4_place"}]
open_stage $stage
set report_dir $report_dir/$stage
file mkdir $report_dir

lassign $route_layers route_low route_high
set_routing_layers -signal $route_low-$route_high -clock $route_low-$route_high
if {$stage ne "4_place"} {
    read_mode_sdc func
    apply_clock_trunk_layers
}
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $grt_congestion_iterations \
    -congestion_report_file $report_dir/grt_congestion.rpt
set grt_output [utl::teeStringEnd]

# ======================================================================
# Congestion by region
# ======================================================================

gui::dump_heatmap Routing $report_dir/grt_heatmap.csv

proc um_box {box} {
    lmap value $box { ord::dbu_to_microns $value }
}

# Mean and worst congestion of the routing heat map inside a box in um
proc region_congestion {csv box} {
    lassign $box x0 y0 x1 y1
    set sum 0.0
    set worst 0.0
    set count 0
    set input [open $csv]
    gets $input
    while {[gets $input line] >= 0} {
        lassign [split $line ,] cx0 cy0 cx1 cy1 value
        set cx [expr {($cx0 + $cx1) / 2.0}]
        set cy [expr {($cy0 + $cy1) / 2.0}]
        if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
        set sum [expr {$sum + $value}]
        set worst [expr {max($worst, $value)}]
        incr count
    }
    close $input
    if {$count == 0} { return {0.0 0.0} }
    return [list [expr {$sum / $count}] $worst]
}

set regions [list [list "whole block" [um_box [list 0 0 [[[ord::get_db_block] getDieArea] xMax] \
                                                        [[[ord::get_db_block] getDieArea] yMax]]]]]
lappend regions [list "frame hub band" [um_box [hub_band]]]
foreach channel [sram_channels] {
    lappend regions [list "channel [lindex $channel 0]" [um_box [lrange $channel 1 4]]]
}

set summary [open $report_dir/grt_summary.txt w]
regexp {Final congestion report:.*?\nTotal[^\n]*} $grt_output table
puts $summary $table
puts $summary ""
puts $summary [format "%-70s %8s %8s" "region (routing congestion, %)" mean worst]
foreach region $regions {
    lassign $region label box
    lassign [region_congestion $report_dir/grt_heatmap.csv $box] mean worst
    puts $summary [format "%-70s %8.1f %8.1f" $label $mean $worst]
}
close $summary

# ======================================================================
# Picture
# ======================================================================

gui::pause 500
save_image -area [um_box [list 0 0 [[[ord::get_db_block] getDieArea] xMax] [[[ord::get_db_block] getDieArea] yMax]]] \
    -width 1600 \
    -display_option {Layers/* false} \
    -display_option {Instances/StdCells/* false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $build_dir/images/grt_congestion_$stage.png
} message]} {
    puts "Error: $message"
    exit 1
}
exit
