# ----------------------------------------------------------------------
# extract.tcl: parasitics of a routed stage in a session of its own
# ----------------------------------------------------------------------

# extract_parasitics drops the router's patches from the wires of the
# session's database, so the stage that uses the parasitics must not
# save the database it extracted. This session reads the stage, writes
# the SPEF and exits without saving.

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/$::env(EXTRACT_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_STAGE).spef
