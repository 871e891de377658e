# ----------------------------------------------------------------------
# final_rules_unclocked_register.tcl: an APB register without its clock
# ----------------------------------------------------------------------

set expected_item clock_skew

# A pclk register is taken because pclk has no clock gate, so its nets
# are no clock trunk and the layer check stays as it was.
proc edit_design {} {
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {"pclk" ni $clocks || ![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
        if {$iterm ne "NULL"} {
            $iterm disconnect
            return
        }
    }
    error "no pclk register found"
}
