# ----------------------------------------------------------------------
# final_rules_track_unblocked.tcl: one reserved M7 track lost its blockage
# ----------------------------------------------------------------------

set expected_item reserved_tracks

proc edit_design {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M7]
    set track [lindex [reserved_tracks M7] 10]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && ([$box xMin] + [$box xMax]) / 2 == $track} {
            odb::dbObstruction_destroy $obstruction
            return
        }
    }
    error "no blockage found on the M7 track at $track"
}
