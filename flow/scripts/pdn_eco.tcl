# ----------------------------------------------------------------------
# pdn_eco.tcl: more M8 straps on the routed database
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/5_5_eco_route.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m8    [$tech findLayer M8]
set m9    [$tech findLayer M9]
set spacing [ord::microns_to_dbu $pdn_eco_spacing_um]
set height  [ord::microns_to_dbu $m8_strap_width_um]
set report  [open $report_dir/5_6_pdn_eco.txt w]

# The die's feed points sit on a few M9 straps of each rail, so current
# crosses between straps on M8. The original M8 straps (one per 10.8 um
# per rail) gave 2.11% of static drop from the feed points. Signals end
# at M7, so M8 takes more straps of each net after routing, in every
# band that the other net's straps, stack pads and vias leave free.

# ======================================================================
# Existing M8 shapes and M9 straps
# ======================================================================

proc m8_shapes {net} {
    global m8
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                if {"M8" ni $layers} continue
            } elseif {[$box getTechLayer] ne $m8} {
                continue
            }
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc m8_straps {net} {
    global m8 height
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m8} continue
            if {[$box getDY] == $height && [$box getDX] > 100 * $height} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort -integer -index 1 $straps]
}

proc m9_straps {net} {
    global m9
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $straps
}

# Vias between M8 and M9 of one net, and whether one lies within spacing
# of a new via centred at x on a strap from y
proc m9_vias {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getTopLayer] getName] ne "M9"} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc cut_near {boxes x y} {
    global spacing height via_half_width
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 + $spacing <= $x - $via_half_width || $bx0 - $spacing >= $x + $via_half_width} continue
        if {$by1 + $spacing <= $y || $by0 - $spacing >= $y + $height} continue
        return 1
    }
    return 0
}

set obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m8} {
        lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ======================================================================
# Free bands
# ======================================================================

# Rows of the y axis that a shape blocks for a strap spanning x0 to x1
proc blocked_rows {boxes x0 x1} {
    global spacing
    set rows {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 + $spacing <= $x0 || $bx0 - $spacing >= $x1} continue
        lappend rows [list [expr {$by0 - $spacing}] [expr {$by1 + $spacing}]]
    }
    return [lsort -integer -index 0 $rows]
}

# Strap places of the given height in the gaps between blocked rows,
# one centred in each gap, and a second where the gap takes two
proc strap_places {rows y_low y_high} {
    global height spacing
    set places {}
    set free $y_low
    foreach row [concat $rows [list [list $y_high $y_high]]] {
        lassign $row low high
        if {$high <= $y_low} continue
        if {$low > $y_high} { set low $y_high }
        if {$low > $free} {
            set gap [expr {$low - $free}]
            set count [expr {($gap + $spacing) / ($height + $spacing)}]
            if {$count > 2} { set count 2 }
            if {$count >= 1} {
                set used [expr {$count * $height + ($count - 1) * $spacing}]
                set start [expr {$free + ($gap - $used) / 2}]
                for {set index 0} {$index < $count} {incr index} {
                    lappend places [expr {$start + $index * ($height + $spacing)}]
                }
            }
        }
        if {$high > $free} { set free $high }
        if {$free >= $y_high} break
    }
    return $places
}

# ======================================================================
# New straps and their M9 vias
# ======================================================================

set via [$block findVia $pdn_eco_via]
if {$via eq "NULL"} { error "no block via $pdn_eco_via in the database" }
set via_half_width [expr {[ord::microns_to_dbu $m9_strap_width_um] / 2}]

# Places of each net's new straps, against the other net's shapes
proc candidates {net other} {
    global block height spacing obstructions report
    set blocking [concat [m8_shapes $other] $obstructions]
    set own_shapes [m8_shapes $net]
    set own_straps [m8_straps $net]
    set places {}
    set straddled 0

    # Each original strap's x span holds for the rows up to the next one,
    # so straps beside the via keep-out start where the originals do
    set previous_top [[$block getCoreArea] yMin]
    for {set index 0} {$index <= [llength $own_straps]} {incr index} {
        if {$index < [llength $own_straps]} {
            lassign [lindex $own_straps $index] x0 y0 x1 y1
            set y_high [expr {$y0 - $spacing}]
        } else {
            lassign [lindex $own_straps end] x0 y0 x1 y1
            set y_high [expr {[[$block getCoreArea] yMax] - $height}]
        }
        set span_x0 $x0
        set span_x1 $x1
        if {$index > 0} {
            lassign [lindex $own_straps [expr {$index - 1}]] px0 py0 px1 py1
            set span_x0 [expr {max($x0, $px0)}]
            set span_x1 [expr {min($x1, $px1)}]
        }
        set rows [blocked_rows $blocking $span_x0 $span_x1]
        foreach y [strap_places $rows [expr {$previous_top + $spacing}] $y_high] {
            set box [list $span_x0 $y $span_x1 [expr {$y + $height}]]
            if {[conflicts $box $own_shapes 1]} { incr straddled; continue }
            lappend places $box
        }
        if {$index < [llength $own_straps]} { set previous_top $y1 }
    }
    puts $report [format "%s: %d places left out where a shape of the net would cross a strap's edge" \
        [$net getName] $straddled]
    return $places
}

# Shapes within spacing of a box. A shape of the strap's own net may lie
# inside it, but one that crosses its edge leaves steps and notches shorter
# than the kit's M8 minimum (M8.L.1, M8.S.1).
proc conflicts {box boxes {inside_ok 0}} {
    global spacing
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox1 + $spacing <= $x0 || $ox0 - $spacing >= $x1} continue
        if {$oy1 + $spacing <= $y0 || $oy0 - $spacing >= $y1} continue
        if {$inside_ok && $ox0 >= $x0 && $ox1 <= $x1 && $oy0 >= $y0 && $oy1 <= $y1} continue
        return 1
    }
    return 0
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set places [dict create VDD [candidates $vdd $vss] VSS [candidates $vss $vdd]]
set original [dict create VDD [llength [m8_straps $vdd]] VSS [llength [m8_straps $vss]]]

# A band that both nets could take goes to the net with fewer straps so
# far, bands taken in order from the south
set queue {}
foreach net_name {VDD VSS} {
    foreach box [dict get $places $net_name] { lappend queue [list $net_name {*}$box] }
}
set accepted [dict create VDD {} VSS {}]
set other_of [dict create VDD VSS VSS VDD]
foreach entry [lsort -integer -index 2 $queue] {
    set net_name [lindex $entry 0]
    set box [lrange $entry 1 end]
    set other_name [dict get $other_of $net_name]
    if {[conflicts $box [dict get $accepted $other_name]]} continue
    set rivals {}
    foreach candidate [dict get $places $other_name] {
        if {[lindex $candidate 1] >= [lindex $box 1] && [conflicts $box [list $candidate]]} { lappend rivals $candidate }
    }
    if {[llength $rivals] > 0 && [llength [dict get $accepted $net_name]] > [llength [dict get $accepted $other_name]]} continue
    dict lappend accepted $net_name $box
}

# Straps and their vias to every M9 strap of the net that they cross,
# except beside a stack's own via
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set columns [m9_straps $net]
    set own_cuts [m9_vias $net]
    set swire [odb::dbSWire_create $net ROUTED]
    set vias 0
    set skipped 0
    foreach box [dict get $accepted $net_name] {
        lassign $box x0 y x1 y1
        odb::dbSBox_create $swire $m8 {*}$box STRIPE
        foreach column $columns {
            lassign $column cx0 cy0 cx1 cy1
            if {$cx0 < $x0 || $cx1 > $x1} continue
            if {$cy0 > $y || $cy1 < $y1} continue
            set center_x [expr {($cx0 + $cx1) / 2}]
            if {[cut_near $own_cuts $center_x $y]} { incr skipped; continue }
            odb::dbSBox_create $swire $via $center_x [expr {$y + $height / 2}] STRIPE
            incr vias
        }
    }
    puts $report [format "%s: %d M8 straps added to %d of %d places, %d vias to M9, %d left out beside a stack's via" \
        $net_name [llength [dict get $accepted $net_name]] [dict get $original $net_name] [llength [dict get $places $net_name]] $vias $skipped]
}
close $report
puts [exec cat $report_dir/5_6_pdn_eco.txt]

save_stage 5_6_pdn_eco
