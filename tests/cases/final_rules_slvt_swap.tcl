# ----------------------------------------------------------------------
# final_rules_slvt_swap.tcl: logic cells moved to SLVT beyond 40% of cells
# ----------------------------------------------------------------------

set expected_item slvt_share

# Only combinational cells other than buffers and inverters change, so
# the clock tree and the registers keep their masters.
proc edit_design {} {
    set block      [ord::get_db_block]
    set cells      0
    set slvt       0
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* $name]} continue
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        } elseif {[string match *_L $name] && ![regexp {^(BUF|INV|HB|ICG|DFF|SDF|DHL|DLL|TIE)} $name]} {
            lappend candidates $inst
        }
    }
    foreach inst $candidates {
        if {$slvt > 0.40 * $cells} break
        set twin [[ord::get_db] findMaster [string range [[$inst getMaster] getName] 0 end-1]SL]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr slvt
    }
}
