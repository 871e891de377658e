# ----------------------------------------------------------------------
# views.tcl: Liberty timing abstract of the block at one corner
# ----------------------------------------------------------------------

# One session for each corner, since a session with several corners
# loaded gives the fast view the slow clock-to-output delays.
source $::env(FLOW_DIR)/scripts/setup.tcl
set corner $::env(VIEW_CORNER)
open_stage 6_final $corner

set_parasitics
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_mode_sdc func
read_spef $build_dir/6_final.spef

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $build_dir/6_final_$corner.lib
