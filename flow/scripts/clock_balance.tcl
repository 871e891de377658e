# ----------------------------------------------------------------------
# clock_balance.tcl: latency balancing of the gated clock branches
# ----------------------------------------------------------------------

# The tree builder balances the branches behind the clock gates against
# the ungated registers only coarsely, with delay chains at the branch
# roots. These procedures take those chains out, measure the mean
# latency of the registers behind each branch root and delay every early
# branch at its root to the latest branch's mean.

proc clock_sink_pins {} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        lappend pins $pin
    }
    return $pins
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# The branch root of a register clock pin: the nearest clock gate up the
# tree, or the ungated tree's root buffer. Registers on the root tree
# itself belong to no branch.
proc branch_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} { return [$inst getName] }
        if {[string match clkbuf_regs_0_* [$inst getName]]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# {root {count mean}} of the register clock latencies at the loaded
# slow corner, in ps
proc branch_latencies {} {
    set block [ord::get_db_block]
    set sums [dict create]
    foreach pin [clock_sink_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e6} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set root [branch_root $iterm]
        if {$root eq ""} continue
        dict incr counts $root
        dict set sums $root [expr {[dict exists $sums $root] ? [dict get $sums $root] + $arrival : $arrival}]
    }
    set result [dict create]
    dict for {root sum} $sums {
        set count [dict get $counts $root]
        dict set result $root [list $count [expr {$sum / $count}]]
    }
    return $result
}

# A chain of buffers in front of one clock input pin
proc delay_pin {input count cell} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    lassign [$input getAvgXY] found x y
    if {!$found} { lassign [[$input getInst] getLocation] x y }
    for {set index 0} {$index < $count} {incr index} {
        set upstream [$input getNet]
        set name     "clkdelay_[incr ::clock_delay_count]"
        set buffer   [odb::dbInst_create $block $master $name]
        set net      [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $net
        $input connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

# A branch behind a clock gate is delayed at the gate's clock input, so
# that the gate is clocked later by the same amount and its enable path
# keeps that time; the ungated tree is delayed at its root buffer's input.
proc delay_branch {root_name count cell} {
    set inst [[ord::get_db_block] findInst $root_name]
    if {[is_clock_gate $inst]} {
        delay_pin [$inst findITerm CLK] $count $cell
    } else {
        delay_pin [$inst findITerm A] $count $cell
    }
}

# The timer's pin of a database pin; database names keep their escapes,
# which the timer's patterns read as literal characters.
proc sta_pin {iterm} {
    lindex [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 0
}

# Clock input pins of the SRAMs, as Liberty marks them
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock]} continue
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [lindex [get_lib_pins -quiet [get_full_name $cell]/[[$iterm getMTerm] getName]] 0]
            if {$pin ne "" && [get_property $pin is_clock]} { lappend pins $iterm }
        }
    }
    return $pins
}

# A clock gate whose only sinks are SRAM clock pins is moved beside them.
# Global placement weighs no clock net, so it places such a gate by its
# enable and test inputs alone: run 13 put the frame buffers' gates in the
# row along the die's north edge, up to 136 um of wire from the SRAM clock
# pin, and that wire gave 0.489 ns of slew at SS on the gate's output. The
# tree builder then reaches the gate at its new place, and the enable, whose
# setup slack was 288 ps or more, takes the long wire. Returns the number
# of gates moved; the caller legalizes.
proc place_macro_gates {report} {
    set macro_pins [dict create]
    foreach iterm [macro_clock_pins] {
        dict set macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
    set moved 0
    foreach iterm [macro_clock_pins] {
        set net [$iterm getNet]
        set driver ""
        set sinks {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other } else { lappend sinks $other }
        }
        if {$driver eq ""} continue
        set gate [$driver getInst]
        if {![is_clock_gate $gate] || [$gate getPlacementStatus] ne "PLACED"} continue
        set all_macro 1
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $sinks {
            if {![dict exists $macro_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]} { set all_macro 0 }
            lassign [$sink getAvgXY] found x y
            if {!$found} { lassign [[$sink getInst] getLocation] x y }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        if {!$all_macro || [llength $sinks] == 0} continue
        set x [expr {int($sum_x / [llength $sinks])}]
        set y [expr {int($sum_y / [llength $sinks])}]
        lassign [$gate getLocation] old_x old_y
        set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}]
        # Sinks of one gate are the pins of one SRAM; a gate already within
        # a few rows of them stays.
        if {$distance < 5.0} continue
        $gate setLocation $x $y
        incr moved
        puts $report [format "%-60s moved %7.1f um to %8.3f %8.3f" [$gate getName] $distance \
                          [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    puts $report "clock gates moved beside their SRAM clock pins: $moved"
    return $moved
}

# The SRAM clock pins are delayed to the registers' mean latency, so that
# the SRAMs sit in the same skew window as the registers. A chain in front
# of the heavy SRAM clock pin delays about twice as much per buffer as in
# front of a branch root, so each pass closes half the gap.
proc balance_macro_clocks {cell step_ps tolerance_ps passes report} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        set total 0.0
        set count 0
        dict for {root figures} [branch_latencies] {
            set total [expr {$total + [lindex $figures 0] * [lindex $figures 1]}]
            incr count [lindex $figures 0]
        }
        set target [expr {$total / $count}]
        set added 0
        foreach iterm [macro_clock_pins] {
            set arrival [get_property [sta_pin $iterm] arrival_max_rise]
            set count_buffers [expr {int(floor(($target - $arrival) / (2.0 * $step_ps)))}]
            if {$target - $arrival > $tolerance_ps && $count_buffers > 0} {
                delay_pin $iterm $count_buffers $cell
                incr added $count_buffers
            }
        }
        puts $report [format "macro pass %d: register mean %.1f ps, %d delay buffers added" $pass $target $added]
        if {$added == 0} break
    }
    estimate_parasitics -placement
    puts $report [format "%-70s %10s" "SRAM clock pin" "latency (ps)"]
    foreach iterm [macro_clock_pins] {
        puts $report [format "%-70s %10.1f" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
            [get_property [sta_pin $iterm] arrival_max_rise]]
    }
}

proc balance_clock_branches {cell step_ps tolerance_ps passes report} {
    set ::clock_delay_count 0
    set block [ord::get_db_block]

    # Delay chains of the tree builder
    set chains [lmap inst [$block getInsts] { expr {[string match delaybuf_* [$inst getName]] ? [$inst getName] : [continue]} }]
    if {[llength $chains] > 0} {
        remove_buffers {*}$chains
    }
    puts $report "delay buffers of the tree builder removed: [llength $chains]"

    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        set branches [branch_latencies]
        set target 0.0
        dict for {root figures} $branches {
            set target [expr {max($target, [lindex $figures 1])}]
        }
        set added 0
        dict for {root figures} $branches {
            lassign $figures count mean
            set count_buffers [expr {int(floor(($target - $mean) / $step_ps))}]
            if {$target - $mean > $tolerance_ps && $count_buffers > 0} {
                delay_branch $root $count_buffers $cell
                incr added $count_buffers
            }
        }
        puts $report [format "pass %d: %d branches, latest mean %.1f ps, %d delay buffers added" \
            $pass [dict size $branches] $target $added]
        if {$added == 0} break
    }

    estimate_parasitics -placement
    puts $report [format "%-70s %8s %10s" "branch root" sinks "mean (ps)"]
    dict for {root figures} [branch_latencies] {
        puts $report [format "%-70s %8d %10.1f" $root {*}$figures]
    }
}

# ======================================================================
# Delay chains on the trunk
# ======================================================================

# A delay chain in front of a clock gate lies on the clock trunk, which
# routes only on M6 and M7 apart from pin access. Left to the legalizer,
# the chain's buffers scatter over a few rows and the router joins them
# on M2 to M5. Each trunk chain is therefore packed, with the cell it
# feeds, into one row segment clear of fixed cells: the buffers abut in
# signal order and the fed cell follows after its padding site, so that
# every chain net joins pins that lie within a fraction of a micron. The
# packed cells are then FIRM, and the legalizer moves the other cells
# off them and leaves them in place later on.

# The chain of delay buffers in front of one input pin, in signal order
proc delay_chain {iterm} {
    set chain {}
    for {set depth 0} {$depth < 256} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other } elseif {[$other isInputSignal]} { incr loads }
        }
        if {$driver eq "" || $loads != 1} break
        set inst [$driver getInst]
        if {![string match clkdelay_* [$inst getName]]} break
        set chain [linsert $chain 0 $inst]
        set iterm [$inst findITerm A]
    }
    return $chain
}

# Spans of the fixed cells per row, in DBU: a dict from row y to a sorted
# list of {x0 x1}, padded cells and macros widened by the padding. Movable
# cells are left to the legalizer, which moves them off a packed chain.
proc row_occupancy {skip} {
    global padding_sites
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set clear [expr {$padding_sites * $site_width}]
    set padded [dict create]
    foreach master [padded_masters] { dict set padded $master 1 }
    set row_ys [lsort -integer -unique [lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]

    set spans [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $skip [$inst getName]]} continue
        set master [$inst getMaster]
        if {![$inst isFixed] && ![$master isBlock]} continue
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$master isBlock] || [dict exists $padded [$master getName]]} {
            set x0 [expr {$x0 - $clear}]
            set x1 [expr {$x1 + $clear}]
        }
        foreach y $row_ys {
            if {$y + $row_height > $y0 && $y < $y1} { dict lappend spans $y [list $x0 $x1] }
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        foreach y $row_ys {
            if {$y + $row_height > $y0 && $y < $y1} { dict lappend spans $y [list $x0 $x1] }
        }
    }
    dict for {y list} $spans {
        dict set spans $y [lsort -integer -index 0 $list]
    }
    return $spans
}

# Free gaps {x0 x1} of one row between lo and hi that are at least
# width wide
proc free_gaps {spans lo hi width} {
    set gaps {}
    set cursor $lo
    foreach span [concat $spans [list [list $hi $hi]]] {
        lassign $span s0 s1
        set gap_hi [expr {min($s0, $hi)}]
        if {$gap_hi - $cursor >= $width} { lappend gaps [list $cursor $gap_hi] }
        set cursor [expr {max($cursor, $s1)}]
        if {$cursor >= $hi} break
    }
    return $gaps
}

# Supply via stacks that land on a row's rails. The detailed placer's
# blocked-layer check keeps a cell with M2 pins, such as a clock gate,
# off them, while the delay buffers (M1 pins only) may sit over them.
# Returns a dict from row y to the stacks' {x0 x1} spans.
proc rail_stacks {row_ys row_height} {
    set block [ord::get_db_block]
    set narrow [ord::microns_to_dbu 1.0]
    set stacks [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMax] - [$sbox xMin] >= $narrow} continue
                if {![$sbox isVia]} {
                    set level [[$sbox getTechLayer] getRoutingLevel]
                    if {$level == 0 || $level > 3} continue
                }
                set y0 [$sbox yMin]
                set y1 [$sbox yMax]
                set index [lsearch -integer -sorted -bisect $row_ys $y1]
                for {set k [expr {max($index, 0)}]} {$k >= 0} {incr k -1} {
                    set y [lindex $row_ys $k]
                    if {$y + $row_height < $y0} break
                    if {$y <= $y1} { dict lappend stacks $y [list [$sbox xMin] [$sbox xMax]] }
                }
            }
        }
    }
    return $stacks
}

# The start of a segment in a gap, nearest to target, whose fed cell
# (offset and width from the start) clears every stack of the row
proc segment_start {gap width offset fed_width target stacks site_width origin} {
    lassign $gap lo hi
    set candidates [list $target]
    set near {}
    foreach stack $stacks {
        lassign $stack s0 s1
        if {$s1 < $lo || $s0 > $hi} continue
        lappend near $stack
        lappend candidates [expr {$s1 - $offset}] [expr {$s0 - $offset - $fed_width}]
    }
    set stacks $near
    set best ""
    foreach start $candidates {
        set start [expr {max($lo, min($start, $hi - $width))}]
        set start [expr {$origin + (($start - $origin + $site_width - 1) / $site_width) * $site_width}]
        if {$start + $width > $hi} {
            set start [expr {$start - $site_width}]
            if {$start < $lo} continue
        }
        set fed0 [expr {$start + $offset}]
        set fed1 [expr {$fed0 + $fed_width}]
        set clear 1
        foreach stack $stacks {
            lassign $stack s0 s1
            if {$s1 > $fed0 && $s0 < $fed1} { set clear 0; break }
        }
        if {!$clear} continue
        if {$best eq "" || abs($start - $target) < abs($best - $target)} { set best $start }
    }
    return $best
}

proc pack_trunk_chains {max_rows max_move_um report} {
    global padding_sites
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set clear [expr {$padding_sites * $site_width}]
    set max_move [ord::microns_to_dbu $max_move_um]

    # Chains whose nets lie on the trunk, each with the cell it feeds
    set trunk [dict create]
    foreach net [clock_trunk_nets] { dict set trunk [$net getName] 1 }
    set chains {}
    set skip [dict create]
    foreach inst [$block getInsts] {
        if {![string match clkdelay_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ![dict exists $trunk [$net getName]]} continue
        set fed ""
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { set fed $other }
        }
        if {$fed eq "" || [string match clkdelay_* [[$fed getInst] getName]] || [[$fed getInst] isBlock]} continue
        set chain [delay_chain $fed]
        lappend chains [list [$fed getInst] $chain]
        dict set skip [[$fed getInst] getName] 1
        foreach buffer $chain { dict set skip [$buffer getName] 1 }
    }

    # Rows by y, with their extent and orientation
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set x1 [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
        dict lappend rows $y [list $x $x1 [$row getOrient]]
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set occupancy [row_occupancy $skip]
    set stacks [rail_stacks $row_ys $row_height]
    dict for {y list} $stacks { dict set stacks $y [lsort -integer -index 0 -unique $list] }

    set packed 0
    set unpacked {}
    set worst_move 0
    foreach entry $chains {
        lassign $entry fed chain
        set chain_width 0
        foreach buffer $chain { incr chain_width [[$buffer getMaster] getWidth] }
        set fed_width [[$fed getMaster] getWidth]
        set offset [expr {$chain_width + $clear}]
        set width [expr {$offset + $fed_width + $clear}]
        lassign [$fed getLocation] fx fy
        set target [expr {$fx - $offset}]
        set row_index [lsearch -integer -sorted -bisect $row_ys $fy]

        set best ""
        for {set step 0} {$step <= $max_rows} {incr step} {
            if {$best ne "" && [lindex $best 0] <= $step * $row_height} break
            foreach index [lsort -unique [list [expr {$row_index - $step}] [expr {$row_index + $step}]]] {
                if {$index < 0 || $index >= [llength $row_ys]} continue
                set y [lindex $row_ys $index]
                set spans [expr {[dict exists $occupancy $y] ? [dict get $occupancy $y] : {}}]
                set row_stacks [expr {[dict exists $stacks $y] ? [dict get $stacks $y] : {}}]
                foreach row [dict get $rows $y] {
                    lassign $row rx0 rx1 orient
                    foreach gap [free_gaps $spans $rx0 $rx1 $width] {
                        lassign $gap lo hi
                        if {$hi < $target - $max_move || $lo > $target + $width + $max_move} continue
                        set start [segment_start $gap $width $offset $fed_width $target $row_stacks $site_width $rx0]
                        if {$start eq ""} continue
                        set cost [expr {abs($start - $target) + abs($y - $fy)}]
                        if {$cost > $max_move} continue
                        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $start $y $orient] }
                    }
                }
            }
        }
        if {$best eq ""} {
            lappend unpacked [$fed getName]
            continue
        }
        lassign $best cost start y orient
        set worst_move [expr {max($worst_move, $cost)}]
        set x $start
        foreach buffer $chain {
            $buffer setOrient $orient
            $buffer setLocation $x $y
            $buffer setPlacementStatus FIRM
            incr x [[$buffer getMaster] getWidth]
        }
        $fed setOrient $orient
        $fed setLocation [expr {$start + $offset}] $y
        $fed setPlacementStatus FIRM
        set spans [expr {[dict exists $occupancy $y] ? [dict get $occupancy $y] : {}}]
        lappend spans [list $start [expr {$start + $width}]]
        dict set occupancy $y [lsort -integer -index 0 $spans]
        incr packed
    }
    puts $report [format "trunk delay chains packed: %d of %d, largest move %.2f um, not packed: %s" \
        $packed [llength $chains] [ord::dbu_to_microns $worst_move] [expr {$unpacked eq {} ? "none" : [join $unpacked " "]}]]
    return [llength $unpacked]
}
