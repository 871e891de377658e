# ----------------------------------------------------------------------
# detail_route.tcl: detailed route of the repaired design
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
set_thread_count $route_threads
read_db $build_dir/5_3_route_repair.odb

lassign $route_layers route_low route_high
set_routing_layers -signal $route_low-$route_high
detailed_route -output_drc $report_dir/5_3_route_drc.rpt -droute_end_iter $route_end_iteration \
    -save_guide_updates -verbose 1
save_stage 5_3_route
