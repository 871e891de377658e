# ----------------------------------------------------------------------
# abstract_check.tcl: port timing of the final database for the abstract
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
set figures_file $::env(CHECK_FIGURES)
set paths_file   $::env(CHECK_PATHS)
set_thread_count 4
read_db $build_dir/6_final.odb
read_kit_liberty $slow_corner
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# ======================================================================
# Conditions of the abstract
# ======================================================================

# write_timing_model times the block without driving cells, port delays,
# loads or derates, so the functional constraints are read here without
# them too. Each checked port then gets a zero delay on its own clock.
set check_sdc $build_dir/objects/${design_top}_func_check.sdc
read_mode_sdc_without func {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate} $check_sdc
set_propagated_clock [all_clocks]

# Ports of each interface and the clock that times them
set checked_inputs {
    pix_valid       clk
    pix_sof         clk
    {pix_data[0]}   clk
    {pix_data[255]} clk
    m_axis_tready   clk
    apb_psel        pclk
    {apb_pwdata[0]} pclk
}
set checked_outputs {
    m_axis_tvalid      clk
    m_axis_tlast       clk
    {m_axis_tdata[0]}  clk
    {m_axis_tdata[63]} clk
    apb_pready         pclk
    {apb_prdata[0]}    pclk
}

# The outputs are compared at this load (fF), the functional budget's.
set check_load 10.0

dict for {port clock} $checked_inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
dict for {port clock} $checked_outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load $check_load [get_ports $port]
}

# ======================================================================
# Figures
# ======================================================================

# Setup and hold as the abstract states them: data delay from the pin,
# less the clock latency at the register, plus the register's own check
# (hold the reverse). Clock to output is the arrival at the pin from the
# clock edge.
set figures [open $figures_file w]
puts $figures "corner $slow_corner"
puts $figures "load $check_load"
set report [open $paths_file w]

proc worst_path {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} { error "no path for find_timing_paths $args" }
    return [lindex $ends 0]
}

dict for {port clock} $checked_inputs {
    foreach transition {rise fall} {
        foreach {check delay} {setup max hold min} {
            set end [worst_path -${transition}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
            set arrival [sta::time_sta_ui [$end data_arrival_time]]
            set latency [sta::time_sta_ui [$end target_clk_delay]]
            set margin  [sta::time_sta_ui [$end margin]]
            set value [expr {$check eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
            puts $figures [format "%s %s %s %s %.3f" $check $port $clock $transition $value]
            sta::redirect_string_begin
            report_checks -${transition}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay
            puts $report [sta::redirect_string_end]
        }
    }
}

dict for {port clock} $checked_outputs {
    foreach transition {rise fall} {
        set end [worst_path -from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay max]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        puts $figures [format "clock_to_output %s %s %s %.3f" $port $clock $transition $arrival]
        sta::redirect_string_begin
        report_checks -from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay max
        puts $report [sta::redirect_string_end]
    }
}
close $figures
close $report
