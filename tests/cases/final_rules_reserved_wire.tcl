# ----------------------------------------------------------------------
# final_rules_reserved_wire.tcl: a data wire along a reserved M6 track
# ----------------------------------------------------------------------

set expected_item reserved_tracks

proc edit_design {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    foreach inst [$block getInsts] {
        if {[string match NAND2* [[$inst getMaster] getName]]} break
    }
    set net   [[$inst findITerm Y] getNet]
    set track [lindex [reserved_tracks M6] 100]
    set x     [[$block getCoreArea] xCenter]

    set encoder [odb::dbWireEncoder]
    if {[$net getWire] eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append [$net getWire]
    }
    $encoder newPath [$tech findLayer M6] ROUTED
    $encoder addPoint $x $track
    $encoder addPoint [expr {$x + 5000}] $track
    $encoder end
}
