# ----------------------------------------------------------------------
# rules.tcl: manufacturability rules built from the kit
# ----------------------------------------------------------------------

# ======================================================================
# Placement padding
# ======================================================================

# Masters that keep one site clear on each side: flip-flops (a register
# clock pin in Liberty), clock gates (a clock input that is no register
# clock) and cells with five or more signal pins in LEF.
proc padded_masters {} {
    global padding_min_signal_pins
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
            set name [$master getName]

            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
            }

            set register 0
            set gate 0
            set cell [lindex [get_lib_cells -quiet */$name] 0]
            if {$cell ne ""} {
                foreach pin [get_lib_pins -quiet -of_objects $cell] {
                    if {[get_property $pin direction] ne "input"} continue
                    if {[get_property $pin is_register_clock]} {
                        set register 1
                    } elseif {[get_property $pin is_clock]} {
                        set gate 1
                    }
                }
            }

            if {$register || $gate || $signal_pins >= $padding_min_signal_pins} {
                lappend masters $name
            }
        }
    }
    return [lsort -unique $masters]
}

proc apply_placement_padding {} {
    global padding_sites report_dir
    set masters [padded_masters]
    set_placement_padding -masters $masters -left $padding_sites -right $padding_sites

    set report [open $report_dir/padded_masters.txt w]
    puts $report [join $masters "\n"]
    close $report
    puts "padding of $padding_sites site on [llength $masters] masters"
}

# ======================================================================
# Reserved tracks
# ======================================================================

# Track centres in DBU of every reserved track of a layer. M6 runs
# east-west, so its tracks are rows of the y grid, and M7 the reverse.
proc reserved_tracks {layer_name} {
    global reserved_track_every
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    set reserved {}
    set index 0
    foreach position [lsort -integer -unique $positions] {
        if {$index % $reserved_track_every == 0} { lappend reserved $position }
        incr index
    }
    return $reserved
}

# A routing blockage of one wire width on each reserved track, across the
# whole block, keeps these tracks free for the die's module buses. The
# neighbouring tracks stay usable at minimum spacing.
proc reserve_tracks {} {
    global reserved_track_layers
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    foreach layer_name $reserved_track_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set half  [expr {[$layer getWidth] / 2}]
        set count 0
        foreach position [reserved_tracks $layer_name] {
            if {[$layer getDirection] eq "HORIZONTAL"} {
                odb::dbObstruction_create $block $layer [$die xMin] [expr {$position - $half}] \
                    [$die xMax] [expr {$position + $half}]
            } else {
                odb::dbObstruction_create $block $layer [expr {$position - $half}] [$die yMin] \
                    [expr {$position + $half}] [$die yMax]
            }
            incr count
        }
        puts "$layer_name: $count reserved tracks"
    }
}

# A session on a database with its clock tree built: estimates, the
# functional constraints with propagated clocks, the repair's cell list
# and the placement padding
# The functional mode takes no hold check from rst_n and presetn, which are
# asynchronous there, but the shift mode times them against the clocks
# with a zero input delay at the mean arrival, as the functional SDC sets.
# Hold repair lifts the functional exception for its own run, so that one
# repair also meets the shift mode's hold into the reset synchronizers
# (run 11: -69.6 ps at SS in shift mode, unrepaired).
set reset_ports {rst_n presetn}
proc time_reset_hold {} {
    unset_path_exceptions -hold -from [get_ports $::reset_ports]
}
proc untime_reset_hold {} {
    set_false_path -hold -from [get_ports $::reset_ports]
}

proc open_clocked_session {} {
    set_parasitics
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_mode_sdc func
    set_dont_use $::synth_dont_use
    apply_placement_padding
}

# ======================================================================
# Load slew on resistive nets
# ======================================================================

# repair_design judges a net by its driver's slew, but on M2 and M3 the
# wire's resistance alone can take a load pin over the limit. Run 11 left
# 63 loads of one net in u_record_out at 0.445 ns behind a BUFx10 whose
# own output slew was 84 ps. Each net with a load over the derated limit
# is split here: its loads are cut into groups by recursive halving
# across the longer side of their box, and each group gets a buffer at its
# centre, so that every group's wire is short.
proc load_slew_violators {limit_ps} {
    set_max_transition $limit_ps [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition $::max_transition_ps [current_design]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*$|^max slew|^Pin\s|^-+$} $line]} continue
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> pin]} {
            error "load slew: unparsed line '$line'"
        }
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

proc unique_name {prefix} {
    set block [ord::get_db_block]
    while {1} {
        set name ${prefix}_[incr ::unique_name_count]
        if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} { return $name }
    }
}

proc halve_loads {loads group_size} {
    if {[llength $loads] <= $group_size} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve_loads [lrange $sorted 0 [expr {$half - 1}]] $group_size] \
                   [halve_loads [lrange $sorted $half end] $group_size]]
}

proc split_slow_nets {limit_ps group_size buffer_cell report} {
    set block [ord::get_db_block]
    set nets {}
    foreach pin [load_slew_violators $limit_ps] {
        set net [get_nets -of_objects [get_pins $pin]]
        lappend nets [get_full_name $net]
    }
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} { error "load slew: no master $buffer_cell" }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] {
            INPUT  { set input [$mterm getName] }
            OUTPUT { set output [$mterm getName] }
        }
    }
    set split 0
    set channel [open $report w]
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] <= $group_size} {
            puts $channel "$name: [llength $loads] loads, left to repair_design"
            continue
        }
        set groups [halve_loads $loads $group_size]
        foreach group $groups {
            set xs [lmap load $group { lindex $load 1 }]
            set ys [lmap load $group { lindex $load 2 }]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            set buffer [odb::dbInst_create $block $master [unique_name load_slew_buf]]
            set branch [odb::dbNet_create $block [unique_name load_slew_net]]
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm $input] connect $net
            [$buffer findITerm $output] connect $branch
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
        }
        puts $channel "$name: [llength $loads] loads in [llength $groups] groups"
        incr split
    }
    close $channel
    return $split
}
