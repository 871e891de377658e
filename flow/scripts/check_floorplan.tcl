# ----------------------------------------------------------------------
# check_floorplan.tcl: placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/checks.tcl

# A case under tests/cases may change the settings or the loaded design
# before the checks, to show that each item can fail.
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
    if {[info procs edit_settings] ne ""} { edit_settings }
}

read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
read_kit_liberty $slow_corner
if {[info procs edit_design] ne ""} { edit_design }

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0

proc um {dbu} { ord::dbu_to_microns $dbu }

proc verdict {item passed detail} {
    global failures
    puts [format "%s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} { incr failures }
}

proc box_area {box} {
    lassign $box x0 y0 x1 y1
    expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}
}

lassign [box_of [$block getDieArea]]  die_x0 die_y0 die_x1 die_y1
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width  [um [expr {$die_x1 - $die_x0}]]
set die_height [um [expr {$die_y1 - $die_y0}]]

# ======================================================================
# Utilization and outline
# ======================================================================

# The starting utilization counts the cells of the scan netlist and the
# macros. Buffers from repair and taps come on top.
set start_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set area [box_area [box_of [$inst getBBox]]]
    set source [$inst getSourceType]
    if {[$inst isBlock] || $source eq "NONE"} {
        set start_area [expr {$start_area + $area}]
    }
    set placed_area [expr {$placed_area + $area}]
}
set core_area [box_area [box_of [$block getCoreArea]]]
set start_utilization [expr {$start_area / $core_area}]
set placed_utilization [expr {$placed_area / $core_area}]
lassign $core_utilization_bounds utilization_low utilization_high
verdict utilization [expr {$start_utilization >= $utilization_low && $start_utilization <= $utilization_high}] \
    [format "%.1f%% at the start against %.0f%% to %.0f%% allowed, %.1f%% placed" \
        [expr {100 * $start_utilization}] [expr {100 * $utilization_low}] [expr {100 * $utilization_high}] \
        [expr {100 * $placed_utilization}]]

# The outline is fixed in the settings: the die must be those numbers to
# the nanometre, at the origin.
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {$die_x0 == 0 && $die_y0 == 0 && abs($die_width - $die_width_um) < 0.0005 \
                       && abs($die_height - $die_height_um) < 0.0005}] \
    [format "%.3f x %.3f um (%.1f um2, %.3f:1) against %.3f x %.3f um set" \
        $die_width $die_height [expr {$die_width * $die_height}] $ratio $die_width_um $die_height_um]

# ======================================================================
# Via keep-out
# ======================================================================

lassign $keepout_fraction fraction_x0 fraction_y0 fraction_x1 fraction_y1
set keepout [list [expr {$die_x0 + $fraction_x0 * ($die_x1 - $die_x0)}] [expr {$die_y0 + $fraction_y0 * ($die_y1 - $die_y0)}] \
                  [expr {$die_x0 + $fraction_x1 * ($die_x1 - $die_x0)}] [expr {$die_y0 + $fraction_y1 * ($die_y1 - $die_y0)}]]
set row  [[lindex [$block getRows] 0] getSite]
set tolerance [expr {max([$row getWidth], [$row getHeight])}]

proc matches_keepout {box} {
    global keepout tolerance
    foreach value $box expected $keepout {
        if {abs($value - $expected) > $tolerance} { return 0 }
    }
    return 1
}

set blockage_box {}
foreach blockage [$block getBlockages] {
    if {[matches_keepout [box_of [$blockage getBBox]]]} { set blockage_box [box_of [$blockage getBBox]] }
}
verdict keepout_extent [expr {$blockage_box ne {}}] \
    "placement blockage [lmap value $blockage_box { um $value }] against [lmap value $keepout { format %.3f [um [expr {round($value)}]] }]"
if {$blockage_box eq {}} { set blockage_box [lmap value $keepout { expr {round($value)} }] }

set missing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1 || [$layer getName] eq "Pad"} continue
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [matches_keepout [box_of $box]]} { set found 1 }
    }
    if {!$found} { lappend missing [$layer getName] }
}
verdict keepout_routing [expr {$missing eq {}}] \
    [expr {$missing eq {} ? "routing blockage on every layer" : "no routing blockage on $missing"}]

# Nothing placed, drawn or pinned inside the keep-out
set intruders {}
foreach inst [$block getInsts] {
    if {[boxes_overlap [box_of [$inst getBBox]] $blockage_box]} { lappend intruders "cell [$inst getName]" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[boxes_overlap [box_of $box] $blockage_box]} { lappend intruders "shape of [$net getName]" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[boxes_overlap [box_of $box] $blockage_box]} { lappend intruders "pin [$bterm getName]" }
        }
    }
}
foreach row [$block getRows] {
    if {[boxes_overlap [box_of [$row getBBox]] $blockage_box]} { lappend intruders "row [$row getName]" }
}
verdict keepout_empty [expr {$intruders eq {}}] \
    [expr {$intruders eq {} ? "no cell, row, shape or pin inside" : "[llength $intruders] inside, first [lrange $intruders 0 2]"}]

# ======================================================================
# Pins
# ======================================================================

proc pin_side {box} {
    global die_x0 die_y0 die_x1 die_y1
    lassign $box x0 y0 x1 y1
    if {$x0 == $die_x0} { return west }
    if {$x1 == $die_x1} { return east }
    if {$y0 == $die_y0} { return south }
    if {$y1 == $die_y1} { return north }
    return inside
}

set misplaced {}
set unplaced {}
set checked 0
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $pin_sides {
        if {$expected eq "" && [string match $pattern $name]} { set expected $side }
    }
    set bpins [$bterm getBPins]
    if {$bpins eq {} || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced $name
        continue
    }
    set box  [box_of [[lindex $bpins 0] getBBox]]
    set side [pin_side $box]
    incr checked
    if {$side ne $expected} {
        lappend misplaced "$name $side, not $expected"
        continue
    }

    # The pixel word is split around the keep-out.
    if {[string match pix_* $name]} {
        set low [expr {$name in $pixel_markers}]
        if {[regexp {^pix_data\[(\d+)\]$} $name -> bit]} { set low [expr {$bit <= $pixel_low_high_bit}] }
        lassign $box x0 y0 x1 y1
        if {$low && $y1 > $keepout_y0} { lappend misplaced "$name north of the keep-out's south edge" }
        if {!$low && $y0 < $keepout_y1} { lappend misplaced "$name south of the keep-out's north edge" }
    }
}
verdict pins [expr {$misplaced eq {} && $unplaced eq {}}] \
    [expr {$misplaced eq {} && $unplaced eq {} ? "$checked pins on their sides, pixel word split at bit $pixel_low_high_bit" :
           "[llength $misplaced] misplaced [lrange $misplaced 0 2], [llength $unplaced] unplaced [lrange $unplaced 0 2]"}]

# ======================================================================
# Macros
# ======================================================================

set macro_count [llength [lmap inst [$block getInsts] { expr {[$inst isBlock] ? $inst : [continue]} }]]
set problems [macro_problems]
verdict macros [expr {$problems eq {} && $macro_count > 0}] \
    [expr {$problems eq {} ? "$macro_count macros N or FN, on the grid, inside the core" : "[lrange $problems 0 3]"}]

# ======================================================================
# Scan
# ======================================================================

# A register is any cell with a register clock pin in Liberty. Every one
# must be a scan flop, and the clock gates must be there.
set plain {}
set scan_count 0
set gate_count 0
set registers [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell eq ""} continue
        foreach pin [get_lib_pins -quiet -of_objects $cell] {
            if {[get_property $pin direction] ne "input"} continue
            if {[get_property $pin is_register_clock]} { dict set registers [$master getName] register }
            if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
                dict set registers [$master getName] gate
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || ![dict exists $registers $master]} continue
    if {[dict get $registers $master] eq "gate"} {
        incr gate_count
    } elseif {[string match SDF* $master]} {
        incr scan_count
    } else {
        lappend plain [$inst getName]
    }
}
verdict scan [expr {$plain eq {} && $scan_count > 0 && $gate_count > 0}] \
    "$scan_count scan flops, [llength $plain] plain registers [lrange $plain 0 2], $gate_count clock gates"

# ======================================================================
# Routing layers
# ======================================================================

# Signals stop at M7 and the supply above it uses M8 and M9 only. Apart
# from the followpin rails, every supply strap of the database must lie
# on those layers; the via stacks below are short pads.
set strap_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "FOLLOWPIN"} continue
            if {max([$box getDX], [$box getDY]) < [ord::microns_to_dbu 2.0]} continue
            dict set strap_layers [[$box getTechLayer] getName] 1
        }
    }
}
set strap_layers [lsort [dict keys $strap_layers]]
set layers_ok [expr {[lindex $signal_layers 0] eq "M1" && [lindex $signal_layers end] eq "M7" &&
                     [lindex $route_layers end] eq "M7" && $supply_layers eq {M8 M9} &&
                     $strap_layers eq $supply_layers}]
verdict layers $layers_ok \
    "signals [join $signal_layers -], routed [join $route_layers -], supply $supply_layers, straps drawn on $strap_layers"

puts [expr {$failures ? "floorplan check: $failures items failed" : "floorplan check: all items passed"}]
exit [expr {$failures ? 1 : 0}]
