# ----------------------------------------------------------------------
# abstract.tcl: LEF abstract of the block for die integration
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/rules.tcl
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set_thread_count 4
read_db $build_dir/6_final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc rect {x0 y0 x1 y1} { return "      RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;" }

# ======================================================================
# Layers
# ======================================================================

# Signal and supply layers from the lowest to the highest
set layers {}
set first [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set last  [[$tech findLayer [lindex $supply_layers end]] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $first && $level <= $last} { lappend layers [$layer getName] }
}

# ======================================================================
# Via keep-out
# ======================================================================

# The keep-out is the obstruction that the floorplan drew with the same
# box on every one of these layers.
set boxes [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {$name ni $layers} continue
    dict set boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $name 1
}
set keepouts {}
dict for {box on} $boxes {
    if {[dict size $on] == [llength $layers]} { lappend keepouts $box }
}
if {$keepouts eq {}} { error "no obstruction covers the same box on all of $layers" }
foreach box $keepouts { puts "via keep-out [lmap value $box { um $value }] um" }

# ======================================================================
# Free bands on the reserved tracks
# ======================================================================

# A band holds one wire of the layer's minimum width on the reserved
# track with the minimum spacing on each side. The block's own wires keep
# that spacing from the track's routing blockage, which is one wire wide.
set obstructions [dict create]
foreach name $reserved_track_layers {
    set layer [$tech findLayer $name]
    set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [lsort -integer [reserved_tracks $name]]
    if {$tracks eq {}} { error "$name has no reserved track" }

    set rects {}
    set start [expr {$horizontal ? $die_y0 : $die_x0}]
    set end   [expr {$horizontal ? $die_y1 : $die_x1}]
    foreach track [concat $tracks [expr {$end + $half}]] {
        set low  [expr {$track - $half}]
        if {$low > $start} {
            if {$horizontal} {
                lappend rects [rect $die_x0 $start $die_x1 [expr {min($low, $end)}]]
            } else {
                lappend rects [rect $start $die_y0 [expr {min($low, $end)}] $die_y1]
            }
        }
        set start [expr {$track + $half}]
    }
    dict set obstructions $name $rects
    puts [format "%s: %d reserved tracks left free in bands %s um wide, %d obstruction strips" \
        $name [llength $tracks] [um [expr {2 * $half}]] [llength $rects]]
}

# ======================================================================
# Abstract
# ======================================================================

# The tool's abstract gives the pins, the supply straps on the top layer
# and an obstruction over the die on every layer in use. The reserved
# layers get the strips above instead, and every layer gets the keep-out.
set tool_lef $build_dir/objects/${design_top}_tool_abstract.lef
file mkdir [file dirname $tool_lef]
write_abstract_lef -bloat_occupied_layers $tool_lef

set file [open $tool_lef]
set lines [split [read $file] \n]
close $file
set obs_line [lsearch -exact $lines "  OBS"]
if {$obs_line < 0} { error "$tool_lef has no OBS section" }

set tool_rects [dict create]
set layer ""
foreach line [lrange $lines [expr {$obs_line + 1}] end] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        dict set tool_rects $layer {}
    } elseif {[regexp {^\s*RECT\s} $line]} {
        dict lappend tool_rects $layer "      [string trim $line]"
    } elseif {[string trim $line] eq "END"} {
        break
    }
}

set lef [open $handoff_dir/$design_top.lef w]
puts $lef [join [lrange $lines 0 $obs_line] \n]
foreach layer [$tech getLayers] {
    set name [$layer getName]
    set rects {}
    if {[dict exists $obstructions $name]} {
        set rects [dict get $obstructions $name]
    } elseif {[dict exists $tool_rects $name]} {
        set rects [dict get $tool_rects $name]
    }
    if {$name in $layers} {
        foreach box $keepouts { lappend rects [rect {*}$box] }
    }
    if {$rects eq {}} continue
    puts $lef "    LAYER $name ;"
    puts $lef [join $rects \n]
}
puts $lef "  END"
puts $lef "END $design_top"
puts $lef "END LIBRARY"
close $lef
file delete $tool_lef
