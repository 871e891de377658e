# ----------------------------------------------------------------------
# pdn.tcl: power grid on M8 and M9 with via stacks to the rails
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/rules.tcl
open_stage 2_floorplan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ======================================================================
# Rails and straps
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign $rail_layers rail_low rail_high
lassign $supply_layers strap_low strap_high
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rail_pitch_um [expr {2 * [ord::dbu_to_microns $row_height]}]

# The straps are cut around the via keep-out by its routing blockages.
# M8 and M9 vias follow the deck's cut pitch, which is wider than
# pdngen's default.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_high
add_pdn_stripe -grid core -layer $rail_low  -width $rail_width_um -pitch $rail_pitch_um -offset 0 -followpins
add_pdn_stripe -grid core -layer $rail_high -width $rail_width_um -pitch $rail_pitch_um -offset 0 -followpins
add_pdn_connect -grid core -layers [list $rail_low $rail_high]
add_pdn_stripe -grid core -layer $strap_low  -width $m8_strap_width_um -pitch $m8_strap_pitch_um \
    -spacing [expr {$m8_strap_pitch_um / 2 - $m8_strap_width_um}] -offset $m8_strap_offset_um
add_pdn_stripe -grid core -layer $strap_high -width $m9_strap_width_um -pitch $m9_strap_pitch_um \
    -spacing [expr {$m9_strap_pitch_um / 2 - $m9_strap_width_um}] -offset $m9_strap_offset_um
add_pdn_connect -grid core -layers [list $strap_low $strap_high] -cut_pitch [list $m8_m9_cut_pitch_um $m8_m9_cut_pitch_um]
pdngen

# ======================================================================
# Via stacks
# ======================================================================

# Between M8/M9 and the rails or the SRAM supply pins only single-cut
# stacks of the kit's default vias are built, so that their M6 and M7
# pads can sit between the reserved tracks. A stack lands on a free M7
# track under its M9 strap. Where the rail's own height would put the M6
# pad on a reserved track, or the M8 pad against a strap of the other
# net, an M5 jog moves the upper part to the nearest free M6 track. Each
# rail is tied to every second strap of its net, and to every strap near
# its ends.

proc boxes_on {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc free_tracks {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    set reserved [dict create]
    foreach position [reserved_tracks $layer_name] { dict set reserved $position 1 }
    return [lmap position [lsort -integer -unique $positions] {
        if {[dict exists $reserved $position]} continue
        set position
    }]
}

# Pad half sizes in DBU: x and y of each intermediate layer
set dbu_per_um [$block getDbUnitsPerMicron]
proc half {um} { expr {round($um * $::dbu_per_um / 2.0)} }
set pad_m3 [list [half 0.018] [half 0.038]]
set pad_m4 [list [half 0.084] [half 0.024]]
set pad_m6 [list [half 0.070] [half 0.032]]
set pad_m7 [list [half 0.032] [half 0.070]]
set pad_m8 [list [half 0.190] [half 0.040]]
set m5_half_width   [half 0.024]
set m5_min_length   [expr {round(0.084 * $dbu_per_um)}]
set via_m5_reach    [half 0.054]
set m8_spacing      [expr {round(0.040 * $dbu_per_um)}]
set max_jog         [expr {round($stack_max_jog_um * $dbu_per_um)}]
set end_reach       [expr {round($stack_end_reach_um * $dbu_per_um)}]
set macro_spacing   [expr {round($macro_stack_spacing_um * $dbu_per_um)}]
set short_rail      [expr {round($short_rail_um * $dbu_per_um)}]
set rail_end_dense  [expr {round($rail_end_dense_um * $dbu_per_um)}]

set free_m6 [free_tracks M6]
set free_m7 [free_tracks M7]
set m6_step [lindex [[$block findTrackGrid [$tech findLayer M6]] getGridPatternY 0] 2]

# The M6 track for the upper part of a stack from height y, or -1 when
# no free track within the jog limit and under the M9 strap clears the M8
# straps. Landing inside a strap of the own net ends the stack on M8.
proc upper_track {x y net_name strap_low strap_high max_jog} {
    global free_m6 m6_step pad_m8 m8_spacing m8_straps
    lassign $pad_m8 half_x half_y
    set first [lsearch -bisect -integer $free_m6 [expr {$y - $max_jog}]]
    set candidates {}
    for {set index [expr {max($first, 0)}]} {$index < [llength $free_m6]} {incr index} {
        set track [lindex $free_m6 $index]
        if {$track > $y + $max_jog} break
        if {$track - $half_y < $strap_low || $track + $half_y > $strap_high} continue
        if {abs($track - $y) <= $max_jog} { lappend candidates [list [expr {abs($track - $y)}] $track] }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set track [lindex $candidate 1]
        set verdict free
        foreach strap $m8_straps {
            lassign $strap strap_net x0 y0 x1 y1
            if {$x + $half_x + $m8_spacing <= $x0 || $x - $half_x - $m8_spacing >= $x1} continue
            if {$track + $half_y + $m8_spacing <= $y0 || $track - $half_y - $m8_spacing >= $y1} continue
            if {$strap_net eq $net_name && $track - $half_y >= $y0 && $track + $half_y <= $y1} {
                set verdict strap
            } else {
                set verdict blocked
                break
            }
        }
        if {$verdict ne "blocked"} { return [list $track $verdict] }
    }
    return {-1 blocked}
}

proc pad {swire layer x y size} {
    lassign $size half_x half_y
    odb::dbSBox_create $swire $layer [expr {$x - $half_x}] [expr {$y - $half_y}] \
        [expr {$x + $half_x}] [expr {$y + $half_y}] STRIPE
}

proc via {swire name x y} {
    odb::dbSBox_create $swire [[ord::get_db_tech] findVia $name] $x $y STRIPE
}

# One stack at x from a rail on M2 or a supply pin on M4 at height y, up
# to an M9 strap that spans strap_low to strap_high
proc build_stack {swire net_name bottom x y strap_low strap_high} {
    global max_jog end_reach
    # A rail beyond the end of its strap (where the strap stops short of
    # the via keep-out) reaches the strap by a longer M5 jog.
    set jog [expr {$y < $strap_low || $y > $strap_high ? $end_reach : $max_jog}]
    global pad_m3 pad_m4 pad_m6 pad_m7 pad_m8 m5_half_width m5_min_length via_m5_reach
    lassign [upper_track $x $y $net_name $strap_low $strap_high $jog] upper landing
    if {$upper < 0} { return 0 }

    set tech [ord::get_db_tech]
    if {$bottom eq "M2"} {
        via $swire VIA23 $x $y
        pad $swire [$tech findLayer M3] $x $y $pad_m3
        via $swire VIA34 $x $y
        pad $swire [$tech findLayer M4] $x $y $pad_m4
    }
    via $swire VIA45 $x $y

    set low  [expr {min($y, $upper) - $via_m5_reach}]
    set high [expr {max($y, $upper) + $via_m5_reach}]
    set short [expr {$m5_min_length - ($high - $low)}]
    if {$short > 0} {
        set low  [expr {$low - ($short + 1) / 2}]
        set high [expr {$high + ($short + 1) / 2}]
    }
    odb::dbSBox_create $swire [$tech findLayer M5] [expr {$x - $m5_half_width}] $low \
        [expr {$x + $m5_half_width}] $high STRIPE

    via $swire VIA56 $x $upper
    pad $swire [$tech findLayer M6] $x $upper $pad_m6
    via $swire VIA67 $x $upper
    pad $swire [$tech findLayer M7] $x $upper $pad_m7
    via $swire VIA78 $x $upper
    if {$landing eq "free"} {
        pad $swire [$tech findLayer M8] $x $upper $pad_m8
        via $swire VIA89 $x $upper
    }
    return 1
}

set m8_straps {}
foreach net_name {VDD VSS} {
    foreach box [boxes_on [$block findNet $net_name] $strap_low] {
        lappend m8_straps [list $net_name {*}$box]
    }
}

set stack_margin [expr {round($stack_strap_margin_um * $dbu_per_um)}]
set stack_report [open $report_dir/pdn_stacks.txt w]
foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]

    # Stack columns: the free M7 track nearest each strap's centre, and
    # the strap's index among the net's strap positions
    set columns {}
    set positions [lsort -integer -unique [lmap strap [boxes_on $net $strap_high] { lindex $strap 0 }]]
    foreach strap [boxes_on $net $strap_high] {
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
        set centre [expr {($strap_x0 + $strap_x1) / 2}]
        set column [lindex $free_m7 [lsearch -bisect -integer $free_m7 $centre]]
        if {$column - $strap_x0 < $stack_margin || $strap_x1 - $column < $stack_margin} continue
        lappend columns [list $column $strap_y0 $strap_y1 [lsearch -exact $positions $strap_x0]]
    }

    # Over an SRAM, where no rail or cell needs the tracks, each strap
    # takes several columns of stacks: the free M7 tracks inside it, at
    # least macro_spacing apart, from the centre outwards. One column
    # a strap left the 64x64 register files 3.9% down (run 06).
    set macro_columns {}
    foreach strap [boxes_on $net $strap_high] {
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
        set centre [expr {($strap_x0 + $strap_x1) / 2}]
        set inside [lmap track $free_m7 {
            expr {$track - $strap_x0 < $stack_margin || $strap_x1 - $track < $stack_margin ? [continue] : $track}
        }]
        set taken {}
        foreach track [lsort -command [list apply {{centre a b} {
            expr {abs($a - $centre) - abs($b - $centre)}
        }} $centre] $inside] {
            set clear 1
            foreach other $taken {
                if {abs($other - $track) < $macro_spacing} { set clear 0; break }
            }
            if {$clear} { lappend taken $track }
        }
        foreach track $taken {
            lappend macro_columns [list $track $strap_y0 $strap_y1]
        }
    }

    set built 0
    set missed 0
    set unfed {}

    # Each rail segment is tied to every second strap of its net, by rail
    # and strap parity, and to at least one.
    foreach rail [lsort -unique [boxes_on $net $rail_high]] {
        lassign $rail x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        set parity [expr {round(double($y) / $row_height) / 2}]
        set crossing {}
        foreach column $columns {
            lassign $column x strap_y0 strap_y1 index
            if {$x < $x0 + $stack_margin || $x > $x1 - $stack_margin} continue
            if {$y < $strap_y0 - $end_reach || $y > $strap_y1 + $end_reach} continue
            lappend crossing [list $x [expr {($index + $parity) % 2}] $strap_y0 $strap_y1]
        }
        # Short rail segments, between macros, are tied to every strap.
        # Near its ends a rail is fed from one side only, and the cells
        # beside a macro (its clock gate and clock buffers) sit there:
        # within rail_end_dense of either end every strap is tied too.
        if {$x1 - $x0 < $short_rail} {
            set chosen $crossing
        } else {
            set chosen [lmap place $crossing {
                set x [lindex $place 0]
                expr {[lindex $place 1] && $x - $x0 > $rail_end_dense && $x1 - $x > $rail_end_dense ? [continue] : $place}
            }]
        }
        if {$chosen eq {} && $crossing ne {}} { set chosen [list [lindex $crossing 0]] }
        set fed 0
        foreach place $chosen {
            lassign $place x parity strap_y0 strap_y1
            if {[build_stack $swire $net_name M2 $x $y $strap_y0 $strap_y1]} { incr built; incr fed } else { incr missed }
        }
        if {!$fed} {
            foreach place $crossing {
                lassign $place x parity strap_y0 strap_y1
                if {[build_stack $swire $net_name M2 $x $y $strap_y0 $strap_y1]} { incr built; incr fed; break }
            }
        }
        if {!$fed} { lappend unfed $rail }
    }

    # Every M4 supply stripe of an SRAM under a strap of its net
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne $net} continue
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                if {[$layer getName] ne "M4"} continue
                set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
                foreach column $macro_columns {
                    lassign $column x strap_y0 strap_y1
                    if {$x < [$rect xMin] + $stack_margin || $x > [$rect xMax] - $stack_margin} continue
                    if {$y < $strap_y0 || $y > $strap_y1} continue
                    if {[build_stack $swire $net_name M4 $x $y $strap_y0 $strap_y1]} { incr built } else { incr missed }
                }
            }
        }
    }

    puts $stack_report [format "%-4s %8d stacks %6d places without a free track %4d rail segments unfed" \
        $net_name $built $missed [llength $unfed]]
    foreach rail $unfed {
        puts $stack_report "     unfed rail [lmap value $rail { ord::dbu_to_microns $value }]"
    }
    if {[llength $unfed] > 0} { set pdn_unfed 1 }
}
close $stack_report
puts [exec cat $report_dir/pdn_stacks.txt]
if {[info exists pdn_unfed]} { error "rail segments without a via stack, see $report_dir/pdn_stacks.txt" }

# ======================================================================
# Checks
# ======================================================================

set_parasitics
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
