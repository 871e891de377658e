# ----------------------------------------------------------------------
# drc_eco.tcl: nets of listed router-rule markers routed again on the
# routed database
# ----------------------------------------------------------------------
#
# The detailed router counts its own violations at the end of each route,
# and a route whose count is 0 can still hold a marker that the router's
# checker finds on the saved database: run 20's ECO route counted none,
# while sign-off's routing check marks an M3 corner spacing between a
# clock leaf net and a signal net (runs/r20_release.rst, section 6). The
# checker over the whole die in one session takes over 40 GB, and a
# window of it also marks shapes that sign-off's check does not, so this
# stage works on the markers that drc_eco_settings.tcl lists,
# each as a net and a point in um. For each one it
#
#   - runs the checker in a window around the point, and keeps the
#     markers that name the net within drc_eco_reach of the point,
#   - removes the wires of the listed nets that have such a marker,
#     keeps their guides, and routes them again on an incremental global
#     route,
#   - runs the checker in each window again, and fails when such a marker
#     is left or a net of the design is without a wire.
#
# A listed net that is missing, or that has no marker at its point (a
# route that came out otherwise), is reported and left alone. With none
# to route, the database is saved as it came. Supply nets are never
# touched, and no cell moves.

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/drc_eco_settings.tcl
set drc_input  [expr {[info exists ::env(DRC_ECO_INPUT)] ? $::env(DRC_ECO_INPUT) : "5_6_pdn_eco"}]
set drc_output [expr {[info exists ::env(DRC_ECO_OUTPUT)] ? $::env(DRC_ECO_OUTPUT) : "5_7_drc_eco"}]

# Time and peak memory after each step
set step_clock [clock seconds]
proc peak_memory_gb {} {
    set status [open /proc/[pid]/status]
    set text [read $status]
    close $status
    if {![regexp -line {^VmHWM:\s+(\d+)} $text -> kb]} { return "?" }
    return [format %.2f [expr {$kb / 1048576.0}]]
}
proc step_done {name} {
    global step_clock
    set now [clock seconds]
    puts "drc eco: $name took [expr {$now - $step_clock}] s, peak [peak_memory_gb] GB"
    set step_clock $now
}

# Markers of one checker report: a list of {type layer nets box}. A line
# that the parser does not know stops the stage.
proc read_markers {file} {
    if {![file exists $file]} { error "drc eco: the checker wrote no report $file" }
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    set markers {}
    set type ""
    set nets {}
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            set nets {}
            continue
        }
        if {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources]] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend nets [string map {\\ ""} $name]
                }
            }
            continue
        }
        if {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
            if {$type eq ""} { error "drc eco: a box without a violation type in $file: $line" }
            lappend markers [list $type $layer $nets [list $x0 $y0 $x1 $y1]]
            set type ""
            continue
        }
        error "drc eco: unknown line in $file: $line"
    }
    if {$type ne ""} { error "drc eco: violation $type without a box in $file" }
    return $markers
}

# The checker's markers in a window around a point that name the net
# within reach of the point
proc listed_markers {name x y file} {
    global drc_eco_window drc_eco_reach
    set half [expr {$drc_eco_window / 2.0}]
    set box [lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
        ord::microns_to_dbu $value
    }]
    drt::check_drc -box $box -output_file $file
    set found {}
    foreach marker [read_markers $file] {
        lassign $marker type layer nets mbox
        lassign $mbox x0 y0 x1 y1
        if {$name ni $nets} continue
        if {$x0 - $drc_eco_reach <= $x && $x <= $x1 + $drc_eco_reach &&
            $y0 - $drc_eco_reach <= $y && $y <= $y1 + $drc_eco_reach} {
            lappend found $marker
        }
    }
    return $found
}

proc describe {marker} {
    lassign $marker type layer nets box
    return "$type on $layer at ([join [lrange $box 0 1] {, }]) between [join $nets { and }]"
}

open_stage $drc_input
set block [ord::get_db_block]
set_thread_count $route_threads
step_done "read database"

set report [open $report_dir/${drc_output}.txt w]
puts $report "database $drc_input, [llength $drc_eco_markers] listed markers, window $drc_eco_window um, reach $drc_eco_reach um"
set chosen {}
set index 0
foreach entry $drc_eco_markers {
    lassign $entry name x y
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts $report "  $name at ($x, $y): no such net, left alone"
        incr index
        continue
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        error "drc eco: listed net $name is a supply net"
    }
    set found [listed_markers $name $x $y $report_dir/${drc_output}_before_$index.rpt]
    if {[llength $found] == 0} {
        puts $report "  $name at ($x, $y): no marker, left alone"
    } else {
        foreach marker $found { puts $report "  $name at ($x, $y): [describe $marker]" }
        lappend chosen $index
    }
    incr index
}
step_done "check before"

# DRC_ECO_DRY=1 stops here, for a look at the markers without the route
if {[info exists ::env(DRC_ECO_DRY)] && $::env(DRC_ECO_DRY) eq "1"} {
    close $report
    puts [exec cat $report_dir/${drc_output}.txt]
    puts "drc eco: DRC_ECO_DRY is 1, so nothing is routed or saved"
    exit
}

if {[llength $chosen] == 0} {
    puts $report "nothing to route again"
    close $report
    puts [exec cat $report_dir/${drc_output}.txt]
    save_stage $drc_output
    exit
}

# DRC_ECO_SKIP_ROUTE=1 is the stage's bad input: the markers stay, and
# the check after must fail
set skip_route [expr {[info exists ::env(DRC_ECO_SKIP_ROUTE)] && $::env(DRC_ECO_SKIP_ROUTE) eq "1"}]
if {$skip_route} {
    puts $report "DRC_ECO_SKIP_ROUTE is 1: nothing is routed again"
} else {
    lassign $route_layers route_low route_high
    set_routing_layers -signal $route_low-$route_high -clock $route_low-$route_high
    foreach {layer adjustment} $grt_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set names {}
    foreach index $chosen {
        set name [lindex $drc_eco_markers $index 0]
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend names $name
    }
    set names [lsort -unique $names]
    puts $report "nets routed again: [llength $names]: [join $names {, }]"
    global_route -end_incremental -congestion_report_file $report_dir/${drc_output}_congestion.rpt
    step_done "global route"

    detailed_route -output_drc $report_dir/${drc_output}_drc.rpt -droute_end_iter $route_end_iteration \
        -save_guide_updates -verbose 1
    step_done "detailed route"
}

set left 0
foreach index $chosen {
    lassign [lindex $drc_eco_markers $index] name x y
    set found [listed_markers $name $x $y $report_dir/${drc_output}_after_$index.rpt]
    if {[llength $found] == 0} {
        puts $report "  after: $name at ($x, $y): no marker"
    }
    foreach marker $found {
        puts $report "  after: $name at ($x, $y): [describe $marker]"
        incr left
    }
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
step_done "check after"
puts $report "markers left: $left; nets without a wire: [llength $unrouted] [lrange $unrouted 0 9]"
close $report
puts [exec cat $report_dir/${drc_output}.txt]

if {$left > 0 || [llength $unrouted] > 0} {
    puts "FAIL drc eco: $left listed markers and [llength $unrouted] nets without a wire are left"
    exit 1
}
save_stage $drc_output
