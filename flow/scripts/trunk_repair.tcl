# ----------------------------------------------------------------------
# trunk_repair.tcl: clock trunk jogs below M6 moved to M7
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/checks.tcl
source $flow_dir/scripts/rules.tcl
source $flow_dir/scripts/clock_layers.tcl
set_thread_count 1

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set database   [setting TRUNK_REPAIR_DB $build_dir/6_final.odb]
set output     [setting TRUNK_REPAIR_OUTPUT ""]
set report_dir [setting TRUNK_REPAIR_DIR $root_dir/build/trunk_repair]
file mkdir $report_dir

read_db $database
read_kit_liberty $slow_corner
read_mode_sdc func

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc dbu {um} { ord::microns_to_dbu $um }
proc um {dbu} { format %.3f [ord::dbu_to_microns $dbu] }

set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set v6 [$tech findLayer V6]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set lowest [$m6 getRoutingLevel]
set reach  [dbu $clock_pin_access_um]

# Spacing of the kit's DRC deck and technology LEF, taken at the larger
# value where the two differ. Tip is the line-end spacing, held to the
# LEF's end-of-line keep-out of 0.05 um, and the side window the reach of
# the tip-to-tip rule onto the adjacent track.
set side_space   [dbu 0.032]
set tip_space    [dbu 0.050]
set corner_space [dbu 0.050]
set side_window  [dbu 0.048]
set cut_space    [dbu 0.045]
set search_tracks 6

# ======================================================================
# Wires as items
# ======================================================================

source $flow_dir/scripts/trunk_repair_wires.tcl

proc low_layer {layer} {
    global lowest
    expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest && [$layer getRoutingLevel] > 0}
}

proc touching {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# ======================================================================
# Trunk shapes beyond pin access
# ======================================================================

# Highest layer of each master pin
set pin_layers [dict create]
proc pin_level {mterm} {
    global pin_layers
    set key "[[$mterm getMaster] getName] [$mterm getName]"
    if {![dict exists $pin_layers $key]} {
        set level 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { set level [expr {max($level, [$layer getRoutingLevel])}] }
            }
        }
        dict set pin_layers $key $level
    }
    return [dict get $pin_layers $key]
}

# Pin access by the rule report's test: a low shape of at most the reach
# in length, inside a pin box grown by the reach
proc within_reach {shape regions} {
    global reach
    lassign $shape layer x0 y0 x1 y1 kind length
    if {$length > $reach} { return 0 }
    foreach region $regions {
        lassign $region rx0 ry0 rx1 ry1
        if {$x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1} { return 1 }
    }
    return 0
}

set trunk [clock_trunk_nets]

# Per net with shapes beyond pin access: its items, its pins and the
# connected groups of low items
set beyond_count 0
set low_nets [dict create]
foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins {}
    set regions {}
    foreach iterm [$net getITerms] {
        set box [box_of [$iterm getBBox]]
        lappend pins [list $iterm $box [pin_level [$iterm getMTerm]]]
        lassign $box x0 y0 x1 y1
        lappend regions [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lassign [box_of [$bpin getBBox]] x0 y0 x1 y1
            lappend regions [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
        }
    }

    set items [wire_items $wire]
    set low {}
    set beyond 0
    set index 0
    foreach item $items {
        set boxes {}
        set far 0
        foreach shape [item_boxes $item] {
            set layer [lindex $shape 0]
            if {![low_layer $layer]} continue
            lappend boxes $shape
            if {![within_reach $shape $regions]} {
                incr far
            }
        }
        if {$boxes ne {}} { lappend low [list $index $boxes $far] }
        incr beyond $far
        incr index
    }
    if {$beyond == 0} continue
    incr beyond_count $beyond
    dict set low_nets [$net getId] [list $net $items $low $pins]
}
puts "trunk shapes below M6 beyond pin access: $beyond_count on [dict size $low_nets] nets"

# Groups of low items joined by touching metal on one layer
proc low_groups {low} {
    set count [llength $low]
    set parent {}
    for {set i 0} {$i < $count} {incr i} { lappend parent $i }
    for {set i 0} {$i < $count} {incr i} {
        foreach a [lindex $low $i 1] {
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                foreach b [lindex $low $j 1] {
                    if {[lindex $a 0] ne [lindex $b 0] || ![touching [lrange $a 1 4] [lrange $b 1 4]]} continue
                    set ri $i
                    while {[lindex $parent $ri] != $ri} { set ri [lindex $parent $ri] }
                    set rj $j
                    while {[lindex $parent $rj] != $rj} { set rj [lindex $parent $rj] }
                    if {$ri != $rj} { lset parent $rj $ri }
                }
            }
        }
    }
    set groups [dict create]
    for {set i 0} {$i < $count} {incr i} {
        set root $i
        while {[lindex $parent $root] != $root} { set root [lindex $parent $root] }
        dict lappend groups $root [lindex $low $i]
    }
    return [dict values $groups]
}

# ======================================================================
# Classes
# ======================================================================

# jog: M5 metal joining two M6 points, no pin
# detour: metal below M5 joining M6 points, no pin
# pin access: a group that reaches a pin of its net
set groups {}
foreach {id entry} $low_nets {
    lassign $entry net items low pins
    foreach group [low_groups $low] {
        set far 0
        set up {}
        set layers {}
        set served {}
        set pin_box {}
        set longest 0
        set longest_layer ""
        foreach member $group {
            lassign $member index boxes count
            incr far $count
            set item [lindex $items $index]
            if {[lindex $item 0] eq "via" && [[lindex $item 1] getTopLayer] eq $::m6} { lappend up [lrange $item 2 3] }
            foreach shape $boxes {
                lassign $shape layer x0 y0 x1 y1 kind length
                lappend layers [$layer getName]
                if {$length > $longest} {
                    set longest $length
                    set longest_layer [$layer getName]
                }
                foreach pin $pins {
                    lassign $pin iterm box level
                    if {[$layer getRoutingLevel] <= $level && [touching [lrange $shape 1 4] $box]} {
                        lappend served "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
                        if {$pin_box eq {}} { set pin_box $box }
                    }
                }
            }
        }
        if {$far == 0} continue
        set layers [lsort -unique $layers]
        set served [lsort -unique $served]
        if {$served ne {}} {
            set class "pin access"
        } elseif {[llength $up] >= 2 && $layers eq "M5"} {
            set class jog
        } elseif {[llength $up] >= 2} {
            set class detour
        } else {
            set class open
        }
        lappend groups [dict create net $net class $class far $far up $up layers $layers served $served pin_box $pin_box \
            longest $longest longest_layer $longest_layer members [lmap member $group { lindex $member 0 }]]
    }
}

# ======================================================================
# Neighbour shapes on M6, V6 and M7
# ======================================================================

# Bins of 2 um around every group, holding {owner layer x0 y0 x1 y1}
# with owner a net id, "supply" or "blockage"
set bin [dbu 2.0]
set wanted [dict create]
foreach group $groups {
    set points [dict get $group up]
    if {[dict get $group pin_box] ne {}} {
        lassign [dict get $group pin_box] x0 y0 x1 y1
        lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    foreach point $points {
        lassign $point x y
        for {set bx [expr {$x / $bin - 1}]} {$bx <= $x / $bin + 1} {incr bx} {
            for {set by [expr {$y / $bin - 1}]} {$by <= $y / $bin + 1} {incr by} { dict set wanted "$bx $by" 1 }
        }
    }
}
set neighbours [dict create]
proc index_shape {owner layer x0 y0 x1 y1} {
    global bin wanted neighbours
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {[dict exists $wanted "$bx $by"]} { dict lappend neighbours "$bx $by" [list $owner $layer $x0 $y0 $x1 $y1] }
        }
    }
}
proc near_shapes {x0 y0 x1 y1} {
    global bin neighbours
    set found [dict create]
    set margin [dbu 0.2]
    for {set bx [expr {($x0 - $margin) / $bin}]} {$bx <= ($x1 + $margin) / $bin} {incr bx} {
        for {set by [expr {($y0 - $margin) / $bin}]} {$by <= ($y1 + $margin) / $bin} {incr by} {
            if {[dict exists $neighbours "$bx $by"]} {
                foreach shape [dict get $neighbours "$bx $by"] { dict set found $shape 1 }
            }
        }
    }
    return [dict keys $found]
}

set indexed_layers [list $m5 $m6 $v6 $m7]
foreach net [$block getNets] {
    set owner [expr {[$net getSigType] in {POWER GROUND} ? "supply" : [$net getId]}]
    if {[$net getWire] ne "NULL"} {
        set index 0
        set skip [dict create]
        foreach item [wire_items [$net getWire]] {
            foreach shape [item_boxes $item] {
                lassign $shape layer x0 y0 x1 y1
                if {$layer in $indexed_layers} { index_shape "$owner $index" $layer $x0 $y0 $x1 $y1 }
            }
            incr index
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lassign [$box getViaXY] x y
                foreach shape [item_boxes [list via $via $x $y]] {
                    lassign $shape layer x0 y0 x1 y1
                    if {$layer in $indexed_layers} { index_shape supply $layer $x0 $y0 $x1 $y1 }
                }
            } elseif {[$box getTechLayer] in $indexed_layers} {
                index_shape supply [$box getTechLayer] {*}[box_of $box]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] in $indexed_layers} { index_shape blockage [$box getTechLayer] {*}[box_of $box] }
}
set macro_shapes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] ni $indexed_layers} continue
        set rect [odb::Rect]
        $box getBox $rect
        $transform apply $rect
        index_shape blockage [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        incr macro_shapes
    }
}
puts "macro obstructions on M5 to M7 near the groups: $macro_shapes"

# ======================================================================
# Bridges
# ======================================================================

# Whether a new box breaks spacing to a neighbour. Metal of its own net
# that touches it merges and is left out.
proc spacing_fault {layer box shape own removed} {
    global m6 v6 side_space tip_space corner_space side_window cut_space
    lassign $shape owner slayer sx0 sy0 sx1 sy1
    if {$slayer ne $layer} { return 0 }
    lassign $owner net index
    if {$net eq $own && $index in $removed} { return 0 }
    lassign $box x0 y0 x1 y1
    set dx [expr {max($sx0 - $x1, $x0 - $sx1)}]
    set dy [expr {max($sy0 - $y1, $y0 - $sy1)}]
    if {$net eq $own && $dx <= 0 && $dy <= 0 && $layer ne $v6} { return 0 }
    if {$layer eq $v6} {
        set gap [expr {hypot(max($dx, 0), max($dy, 0))}]
        return [expr {($dx < 0 && $dy < 0) || $gap < $cut_space}]
    }
    if {$layer eq $m6} {
        set along $dx
        set across $dy
    } else {
        set along $dy
        set across $dx
    }
    if {$along < 0} { return [expr {$across < $side_space}] }
    if {$across < 0} { return [expr {$along < $tip_space}] }
    expr {$across < $side_window && $along < $corner_space}
}

proc placed {via x y} {
    lmap shape [item_boxes [list via $via $x $y]] { lrange $shape 0 4 }
}

# Items replacing a jog between two M6 points with an M7 wire at x
proc bridge_items {x points} {
    global m6 m7 via67
    set items {}
    set ys {}
    foreach point $points {
        lassign $point px py
        if {$px != $x} { lappend items [list wire $m6 $px $py $x $py [$m6 getWidth] [expr {[$m6 getWidth] / 2}] [expr {[$m6 getWidth] / 2}] ""] }
        lappend items [list via $via67 $x $py 1]
        lappend ys $py
    }
    set low  [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set half [expr {[$m7 getWidth] / 2}]
    lappend items [list wire $m7 $x $low $x $high [$m7 getWidth] $half $half ""]
    return $items
}

foreach box [via_boxes $via67] {
    lassign $box layer x0 y0 x1 y1
    if {$layer eq $v6} { set cut_width [expr {$y1 - $y0}] }
}

# A bridge via that lands exactly on a via of its own net is left out,
# as the router's checker reports a doubled cut as a short.
proc reuse_cuts {own items} {
    global v6
    set kept {}
    foreach item $items {
        set doubled 0
        if {[lindex $item 0] eq "via"} {
            foreach shape [item_boxes $item] {
                lassign $shape layer x0 y0 x1 y1
                if {$layer ne $v6} continue
                foreach neighbour [near_shapes $x0 $y0 $x1 $y1] {
                    if {[lindex $neighbour 0 0] eq $own && [lrange $neighbour 1 end] eq [list $v6 $x0 $y0 $x1 $y1]} { set doubled 1 }
                }
            }
        }
        if {!$doubled} { lappend kept $item }
    }
    return $kept
}

set m7_tracks [lsort -integer -unique [[$block findTrackGrid $m7] getGridX]]
set m7_reserved [dict create]
foreach position [reserved_tracks M7] { dict set m7_reserved $position 1 }

# First free M7 track near the jog, nearest first. Returns the new items
# or nothing, and the reason.
proc find_bridge {net group} {
    global m7_tracks m7_reserved search_tracks
    set points [dict get $group up]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
    if {[llength $ys] < 2} { return [list {} "both ends on one M6 track"] }
    if {[llength $points] != 2} { return [list {} "[llength $points] M6 ends"] }
    set centre [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
    set start [lsearch -sorted -integer -bisect $m7_tracks $centre]
    set candidates {}
    for {set i [expr {$start - $search_tracks}]} {$i <= $start + $search_tracks} {incr i} {
        if {$i < 0 || $i >= [llength $m7_tracks]} continue
        set x [lindex $m7_tracks $i]
        if {[dict exists $m7_reserved $x]} continue
        lappend candidates [list [expr {abs($x - [lindex $xs 0]) + abs($x - [lindex $xs 1])}] $x]
    }
    set own [$net getId]
    set removed [dict get $group members]
    set reasons [dict create]

    # Two cuts on adjacent M6 tracks are closer than the cut spacing.
    set spread [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$spread - $::cut_width < $::cut_space} { return [list {} "V6 cuts on adjacent M6 tracks too close"] }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set x [lindex $candidate 1]
        set items [reuse_cuts $own [bridge_items $x $points]]
        set fault ""
        foreach item $items {
            foreach shape [item_boxes $item] {
                lassign $shape layer x0 y0 x1 y1
                foreach neighbour [near_shapes $x0 $y0 $x1 $y1] {
                    if {[spacing_fault $layer [list $x0 $y0 $x1 $y1] $neighbour $own $removed]} {
                        set fault "[$layer getName] [lindex $neighbour 0 0]"
                        break
                    }
                }
                if {$fault ne ""} break
            }
            if {$fault ne ""} break
        }
        if {$fault eq ""} { return [list $items ""] }
        dict incr reasons [lindex [split $fault] 0]
    }
    return [list {} "no free M7 track within $search_tracks: [join [lmap {layer count} $reasons { string cat "$layer $count" }] {, }]"]
}

# M6 tracks strictly between the two ends of a jog, and what takes each
# at the jog's x, as a wrong-way M6 piece there would need them
proc between_tracks {net group} {
    global m6 m6_tracks m6_reserved side_space tip_space
    set points [dict get $group up]
    set x [lindex $points 0 0]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set taken [dict create free 0 signal 0 supply 0 blockage 0]
    foreach y $m6_tracks {
        if {$y <= [lindex $ys 0] || $y >= [lindex $ys end]} continue
        if {[dict exists $m6_reserved $y]} {
            dict incr taken blockage
            continue
        }
        set owner free
        set half [expr {[$m6 getWidth] / 2}]
        foreach shape [near_shapes [expr {$x - 100}] $y [expr {$x + 100}] $y] {
            lassign $shape who layer sx0 sy0 sx1 sy1
            if {$layer ne $m6 || [lindex $who 0] eq [$net getId]} continue
            if {$sy0 < $y + $half + $side_space && $sy1 > $y - $half - $side_space &&
                $sx0 < $x + $half + $tip_space && $sx1 > $x - $half - $tip_space} {
                set owner [expr {[lindex $who 0] in {supply blockage} ? [lindex $who 0] : "signal"}]
                break
            }
        }
        dict incr taken $owner
    }
    return $taken
}

# ======================================================================
# Pin access surroundings
# ======================================================================

# Other nets, supply and blockages on M6 over the pin and within reach,
# and the M6 tracks free at the pin's x
set m6_tracks [lsort -integer -unique [[$block findTrackGrid $m6] getGridY]]
set m6_reserved [dict create]
foreach position [reserved_tracks M6] { dict set m6_reserved $position 1 }
proc pin_surroundings {net box} {
    global m6 m6_tracks m6_reserved reach
    lassign $box x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set free 0
    set taken [dict create signal 0 supply 0 blockage 0]
    set first [lsearch -sorted -integer -bisect $m6_tracks [expr {$cy - $reach}]]
    foreach y [lrange $m6_tracks [expr {max($first, 0)}] end] {
        if {$y > $cy + $reach} break
        if {[dict exists $m6_reserved $y]} {
            dict incr taken blockage
            continue
        }
        set owner ""
        foreach shape [near_shapes [expr {$cx - 100}] $y [expr {$cx + 100}] $y] {
            lassign $shape who layer sx0 sy0 sx1 sy1
            if {$layer ne $m6 || [lindex $who 0] eq [$net getId]} continue
            if {$sy0 <= $y && $sy1 >= $y && $sx0 <= $cx + 50 && $sx1 >= $cx - 50} {
                set owner [expr {[lindex $who 0] in {supply blockage} ? [lindex $who 0] : "signal"}]
                break
            }
        }
        if {$owner eq ""} { incr free } else { dict incr taken $owner }
    }
    list $free $taken
}

# ======================================================================
# Repair and report
# ======================================================================

set report [open $report_dir/trunk_repair.txt w]
puts $report "database $database"
puts $report "trunk shapes below M6 beyond pin access: $beyond_count on [dict size $low_nets] nets"
puts $report "unusual wire data: $unusual"

set edits [dict create]
set summary [dict create]
set windows [open $report_dir/bridge_windows.txt w]
set m6_pitch [dbu 0.064]
foreach group $groups {
    set net [dict get $group net]
    set class [dict get $group class]
    set far [dict get $group far]
    set points [dict get $group up]
    dict incr summary "$class groups"
    dict incr summary "$class shapes" $far
    set where [join [lmap point [lrange $points 0 0] { format "%s %s" [um [lindex $point 0]] [um [lindex $point 1]] }]]
    set longest "[um [dict get $group longest]] um [dict get $group longest_layer]"
    if {$class in {jog detour}} {
        set ys [lmap point $points { lindex $point 1 }]
        set shift [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($m6_pitch)}]
        lassign [find_bridge $net $group] items reason
        if {$items ne {}} {
            dict lappend edits [$net getId] [list [dict get $group members] $items]
            foreach item $items {
                foreach shape [item_boxes $item] { index_shape "[$net getId] new" {*}[lrange $shape 0 4] }
            }
            set x [lindex $items end 2]
            set outcome "bridged on M7 at [um $x]"
            set boxes [concat {*}[lmap item $items { item_boxes $item }]]
            set margin [dbu 1.0]
            puts $windows [format "%s %s %s %s" \
                [um [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin}]] \
                [um [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]] - $margin}]] \
                [um [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin}]] \
                [um [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 4 }]] + $margin}]]]
            dict incr summary "$class bridged"
            dict incr summary "$class shapes bridged" $far
        } else {
            set outcome "kept: $reason"
        }
        set ends [join [lmap point $points { format "%s %s" [um [lindex $point 0]] [um [lindex $point 1]] }] " to "]
        puts $report [format "%-7s %-24s %2d shapes %-8s longest %s, M6 shift %.1f tracks, %s, M6 between %s, %s" $class \
            [$net getName] $far [join [dict get $group layers] ,] $longest $shift $ends [between_tracks $net $group] $outcome]
    } elseif {$class eq "pin access"} {
        set served [dict get $group served]
        lassign [pin_surroundings $net [dict get $group pin_box]] free taken
        puts $report [format "%-7s %-24s %2d shapes %-8s longest %s, M6 at %s, %d pins %s, M6 tracks within reach free at the pin %d, taken %s" \
            access [$net getName] $far [join [dict get $group layers] ,] $longest [expr {$where eq "" ? "none" : $where}] \
            [llength $served] [join $served "; "] $free $taken]
    } else {
        puts $report [format "%-7s %-24s %2d shapes %-8s longest %s, M6 ends %d" $class [$net getName] $far \
            [join [dict get $group layers] ,] $longest [llength $points]]
    }
}
close $windows
puts $report "summary: $summary"
puts "summary: $summary"

# Each edited net gets its wire again, item by item, and its new shapes
# must equal the old ones less the jogs plus the bridges.
proc add_point {encoder x y extension width} {
    if {$extension == $width / 2} {
        $encoder addPoint $x $y
    } else {
        $encoder addPoint $x $y $extension 0
    }
}

proc encode {net items} {
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
        switch [lindex $item 0] {
            wire {
                lassign $item - layer x0 y0 x1 y1 width extension0 extension1 rule
                if {$rule ne ""} {
                    $encoder newPath $layer ROUTED $rule
                } else {
                    $encoder newPath $layer ROUTED
                }
                add_point $encoder $x0 $y0 $extension0 $width
                add_point $encoder $x1 $y1 $extension1 $width
            }
            via {
                lassign $item - via x y technology
                $encoder newPath [$via getBottomLayer] ROUTED
                $encoder addPoint $x $y
                if {$technology} {
                    $encoder addTechVia $via
                } else {
                    $encoder addVia $via
                }
            }
            patch {
                lassign $item - layer x0 y0 x1 y1
                $encoder newPath $layer ROUTED
                $encoder addPoint $x0 $y0
                $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
            }
        }
    }
    $encoder end
}

proc shape_keys {items} {
    set keys {}
    foreach item $items {
        foreach shape [item_boxes $item] { lappend keys "[[lindex $shape 0] getName] [lrange $shape 1 4]" }
    }
    lsort $keys
}

# Connectivity of a net from its shapes: the number of groups that its
# pins fall into, and the number of items joined to no pin
proc find_root {name index} {
    upvar 1 $name parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

proc pin_groups {net items} {
    global tech
    set nodes {}
    foreach item $items {
        lappend nodes [lmap shape [item_boxes $item] { lrange $shape 0 4 }]
    }
    set first_pin [llength $nodes]
    foreach iterm [$net getITerms] {
        set layer [$tech findRoutingLayer [pin_level [$iterm getMTerm]]]
        lappend nodes [list [list $layer {*}[box_of [$iterm getBBox]]]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend nodes [lmap box [$bpin getBoxes] { list [$box getTechLayer] {*}[box_of $box] }]
        }
    }

    set cell [ord::microns_to_dbu 0.5]
    array set parent {}
    set bins [dict create]
    set index 0
    foreach node $nodes {
        set parent($index) $index
        foreach box $node {
            lassign $box layer x0 y0 x1 y1
            for {set bx [expr {$x0 / $cell}]} {$bx <= $x1 / $cell} {incr bx} {
                for {set by [expr {$y0 / $cell}]} {$by <= $y1 / $cell} {incr by} {
                    dict lappend bins "$layer $bx $by" [list $index $x0 $y0 $x1 $y1]
                }
            }
        }
        incr index
    }
    dict for {key entries} $bins {
        set count [llength $entries]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $entries $i] a ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $entries $j] b bx0 by0 bx1 by1
                if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                    set ra [find_root parent $a]
                    set rb [find_root parent $b]
                    if {$ra != $rb} { set parent($rb) $ra }
                }
            }
        }
    }

    set pin_roots [dict create]
    for {set i $first_pin} {$i < [llength $nodes]} {incr i} { dict set pin_roots [find_root parent $i] 1 }
    set loose 0
    for {set i 0} {$i < $first_pin} {incr i} {
        if {![dict exists $pin_roots [find_root parent $i]]} { incr loose }
    }
    list [dict size $pin_roots] $loose
}

set mismatches 0
set opens 0
set edited 0
if {$output ne ""} {
    dict for {id changes} $edits {
        lassign [dict get $low_nets $id] net items
        set removed {}
        set added {}
        foreach change $changes {
            lassign $change members new
            lappend removed {*}$members
            lappend added {*}$new
        }
        set kept {}
        set index 0
        foreach item $items {
            if {$index ni $removed} { lappend kept $item }
            incr index
        }
        set expected [shape_keys [concat $kept $added]]
        set before [pin_groups $net $items]
        encode $net [concat $kept $added]
        set after_items [wire_items [$net getWire]]
        set actual [shape_keys $after_items]
        if {$actual ne $expected} {
            incr mismatches
            puts $report "shape mismatch after encoding [$net getName]"
        }
        set after [pin_groups $net $after_items]
        puts $report [format "connectivity %-24s pin groups %d before, %d after, loose items %d before, %d after" \
            [$net getName] [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
        if {[lindex $after 0] != 1 || [lindex $after 1] > [lindex $before 1]} { incr opens }
        incr edited
    }
    write_db $output
    puts $report "edited nets $edited, shape mismatches $mismatches, nets not connected after $opens, written $output"
    puts "edited nets $edited, shape mismatches $mismatches, nets not connected after $opens"
}
close $report
