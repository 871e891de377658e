# ----------------------------------------------------------------------
# checks.tcl: box helpers and macro legality shared by the checks
# ----------------------------------------------------------------------

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

# Problems of the macro placement: a macro not placed, turned other than
# N or FN, off the manufacturing grid, outside the core, or overlapping
# another macro or a placement blockage
proc macro_problems {} {
    set block  [ord::get_db_block]
    set grid   [[ord::get_db_tech] getManufacturingGrid]
    lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set macros [lmap inst [$block getInsts] { expr {[$inst isBlock] ? $inst : [continue]} }]
    set blockages [lmap blockage [$block getBlockages] { box_of [$blockage getBBox] }]
    set problems {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [box_of [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { lappend problems "$name is not placed" }
        if {[$inst getOrient] ni {R0 MY}} { lappend problems "$name has orientation [$inst getOrient]" }
        if {$x % $grid || $y % $grid} { lappend problems "$name is off the manufacturing grid" }
        if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
            lappend problems "$name leaves the core"
        }
        foreach other $macros {
            if {[$other getName] <= $name} continue
            if {[boxes_overlap $box [box_of [$other getBBox]]]} { lappend problems "$name overlaps [$other getName]" }
        }
        foreach blockage $blockages {
            if {[boxes_overlap $box $blockage]} { lappend problems "$name overlaps a placement blockage" }
        }
    }
    return $problems
}
