# ----------------------------------------------------------------------
# views.tcl: Liberty abstract of one corner, or one mode's SDC
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set_thread_count 4
read_db $build_dir/6_final.odb

# ======================================================================
# Constraints of one mode
# ======================================================================

# The mode's own file, written back with the port budgets tied to the
# register nearest the mean clock arrival. One register is chosen for the
# slow and the fast corner together on the extracted design, so that one
# file serves both, while sign-off chooses again in each corner's session.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set corners [list $slow_corner $fast_corner]
    read_kit_liberty $corners
    foreach corner $corners { read_spef -corner $corner $build_dir/6_final.spef }
    set ::clock_tree_built 1
    read_mode_sdc $mode
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $handoff_dir/${design_top}_$mode.sdc
    exit
}

# ======================================================================
# Timing abstract of one corner
# ======================================================================

# One session for each corner, since a session with several corners
# loaded gives the fast view the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
read_kit_liberty $corner
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# write_timing_model keeps the driving cells, so the clock port's driver
# would be counted into every arc. With extracted parasitics it also
# keeps the port loads in the output delays, and the die's load then
# comes on top of them. The model is therefore written from a copy of the
# functional constraints without driving cells and loads.
set model_sdc $build_dir/objects/${design_top}_func_model_$corner.sdc
read_mode_sdc_without func {set_driving_cell set_load} $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    $handoff_dir/${design_top}_$corner.lib
