# ----------------------------------------------------------------------
# final_rules.tcl: rule report on the final database
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/final_rules_settings.tcl
source $flow_dir/scripts/checks.tcl
source $flow_dir/scripts/rules.tcl
source $flow_dir/scripts/clock_layers.tcl
set_thread_count $final_rules_threads

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set database   [setting FINAL_DB $build_dir/6_final.odb]
set spef       [setting FINAL_SPEF ""]
set corner     [setting FINAL_CORNER $slow_corner]
set items      [setting FINAL_ITEMS {clock_trunk_layers padding reserved_tracks slvt_share utilization clock_skew}]
set report_dir [setting FINAL_RULES_DIR $root_dir/build/final_rules]
file mkdir $report_dir

# A case under tests/cases may change the settings or the loaded design
# before the checks, to show that each item can fail.
set check_case [setting CHECK_CASE ""]
if {$check_case ne ""} {
    source $check_case
    if {[info procs edit_settings] ne ""} { edit_settings }
}

read_db $database
read_kit_liberty $corner
set_parasitics
read_mode_sdc func
if {[info procs edit_design] ne ""} { edit_design }

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0
set report [open $report_dir/final_rules_$corner.txt w]
puts $report "database $database, corner $corner"

proc um {dbu} { format %.3f [ord::dbu_to_microns $dbu] }

proc verdict {item passed detail} {
    global failures report
    set line [format "%s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    puts $line
    puts $report $line
    if {!$passed} { incr failures }
}

# Findings go to the report, up to 200 of each kind, and the first of
# them to the verdict line.
proc findings {item title list} {
    global report
    if {$list eq {}} return
    puts $report "$item: [llength $list] $title"
    foreach entry [lrange $list 0 199] { puts $report "  $entry" }
}

# An item that stops with an error has not been computed, and fails.
proc check_item {item body} {
    global items
    if {$item ni $items} return
    set start [clock seconds]
    if {[catch {uplevel #0 $body} message options]} {
        puts [dict get $options -errorinfo]
        verdict $item 0 "not computed: [lindex [split $message \n] 0]"
    }
    puts "$item took [expr {[clock seconds] - $start}] s"
}

# ======================================================================
# Routed shapes
# ======================================================================

# Metal of a via on each routing layer, relative to its origin
set via_metal [dict create]
proc via_boxes {via} {
    global via_metal
    set key "[$via getObjectType] [$via getName]"
    if {![dict exists $via_metal $key]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend boxes [list $layer {*}[box_of $box]] }
        }
        dict set via_metal $key $boxes
    }
    return [dict get $via_metal $key]
}

proc placed_via {via x y kind} {
    lmap box [via_boxes $via] {
        lassign $box layer x0 y0 x1 y1
        list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $kind 0
    }
}

# Shapes of a routed net as {layer x0 y0 x1 y1 kind length}, with kind
# wire, via or patch and the centre-line length of a wire
set decoder [odb::dbWireDecoder]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT RULE END_DECODE} {
    set opcode($name) [set ::odb::dbWireDecoder_$name]
}

proc net_shapes {wire} {
    global decoder opcode
    $decoder begin $wire
    set shapes {}
    set patches {}
    set layer ""
    set point {}
    set width 0
    while {[set op [$decoder next]] != $opcode(END_DECODE)} {
        if {$op == $opcode(POINT) || $op == $opcode(POINT_EXT)} {
            if {$op == $opcode(POINT)} {
                lassign [$decoder getPoint] x y
                set extension [expr {$width / 2}]
            } else {
                lassign [$decoder getPoint_ext] x y extension
            }
            if {$point ne {}} {
                lassign $point px py pextension
                set half [expr {$width / 2}]
                if {$px == $x && $py == $y} {
                    lappend shapes [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] wire 0]
                } else {
                    if {$py == $y} {
                        set x0 [expr {min($px - $pextension, $x - $extension)}]
                        set x1 [expr {max($px + $pextension, $x + $extension)}]
                        set box [list $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
                    } else {
                        set y0 [expr {min($py - $pextension, $y - $extension)}]
                        set y1 [expr {max($py + $pextension, $y + $extension)}]
                        set box [list [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
                    }
                    lappend shapes [list $layer {*}$box wire [expr {abs($x - $px) + abs($y - $py)}]]
                }
            }
            set point [list $x $y $extension]
        } elseif {$op == $opcode(TECH_VIA) || $op == $opcode(VIA)} {
            set via [expr {$op == $opcode(TECH_VIA) ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign [$decoder getPoint] x y
            lappend shapes {*}[placed_via $via $x $y via]
            set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
            set width [$layer getWidth]
            set point [list $x $y [expr {$width / 2}]]
        } elseif {$op == $opcode(PATH) || $op == $opcode(SHORT) || $op == $opcode(VWIRE) || $op == $opcode(JUNCTION)} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set point {}
        } elseif {$op == $opcode(RULE)} {
            set width [[$decoder getRule] getWidth]
        } elseif {$op == $opcode(RECT)} {
            lappend patches [list $layer {*}[lrange $point 0 1]]
        }
    }

    # The Tcl binding of the decoder returns no offsets of a patch
    # rectangle, so they are read from the wire's own data, where a
    # rectangle is opcode 14 followed by its four offsets.
    if {$patches ne {}} {
        set offsets {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            if {([$wire getOpcode $index] & 0x1f) == 14} {
                lappend offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
            }
        }
        if {[llength $offsets] != [llength $patches]} {
            error "[llength $patches] patch rectangles decoded but [llength $offsets] found in the data of [[$wire getNet] getName]"
        }
        foreach patch $patches offset $offsets {
            lassign $patch layer x y
            lassign $offset dx0 dy0 dx1 dy1
            set x0 [expr {$x + min($dx0, $dx1)}]
            set x1 [expr {$x + max($dx0, $dx1)}]
            set y0 [expr {$y + min($dy0, $dy1)}]
            set y1 [expr {$y + max($dy0, $dy1)}]
            lappend shapes [list $layer $x0 $y0 $x1 $y1 patch [expr {max($x1 - $x0, $y1 - $y0)}]]
        }
    }
    return $shapes
}

set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed_nets }
}

# ======================================================================
# Clock trunk layers
# ======================================================================

# A trunk wire below the trunk layers is pin access when it is at most
# clock_pin_access_um long and lies within that distance of a pin of its
# net. Via metal below the trunk layers must lie within the same reach.
check_item clock_trunk_layers {
    if {$routed_nets == 0} { error "the database holds no routed wire" }
    set lowest [[$tech findLayer [lindex $clock_trunk_layers 0]] getRoutingLevel]
    set reach  [ord::microns_to_dbu $clock_pin_access_um]
    set bin    [expr {4 * $reach}]
    set trunk  [clock_trunk_nets]
    set unrouted {}
    set beyond {}
    set accesses 0
    foreach net $trunk {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted [$net getName]
            continue
        }

        # Pin reach by bins of four reaches
        set pins [dict create]
        set boxes [lmap iterm [$net getITerms] { box_of [$iterm getBBox] }]
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] { lappend boxes [box_of [$bpin getBBox]] }
        }
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set region [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
            lassign $region rx0 ry0 rx1 ry1
            for {set bx [expr {$rx0 / $bin}]} {$bx <= $rx1 / $bin} {incr bx} {
                for {set by [expr {$ry0 / $bin}]} {$by <= $ry1 / $bin} {incr by} {
                    dict lappend pins "$bx $by" $region
                }
            }
        }

        foreach shape [net_shapes $wire] {
            lassign $shape layer x0 y0 x1 y1 kind length
            if {[$layer getRoutingLevel] >= $lowest || [$layer getRoutingLevel] == 0} continue
            set near 0
            set key "[expr {($x0 + $x1) / 2 / $bin}] [expr {($y0 + $y1) / 2 / $bin}]"
            if {[dict exists $pins $key]} {
                foreach region [dict get $pins $key] {
                    lassign $region rx0 ry0 rx1 ry1
                    if {$x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1} {
                        set near 1
                        break
                    }
                }
            }
            if {$near && $length <= $reach} {
                incr accesses
            } else {
                lappend beyond [format "%s %s %s %.3f um at %s %s" [$net getName] [$layer getName] $kind \
                    [ord::dbu_to_microns $length] [um $x0] [um $y0]]
            }
        }
    }
    findings clock_trunk_layers "trunk nets without wires" $unrouted
    findings clock_trunk_layers "trunk shapes below [lindex $clock_trunk_layers 0] beyond pin access" $beyond
    verdict clock_trunk_layers [expr {$unrouted eq {} && $beyond eq {} && [llength $trunk] > 0}] \
        [format "%d trunk nets, %d unrouted, %d shapes below %s within %.1f um of a pin, %d beyond%s" \
            [llength $trunk] [llength $unrouted] $accesses [lindex $clock_trunk_layers 0] $clock_pin_access_um \
            [llength $beyond] [expr {$beyond eq {} ? "" : ", first [lindex $beyond 0]"}]]
}

# ======================================================================
# Placement padding
# ======================================================================

# Every instance counts as a neighbour except fill and decap cells. A
# macro counts in every row it covers.
check_item padding {
    set padded [dict create]
    foreach master [padded_masters] { dict set padded $master 1 }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set clear [expr {$padding_sites * $site_width}]
    set row_ys [lsort -integer -unique [lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]

    set rows [dict create]
    set checked 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} continue
        set free 0
        foreach pattern $padding_free_masters {
            if {[string match $pattern $name]} { set free 1 }
        }
        if {$free} continue
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        set entry [list $x0 $x1 [dict exists $padded $name] [$inst getName]]
        if {[$master isBlock]} {
            foreach y $row_ys {
                if {$y + $row_height > $y0 && $y < $y1} { dict lappend rows $y $entry }
            }
        } else {
            dict lappend rows $y0 $entry
            if {[dict exists $padded $name]} { incr checked }
        }
    }

    set violations {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        set rightmost -1000000000
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $cells $index] x0 x1 is_padded name
            if {$is_padded} {
                set left [expr {$x0 - $rightmost}]
                set right 1000000000
                if {$index + 1 < $count} { set right [expr {[lindex $cells [expr {$index + 1}] 0] - $x1}] }
                if {$left < $clear || $right < $clear} {
                    lappend violations [format "%s at %s %s: %s sites clear on the left, %s on the right" $name [um $x0] [um $y] \
                        [expr {$left > 100 * $site_width ? "many" : $left / double($site_width)}] \
                        [expr {$right > 100 * $site_width ? "many" : $right / double($site_width)}]]
                }
            }
            set rightmost [expr {max($rightmost, $x1)}]
        }
    }
    findings padding "padded cells without their clear sites" $violations
    verdict padding [expr {$violations eq {} && $checked > 0}] \
        [format "%d padded cells of %d masters, %d with a neighbour within %d site%s" $checked [dict size $padded] \
            [llength $violations] $padding_sites [expr {$violations eq {} ? "" : ", first [lindex $violations 0]"}]]
}

# ======================================================================
# Reserved tracks
# ======================================================================

# Reserved track under a shape on a reserved layer, or nothing
proc on_band {bands shape} {
    lassign $shape layer x0 y0 x1 y1
    if {![dict exists $bands $layer]} { return "" }
    lassign [dict get $bands $layer] horizontal half positions
    if {$horizontal} {
        set low  $y0
        set high $y1
    } else {
        set low  $x0
        set high $x1
    }
    set index [expr {[lsearch -sorted -integer -bisect $positions [expr {$low - $half}]] + 1}]
    if {$index < [llength $positions] && [lindex $positions $index] < $high + $half} {
        return [lindex $positions $index]
    }
    return ""
}

# Every shape on a reserved layer, of routed nets, supply straps and via
# stacks alike, must stay off the band of one wire width on each reserved
# track, and every band must still carry its routing blockage.
check_item reserved_tracks {
    if {$routed_nets == 0} { error "the database holds no routed wire" }
    lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    set bands [dict create]
    set missing {}
    set track_count 0
    foreach layer_name $reserved_track_layers {
        set layer [$tech findLayer $layer_name]
        set half [expr {[$layer getWidth] / 2}]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set positions [lsort -integer [reserved_tracks $layer_name]]
        dict set bands $layer [list $horizontal $half $positions]
        incr track_count [llength $positions]

        set blocked [dict create]
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne $layer} continue
            lassign [box_of $box] x0 y0 x1 y1
            if {$horizontal && $x0 <= $die_x0 && $x1 >= $die_x1 && $y1 - $y0 >= 2 * $half} {
                dict set blocked [expr {($y0 + $y1) / 2}] 1
            } elseif {!$horizontal && $y0 <= $die_y0 && $y1 >= $die_y1 && $x1 - $x0 >= 2 * $half} {
                dict set blocked [expr {($x0 + $x1) / 2}] 1
            }
        }
        foreach position $positions {
            if {![dict exists $blocked $position]} { lappend missing "$layer_name track at [um $position]" }
        }
    }

    set checked [dict create net 0 supply 0]
    set hits    [dict create net 0 supply 0]
    set violations {}
    foreach net [$block getNets] {
        set shapes {}
        if {[$net getWire] ne "NULL"} { set shapes [net_shapes [$net getWire]] }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    lassign [$box getViaXY] x y
                    lappend shapes {*}[placed_via $via $x $y via]
                } else {
                    lappend shapes [list [$box getTechLayer] {*}[box_of $box] strap 0]
                }
            }
        }
        set group [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "net"}]
        foreach shape $shapes {
            if {![dict exists $bands [lindex $shape 0]]} continue
            dict incr checked $group
            set track [on_band $bands $shape]
            if {$track eq ""} continue
            dict incr hits $group
            lassign $shape layer x0 y0 x1 y1 kind
            lappend violations "[$net getName] [$layer getName] $kind [um $x0] [um $y0] [um $x1] [um $y1] on the track at [um $track]"
        }
    }
    findings reserved_tracks "reserved tracks without their routing blockage" $missing
    findings reserved_tracks "shapes on reserved tracks" $violations
    verdict reserved_tracks [expr {$missing eq {} && $violations eq {} && $track_count > 0}] \
        [format "%d reserved tracks on %s, %d without blockage, %d of %d net and %d of %d supply shapes on them%s" \
            $track_count [join $reserved_track_layers " and "] [llength $missing] \
            [dict get $hits net] [dict get $checked net] [dict get $hits supply] [dict get $checked supply] \
            [expr {$violations eq {} && $missing eq {} ? "" : ", first [lindex [concat $missing $violations] 0]"}]]
}

# ======================================================================
# SLVT share and utilization
# ======================================================================

# Counted cells are the standard cells other than taps, fill and decap.
proc counted_cell {master} {
    set name [$master getName]
    expr {![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP} &&
          ![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]}
}

check_item slvt_share {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![counted_cell $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set share [expr {double($slvt) / $cells}]
    verdict slvt_share [expr {$share <= $slvt_share_max}] \
        [format "%.1f%% SLVT, %d of %d cells without taps, fill and decap, at most %.0f%%" \
            [expr {100 * $share}] $slvt $cells [expr {100 * $slvt_share_max}]]
}

# Cells and macros over the core, as at placement. Only the starting
# utilization has a target, which the floorplan check holds, so the final
# figure is held to the core itself.
check_item utilization {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[counted_cell $master]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    if {$core_area <= 0} { error "the core has no area" }
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    verdict utilization [expr {$utilization > 0 && $utilization <= 1}] \
        [format "%.1f%% of %.1f um2 core, %.1f um2 cells and %.1f um2 macros, %.0f%% set at the start" \
            [expr {100 * $utilization}] $core_area $cell_area $macro_area [expr {100 * $core_utilization}]]
}

# ======================================================================
# Clock insertion delay and skew
# ======================================================================

# Arrival of the rising clock edge at every register clock pin and every
# SRAM clock pin, with the tree propagated. Skew is the spread of those
# arrivals over all sinks of a clock. The specification bounds neither.
check_item clock_skew {
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "SPEF [file tail $spef]"
    } else {
        # Global-route estimates need the router's state, which a read
        # database lacks, so the placement estimate stands in.
        estimate_parasitics -placement
        set parasitics "placement estimate, no SPEF"
    }
    set_propagated_clock [all_clocks]

    set sink_kinds [dict create]
    set masters [dict create]
    foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] 1 }
    foreach master [dict keys $masters] {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell eq ""} continue
        foreach pin [get_lib_pins -quiet -of_objects $cell] {
            if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
            if {$master in $macro_masters} {
                dict set sink_kinds "$master [get_name $pin]" sram
            } elseif {[get_property $pin is_register_clock]} {
                dict set sink_kinds "$master [get_name $pin]" register
            }
        }
    }

    set unclocked {}
    set arrivals [dict create]
    foreach pin_name [lsort -unique [lmap key [dict keys $sink_kinds] { lindex $key 1 }]] {
        foreach pin [get_pins -quiet -hierarchical */$pin_name] {
            set key "[get_property [get_cells -of_objects $pin] ref_name] $pin_name"
            if {![dict exists $sink_kinds $key]} continue
            set kind [dict get $sink_kinds $key]
            set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
            if {$clocks eq {}} {
                lappend unclocked "[get_full_name $pin] $kind"
                continue
            }
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path eq "NULL"} {
                lappend unclocked "[get_full_name $pin] $kind, no arrival"
                continue
            }
            set arrival [sta::time_sta_ui [$path arrival]]
            foreach clock $clocks { dict lappend arrivals "$clock $kind" $arrival }
        }
    }

    set parts {}
    set complete [expr {$unclocked eq {}}]
    puts $report [format "%-6s %-9s %7s %9s %9s %9s" clock sinks count "min ps" "mean ps" "max ps"]
    foreach clock $skew_clocks {
        set all {}
        set text "$clock"
        foreach kind {register sram} {
            set values [expr {[dict exists $arrivals "$clock $kind"] ? [dict get $arrivals "$clock $kind"] : {}}]
            if {$values eq {}} {
                append text [expr {$kind eq "sram" ? " no SRAM," : " no register,"}]
                continue
            }
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $report [format "%-6s %-9s %7d %9.1f %9.1f %9.1f" $clock [dict get {register registers sram SRAMs} $kind] \
                [llength $values] $low $mean $high]
            append text [format " %d %s pins %.1f/%.1f/%.1f ps," [llength $values] [dict get {register register sram SRAM} $kind] \
                $low $mean $high]
            lappend all {*}$values
        }
        if {$all eq {}} {
            set complete 0
            lappend parts "$clock has no sink"
            continue
        }
        set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
        lappend parts [format "%s skew %.1f ps" $text $skew]
    }
    findings clock_skew "clock pins without a clock arrival" $unclocked
    verdict clock_skew $complete \
        [format "%s, %s, insertion min/mean/max: %s, clock pins without arrival: %d%s" $corner $parasitics [join $parts "; "] \
            [llength $unclocked] [expr {$unclocked eq {} ? "" : ", first [lindex $unclocked 0]"}]]
}

close $report
puts [expr {$failures ? "final rules: $failures items failed" : "final rules: all items passed"}]
exit [expr {$failures ? 1 : 0}]
