# ----------------------------------------------------------------------
# final_rules_core_shrunk.tcl: a core area a quarter of the placed one
# ----------------------------------------------------------------------

set expected_item utilization

proc edit_design {} {
    set block   [ord::get_db_block]
    set core    [$block getCoreArea]
    set quarter [odb::Rect]
    $quarter init [$core xMin] [$core yMin] [$core xCenter] [$core yCenter]
    $block setCoreArea $quarter
}
