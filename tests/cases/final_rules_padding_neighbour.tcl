# ----------------------------------------------------------------------
# final_rules_padding_neighbour.tcl: an inverter abutting a padded cell
# ----------------------------------------------------------------------

set expected_item padding

proc edit_design {} {
    set block  [ord::get_db_block]
    set padded [padded_masters]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $padded} break
    }
    set box       [$inst getBBox]
    set neighbour [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] padding_neighbour]
    $neighbour setOrient [$inst getOrient]
    $neighbour setLocation [$box xMax] [$box yMin]
    $neighbour setPlacementStatus PLACED
}
