# ----------------------------------------------------------------------
# clock_layers.tcl: clock trunks on M6 and M7, applied at the clock stage
# ----------------------------------------------------------------------

# The clock stage sources this file after the tree is built and before
# global routing. A trunk net lies on the way from a clock port to a
# clock gate: the root net, the tree's nets that lead to a gate, and the
# nets between stacked gates. Leaf nets behind the last gate keep the
# signal layers.

proc liberty_cell {inst} {
    lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0
}

# Whether an instance pin is the clock input of a clock gate: a cell
# pin that Liberty marks as a clock but not as a register clock. SRAM
# clock pins are sinks, not gates.
proc clock_gate_input {iterm} {
    set inst [$iterm getInst]
    if {[$inst isBlock]} { return 0 }
    set cell [liberty_cell $inst]
    if {$cell eq ""} { return 0 }
    set pin [lindex [get_lib_pins -quiet [get_full_name $cell]/[[$iterm getMTerm] getName]] 0]
    expr {$pin ne "" && [get_property $pin is_clock] && ![get_property $pin is_register_clock]}
}

proc clock_repeater {inst} {
    set cell [liberty_cell $inst]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# Whether a net leads to a clock gate through buffers, inverters and
# gates, with every net on the way collected in trunk
proc reaches_gate {net visited_name trunk_name} {
    upvar 1 $visited_name visited $trunk_name trunk
    if {[dict exists $visited [$net getName]]} { return [dict get $visited [$net getName]] }
    dict set visited [$net getName] 0
    set found 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set gate [clock_gate_input $iterm]
        if {$gate} { set found 1 }
        if {$gate || (![$inst isBlock] && [clock_repeater $inst])} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[reaches_gate [$output getNet] visited trunk]} { set found 1 }
            }
        }
    }
    dict set visited [$net getName] $found
    if {$found} { dict set trunk [$net getName] $net }
    return $found
}

proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set visited [dict create]
    set trunk [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [$block findNet [get_name $source]]
            if {$net ne "NULL"} { reaches_gate $net visited trunk }
        }
    }
    return [dict values $trunk]
}

# Register clock pins of a net move behind a new buffer at x y
proc buffer_registers {net registers master name x y} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set leaf   [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $leaf
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# A trunk net that also drives register clock pins would count as a leaf
# net in global routing and could take the signal layers. Those registers
# move behind a buffer of their own, so that the trunk net drives only
# gates and buffers. Returns the number of nets split.
proc separate_trunk_registers {cell} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set split  0
    foreach net [clock_trunk_nets] {
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set lib_cell [liberty_cell [$iterm getInst]]
            if {$lib_cell eq ""} continue
            set pin [lindex [get_lib_pins -quiet [get_full_name $lib_cell]/[[$iterm getMTerm] getName]] 0]
            if {$pin ne "" && [get_property $pin is_register_clock]} { lappend registers $iterm }
        }
        if {[llength $registers] == 0} continue

        set sum_x 0
        set sum_y 0
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        buffer_registers $net $registers $master "clkleaf_[incr split]" \
            [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    }
    return $split
}

# A net of the tree that drives buffers or gates and also a register
# clock pin carries the wire of a whole branch, so that register sees the
# branch's slew (run 11: 80 ps against 60 ps at TT on a detect-front
# register hung on a 246 um net of twelve leaf buffers). Each such
# register moves behind a buffer of its own, next to it. Returns the
# number of registers moved.
proc separate_branch_registers {cell} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set moved  0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set registers {}
        set branches 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst isBlock]} continue
            if {[clock_gate_input $iterm] || [clock_repeater $inst]} {
                incr branches
                continue
            }
            set lib_cell [liberty_cell $inst]
            if {$lib_cell eq ""} continue
            set pin [lindex [get_lib_pins -quiet [get_full_name $lib_cell]/[[$iterm getMTerm] getName]] 0]
            if {$pin ne "" && [get_property $pin is_register_clock]} { lappend registers $iterm }
        }
        if {$branches == 0} continue
        foreach iterm $registers {
            buffer_registers $net [list $iterm] $master "clkreg_[incr moved]" {*}[[$iterm getInst] getLocation]
        }
    }
    return $moved
}

# The global router keeps non-leaf clock nets within the clock layer
# range. A trunk net that also drives register clock pins counts as a
# leaf there, so those nets are listed for the clock stage, which routes
# them first with the signal range narrowed to the same layers.
proc apply_clock_trunk_layers {} {
    global clock_trunk_layers report_dir
    lassign $clock_trunk_layers low high
    set_routing_layers -clock $low-$high

    set mixed {}
    set trunk [clock_trunk_nets]
    foreach net $trunk {
        $net setSigType CLOCK
        foreach iterm [$net getITerms] {
            set cell [liberty_cell [$iterm getInst]]
            if {$cell eq ""} continue
            set pin [lindex [get_lib_pins -quiet [get_full_name $cell]/[[$iterm getMTerm] getName]] 0]
            if {$pin ne "" && [get_property $pin is_register_clock]} {
                lappend mixed $net
                break
            }
        }
    }
    set report [open $report_dir/clock_trunks.txt w]
    puts $report "[llength $trunk] trunk nets on $low-$high, [llength $mixed] of them also reach register clock pins"
    foreach net $mixed { puts $report "  [$net getName]" }
    close $report
    return $mixed
}

# After global routing: trunk guides below the trunk layers that are
# longer than a pin access, as {net layer} pairs
proc clock_trunk_guides_below {max_access_um} {
    global clock_trunk_layers
    set lowest [[[ord::get_db_tech] findLayer [lindex $clock_trunk_layers 0]] getRoutingLevel]
    set limit [ord::microns_to_dbu $max_access_um]
    set violations {}
    foreach net [clock_trunk_nets] {
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            set box [$guide getBox]
            if {[$layer getRoutingLevel] < $lowest && max([$box dx], [$box dy]) > $limit} {
                lappend violations [list [$net getName] [$layer getName]]
            }
        }
    }
    return [lsort -unique $violations]
}
