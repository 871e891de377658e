# ----------------------------------------------------------------------
# floorplan_outline.tcl: settings whose fixed outline is one site wider
# than the placed die
# ----------------------------------------------------------------------

set expected_item outline

proc edit_settings {} {
    set ::die_width_um [expr {$::die_width_um + 0.054}]
}
