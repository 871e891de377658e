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
