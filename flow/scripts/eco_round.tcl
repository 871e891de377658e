# ----------------------------------------------------------------------
# eco_round.tcl: procedures of a repair round on a routed design
# ----------------------------------------------------------------------
#
# Shared by the route stage (detail_route.tcl), whose round adds and
# resizes cells and routes the changed nets again in the same session,
# and the ECO stage (eco.tcl), whose round only swaps threshold-voltage
# flavours of one footprint and keeps every wire.

# Extracts the routed design in a session of its own (extract.tcl), which
# keeps the router's patches in this session's database, and reads the
# parasitics at each corner.
proc eco_extract {name corners} {
    global flow_dir build_dir
    exec env EXTRACT_STAGE=$name openroad -no_init -no_splash -exit $flow_dir/scripts/extract.tcl \
        > $build_dir/logs/${name}_extract.log 2>@1
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$name.spef
    }
}

# An instance's master, place and orientation
proc eco_instance_key {inst} {
    return "[[$inst getMaster] getName]@[join [$inst getLocation] ,]@[$inst getOrient]"
}

# An instance's place and orientation, without its master
proc eco_place_key {inst} {
    return "[join [$inst getLocation] ,]@[$inst getOrient]"
}

# A net's pins, with the cells behind them (masters included) or with
# their places only: a threshold-voltage swap keeps the second
proc eco_net_key {net {with_masters 1}} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [expr {$with_masters ? [eco_instance_key $inst] : [eco_place_key $inst]}]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/$cell"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port/[$bterm getName]"
    }
    return [lsort $pins]
}

# Every instance and signal net before a repair
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set instances [dict create]
    foreach inst [$block getInsts] {
        dict set instances [$inst getName] [list [eco_instance_key $inst] [eco_place_key $inst]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [list [eco_net_key $net 1] [eco_net_key $net 0]]
    }
    return [dict create instances $instances nets $nets]
}

# Instances that are new, or whose master, place or orientation changed
proc eco_changed_instances {snapshot} {
    set before [dict get $snapshot instances]
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [eco_instance_key $inst]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Signal nets that are new, or whose pins or the cells behind them changed
proc eco_changed_nets {snapshot {key_index 0}} {
    set before [dict get $snapshot nets]
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set key [eco_net_key $net [expr {$key_index == 0}]]
        if {![dict exists $before $name] || [lindex [dict get $before $name] $key_index] ne $key} {
            lappend changed $net
        }
    }
    return $changed
}

# Only the new and the resized cells move: every other placed cell is
# locked while they are legalized, if they fit.
proc eco_legalize {snapshot} {
    global legalize_displacement_um
    set before [dict get $snapshot instances]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [eco_instance_key $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # Where the changed cells find no room among the locked ones, every
    # cell may move, as far as the displacement limit allows.
    if {[catch {detailed_placement -max_displacement $legalize_displacement_um} message]} {
        puts "eco: legalizing the changed cells alone failed ($message); every cell may move"
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set locked {}
        detailed_placement -max_displacement $legalize_displacement_um
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
