# ----------------------------------------------------------------------
# setup.tcl: kit views, stage databases and constraints
# ----------------------------------------------------------------------

set flow_dir  $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set root_dir  [file dirname $flow_dir]
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]

set lib_dir     $build_dir/lib
set report_dir  $build_dir/reports

# ======================================================================
# Kit views
# ======================================================================

# Liberty of one corner, first flavour first, then the SRAM views, which
# exist at the typical point only
proc kit_liberty {corner} {
    global lib_dir vt_flavours cell_families macro_masters
    set files {}
    foreach flavour $vt_flavours {
        foreach family $cell_families {
            lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib]]
        }
    }
    foreach macro $macro_masters {
        lappend files $lib_dir/$macro.lib
    }
    return $files
}

proc kit_cell_lefs {} {
    global kit_dir vt_flavours vt_lef_tags
    set files {}
    foreach flavour $vt_flavours {
        lappend files $kit_dir/lef/asap7sc7p5t_28_[dict get $vt_lef_tags $flavour]_1x_220121a.lef
    }
    return $files
}

proc kit_macro_lefs {} {
    global kit_dir macro_masters
    return [lmap macro $macro_masters { string cat $kit_dir/lef/$macro.lef }]
}

proc first_flavour_tag {} {
    global vt_flavours vt_lef_tags
    return [dict get $vt_lef_tags [lindex $vt_flavours 0]]
}

# ======================================================================
# OpenROAD sessions
# ======================================================================

proc read_kit_liberty {corners} {
    source $::kit_dir/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [kit_liberty $corner] { read_liberty -corner $corner $file }
        }
    } else {
        foreach file [kit_liberty $corners] { read_liberty $file }
    }
}

proc open_stage {name {corners ""}} {
    global build_dir slow_corner flow_threads
    set_thread_count $flow_threads
    read_db $build_dir/$name.odb
    read_kit_liberty [expr {$corners eq "" ? $slow_corner : $corners}]
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# Wire parasitics for placement estimates
proc set_parasitics {} {
    global kit_dir upper_layer_rc wire_rc_layer
    source $kit_dir/setRC.tcl
    dict for {layer resistance} $upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1.0e-1
    }
    set_wire_rc -clock -layer $wire_rc_layer
}

# Constraints of one mode. A warning while reading means a name that
# matches nothing or a command that was ignored, so it stops the stage.
proc read_mode_sdc {mode} {
    global root_dir design_top
    set file $root_dir/constraints/${design_top}_$mode.sdc
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set output [utl::teeStringEnd]
    if {$failed} { error "$file: $message" }
    set warnings [regexp -all -line {^\[(WARNING|ERROR)} $output]
    if {$warnings > 0} {
        error "$file: $warnings warnings while reading the constraints"
    }
}

# Constraints of one mode without the commands named, read from a copy
proc read_mode_sdc_without {mode commands copy_file} {
    global root_dir design_top
    file mkdir [file dirname $copy_file]
    set pattern "^\\s*([join $commands |])\\s"
    set source [open $root_dir/constraints/${design_top}_$mode.sdc]
    set copy [open $copy_file w]
    foreach line [split [read $source] \n] {
        if {![regexp $pattern $line]} { puts $copy $line }
    }
    close $source
    close $copy
    utl::teeStringBegin
    set failed [catch {read_sdc $copy_file} message]
    set output [utl::teeStringEnd]
    if {$failed} { error "$copy_file: $message" }
    set warnings [regexp -all -line {^\[(WARNING|ERROR)} $output]
    if {$warnings > 0} { error "$copy_file: $warnings warnings while reading the constraints" }
}

# Worst setup and hold slack at each corner, total negative slack and the
# instance count
proc write_timing_summary {file corners} {
    set report [open $file w]
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            sta::redirect_string_begin
            report_checks -path_delay $delay -scenes $corner -format slack_only
            set text [sta::redirect_string_end]
            set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text]
            set values [lmap {line value} $slacks { set value }]
            set worst [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
            puts $report [format "%-28s %10s ps" "$check WNS at $corner" $worst]
        }
    }
    puts $report [format "%-28s %10.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $report [format "%-28s %10.1f ps" "hold TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $report [format "%-28s %10d" "instances" [llength [[ord::get_db_block] getInsts]]]
    close $report
}
