# ----------------------------------------------------------------------
# final_rules_trunk_low_wire.tcl: a clock root run on M3 away from its pin
# ----------------------------------------------------------------------

set expected_item clock_trunk_layers

# The 0.5 um M2 stub at the pin is pin access and stays allowed. The 4 um
# M3 run 2 um beside the pin is a trunk wire below M6.
proc edit_design {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set net   [[$block findBTerm clk] getNet]
    set iterm [lindex [$net getITerms] 0]
    set box   [$iterm getBBox]
    set x     [$box xCenter]
    set y     [$box yCenter]

    set encoder [odb::dbWireEncoder]
    if {[$net getWire] eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append [$net getWire]
    }
    $encoder newPath [$tech findLayer M2] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 500}] $y
    $encoder newPath [$tech findLayer M3] ROUTED
    $encoder addPoint [expr {$x + 2000}] $y
    $encoder addPoint [expr {$x + 2000}] [expr {$y + 4000}]
    $encoder end
}
