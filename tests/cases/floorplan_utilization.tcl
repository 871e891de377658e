# ----------------------------------------------------------------------
# floorplan_utilization.tcl: settings that allow only 60% to 70% at the start
# ----------------------------------------------------------------------

set expected_item utilization

proc edit_settings {} {
    set ::core_utilization_bounds {0.60 0.70}
}
