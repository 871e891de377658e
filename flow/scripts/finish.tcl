# ----------------------------------------------------------------------
# finish.tcl: fill, final database, netlist, parasitics and views
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
open_stage 5_7_drc_eco $corners

set block [ord::get_db_block]
set_parasitics

# ======================================================================
# Antennas
# ======================================================================

# The kit's technology LEF states no antenna rules, so the check finds
# nothing to repair; it stays in the flow for the record.
check_antennas -report_file $report_dir/6_final_antennas.txt

# ======================================================================
# Fill
# ======================================================================

# Fill goes in after routing, as the kit's filler cells carry only the
# rails. Decap cells have first-metal shapes and are left out.
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage 6_final

# ======================================================================
# Netlist, constraints and parasitics
# ======================================================================

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]] ||
            [string match FILLER* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_def $build_dir/6_final.def

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_mode_sdc func
write_sdc -no_timestamp $build_dir/6_final.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}

# ======================================================================
# Views and reports
# ======================================================================

write_abstract_lef -bloat_occupied_layers $build_dir/6_final.lef

write_timing_summary $report_dir/6_final_summary.txt $corners

# Worst slew at each corner
# The ECO route routes every net again after its own slew check, so this
# is the first look at the final wires; sign-off reads the same figures.
set summary [open $report_dir/6_final_summary.txt a]
foreach corner $corners {
    sta::redirect_string_begin
    report_check_types -max_slew -scenes $corner
    set text [sta::redirect_string_end]
    if {![regexp -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+\s+\((?:MET|VIOLATED)\)} $text -> pin slew]} {
        error "no slew figure at $corner in:\n$text"
    }
    puts $summary [format "%-28s %10s ps  %s" "worst slew at $corner" $slew $pin]
}
close $summary
puts [exec cat $report_dir/6_final_summary.txt]

sta::redirect_file_begin $report_dir/6_final_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_clock_skew -hold
sta::redirect_file_end
