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
proc open_clocked_session {} {
    set_parasitics
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_mode_sdc func
    set_dont_use $::synth_dont_use
    apply_placement_padding
}
