# ----------------------------------------------------------------------
# hold_classes.tcl: hold buffers by the path they serve
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/rules.tcl
source $flow_dir/scripts/clock_balance.tcl
set hold_stage  [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "5_1_cts"}]
set hold_base   [expr {[info exists ::env(HOLD_BASE)] ? $::env(HOLD_BASE) : ""}]
set hold_corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : $fast_corner}]

# Buffers present in the base stage were counted there
set base_buffers [dict create]
if {$hold_base ne ""} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $build_dir/$hold_base.odb
    foreach inst [[[$base_db getChip] getBlock] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set base_buffers [$inst getName] 1 }
    }
    odb::dbDatabase_destroy $base_db
}

open_stage $hold_stage $hold_corner
set block [ord::get_db_block]
open_clocked_session
if {[string match 5_1_* $hold_stage]} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# repair_timing -hold names its buffers hold<N>
set buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name] && ![dict exists $base_buffers $name]} { lappend buffers $name }
}
puts "$hold_stage: [llength $buffers] hold buffers, [dict size $base_buffers] of $hold_base left out"

# ======================================================================
# Clock pins and their branches
# ======================================================================

# Clock pins of a master by Liberty; for a two-port SRAM the read clock
# comes first, since only its outputs start paths.
set master_clock_pins [dict create]
proc clock_pin_names {master} {
    global master_clock_pins
    if {![dict exists $master_clock_pins $master]} {
        set names {}
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell ne ""} {
            foreach pin [get_lib_pins -quiet -of_objects $cell] {
                if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                    lappend names [get_property $pin name]
                }
            }
        }
        dict set master_clock_pins $master [lsort -decreasing $names]
    }
    return [dict get $master_clock_pins $master]
}

# Branch of a clock net: the nearest clock gate up the tree (or the
# ungated tree's root buffer), the clock gates and the balancing delay
# buffers on the way from the source
set net_branches [dict create]
proc net_branch {net} {
    global net_branches
    set name [$net getName]
    if {[dict exists $net_branches $name]} { return [dict get $net_branches $name] }
    set branch [dict create root "" gates 0 delays 0]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set branch [net_branch [$input getNet]]
        }
        if {[is_clock_gate $inst]} {
            dict incr branch gates
            dict set branch root [$inst getName]
        } elseif {[string match clkdelay_* [$inst getName]]} {
            dict incr branch delays
        } elseif {[string match clkbuf_regs_0_* [$inst getName]] && [dict get $branch gates] == 0} {
            dict set branch root [$inst getName]
        }
    }
    dict set net_branches $name $branch
    return $branch
}

# Clock nets from a net up to the clock source, and the driver pin where
# two clock pins' paths part: their common path's late less early
# arrival there is given back as pessimism removal.
set net_paths [dict create]
proc clock_net_path {net} {
    global net_paths
    set name [$net getName]
    if {[dict exists $net_paths $name]} { return [dict get $net_paths $name] }
    set path [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set input [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            lappend path {*}[clock_net_path [$input getNet]]
        }
    }
    dict set net_paths $name $path
    return $path
}

proc common_pessimism {launch_iterm capture_iterm} {
    set upstream [dict create]
    foreach net [clock_net_path [$capture_iterm getNet]] { dict set upstream $net 1 }
    foreach net [clock_net_path [$launch_iterm getNet]] {
        if {![dict exists $upstream $net]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [sta_pin $iterm]
                return [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
            }
        }
        return 0.0
    }
    return 0.0
}

# Kind of a clock pin: SRAM, gated (behind a clock gate), ungated (on the
# register tree's root) or other (the APB clock, the trunk itself)
proc pin_branch {iterm} {
    set inst [$iterm getInst]
    set branch [net_branch [$iterm getNet]]
    dict set branch leaf [[$iterm getNet] getName]
    if {[$inst isBlock]} {
        dict set branch kind SRAM
        dict set branch root [$inst getName]
    } elseif {[dict get $branch gates] > 0} {
        dict set branch kind gated
    } elseif {[string match clkbuf_regs_0_* [dict get $branch root]]} {
        dict set branch kind ungated
    } else {
        dict set branch kind other
    }
    return $branch
}

# ======================================================================
# Path classes
# ======================================================================

set scan_pins  {SI SE}
set reset_pattern {^(u_core_reset|u_apb_reset|.*_reset_sync)\.}
set reset_ports {rst_n presetn}

proc path_class {start_inst start_port end_inst end_pin end_port} {
    global scan_pins reset_pattern reset_ports
    set start_name [expr {$start_inst eq "" ? "" : [$start_inst getName]}]
    set end_name [expr {$end_inst eq "" ? "" : [$end_inst getName]}]
    if {$end_pin in $scan_pins || [string match scan_* $start_port] || [string match scan_* $end_port]} {
        return "scan shift"
    }
    if {$end_inst ne "" && [$end_inst isBlock]} { return "SRAM input" }
    if {$start_inst ne "" && [$start_inst isBlock]} { return "SRAM output" }
    if {[regexp $reset_pattern $start_name] || [regexp $reset_pattern $end_name] || $start_port in $reset_ports} {
        return "reset synchronizer"
    }
    if {$end_inst ne "" && [is_clock_gate $end_inst]} { return "clock gate enable" }
    if {$start_port ne "" || $end_port ne ""} { return "port" }
    return "register to register"
}

# What a path end gives, read in full before any pin is queried, since a
# pin query can invalidate the path ends: start and end pins (a port has
# no instance), the capture clock pin, the points, the capture clock
# latency and the required time, in ps (the path end's own methods
# return seconds)
proc path_ends {paths} {
    set ends {}
    foreach path $paths {
        set end [dict create start_port "" start_iterm "" end_port "" end_iterm "" clock_iterm ""]
        set start [get_property $path startpoint]
        if {[string first / [get_full_name $start]] < 0} {
            dict set end start_port [get_full_name $start]
        } else {
            dict set end start_iterm [sta::sta_to_db_pin $start]
        }
        set finish [get_property $path endpoint]
        dict set end endpoint [get_full_name $finish]
        if {[string first / [get_full_name $finish]] < 0} {
            dict set end end_port [get_full_name $finish]
        } else {
            dict set end end_iterm [sta::sta_to_db_pin $finish]
            if {[$path is_check] || [$path is_gated_clock]} {
                dict set end clock_iterm [sta::sta_to_db_pin [get_property $path endpoint_clock_pin]]
            }
        }
        dict set end points [lmap point [get_property $path points] {
            list [get_full_name [get_property $point pin]] [get_property $point arrival]
        }]
        dict set end capture [sta::time_sta_ui [$path target_clk_delay]]
        dict set end required [sta::time_sta_ui [$path data_required_time]]
        dict set end arrival [sta::time_sta_ui [$path data_arrival_time]]
        dict set end hold [sta::time_sta_ui [$path margin]]
        lappend ends $end
    }
    return $ends
}

# Figures of one path, in ps: class, endpoint, launch and capture branch,
# launch and capture clock arrival (late), the launch clock's early loss
# less pessimism removal, library hold, data path delay, the hold
# buffers' part of it, and those buffers
proc path_record {end} {
    set start_inst [expr {[dict get $end start_iterm] eq "" ? "" : [[dict get $end start_iterm] getInst]}]
    set end_inst ""
    set end_pin ""
    if {[dict get $end end_iterm] ne ""} {
        set end_inst [[dict get $end end_iterm] getInst]
        set end_pin [[[dict get $end end_iterm] getMTerm] getName]
    }
    set class [path_class $start_inst [dict get $end start_port] $end_inst $end_pin [dict get $end end_port]]

    set points [dict get $end points]
    set capture [dict get $end capture]
    if {$start_inst ne ""} {
        set clock_iterm [$start_inst findITerm [lindex [clock_pin_names [[$start_inst getMaster] getName]] 0]]
        set launch_early [get_property [sta_pin $clock_iterm] arrival_min_rise]
        set launch_late [get_property [sta_pin $clock_iterm] arrival_max_rise]
        set launch_branch [pin_branch $clock_iterm]
    } else {
        set launch_early [lindex $points 0 1]
        set launch_late $launch_early
        set launch_branch [dict create kind port root [dict get $end start_port] gates 0 delays 0]
    }
    set pessimism 0.0
    if {[dict get $end clock_iterm] ne ""} {
        set capture_branch [pin_branch [dict get $end clock_iterm]]
        if {$start_inst ne ""} { set pessimism [common_pessimism $clock_iterm [dict get $end clock_iterm]] }
    } else {
        set capture_branch [dict create kind port root [dict get $end end_port] gates 0 delays 0]
    }

    set buffer_delay 0.0
    set on_path {}
    set previous ""
    foreach point $points {
        lassign $point name arrival
        if {[regexp {^(hold[0-9]+)/Y$} $name -> buffer] && $previous ne ""} {
            set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
            lappend on_path $buffer
        }
        set previous $arrival
    }
    return [dict create class $class endpoint [dict get $end endpoint] launch_branch $launch_branch \
        capture_branch $capture_branch launch $launch_late capture $capture skew [expr {$launch_late - $capture}] \
        ocv [expr {$launch_late - $launch_early - $pessimism}] hold [dict get $end hold] \
        data_delay [expr {[dict get $end arrival] - $launch_early}] buffer_delay $buffer_delay buffers $on_path]
}

# ======================================================================
# Paths through the hold buffers
# ======================================================================

# One search for every endpoint near its hold limit finds the path of
# most buffers; the rest are searched one at a time, which is slow. A
# path counts only the buffers of this stage, and each buffer once.
set hold_window_ps 60
set unserved [dict create]
foreach buffer $buffers { dict set unserved $buffer 1 }
set records {}
proc take_buffers {record} {
    global unserved records
    set mine {}
    foreach buffer [dict get $record buffers] {
        if {[dict exists $unserved $buffer]} {
            lappend mine $buffer
            dict unset unserved $buffer
        }
    }
    if {$mine ne {}} {
        dict set record buffers $mine
        lappend records $record
    }
}

foreach end [path_ends [find_timing_paths -path_delay min -group_path_count 1000000 \
                            -endpoint_path_count 1 -slack_max $hold_window_ps]] {
    take_buffers [path_record $end]
}
set found_in_window [expr {[llength $buffers] - [dict size $unserved]}]

set untimed 0
foreach buffer $buffers {
    if {![dict exists $unserved $buffer]} continue
    set paths [find_timing_paths -through [get_pins $buffer/Y] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        incr untimed
        dict unset unserved $buffer
        continue
    }
    set record [path_record [lindex [path_ends $paths] 0]]
    if {$buffer ni [dict get $record buffers]} { dict lappend record buffers $buffer }
    take_buffers $record
}

# ======================================================================
# Report
# ======================================================================

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    if {$sorted eq {}} { return "-" }
    return [format %.0f [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]]
}

# Launch and capture branch as a pair, for the tree's part in each class
proc branch_pair {record} {
    set launch  [dict get $record launch_branch]
    set capture [dict get $record capture_branch]
    set pair "[dict get $launch kind] > [dict get $capture kind]"
    if {[dict exists $launch leaf] && [dict exists $capture leaf] && [dict get $launch leaf] eq [dict get $capture leaf]} {
        append pair " (same leaf)"
    } elseif {[dict get $launch kind] eq "gated" && [dict get $capture kind] eq "gated"} {
        append pair [expr {[dict get $launch root] eq [dict get $capture root] ? " (same gate)" : " (other gate)"}]
    }
    return $pair
}

set classes {"scan shift" "SRAM input" "SRAM output" "port" "reset synchronizer" "clock gate enable" "register to register"}
set file [open $report_dir/hold_classes_${hold_stage}_$hold_corner.txt w]
puts $file "Hold buffers of $hold_stage by path class at $hold_corner"
puts $file "[llength $buffers] buffers, $found_in_window on paths within $hold_window_ps ps of their hold limit,\
    $untimed on no timed path"
puts $file ""
puts $file "Figures in ps, medians unless stated. Skew is the launch minus the capture clock arrival, both late"
puts $file "(p10 / median / p90). OCV is the launch clock's early loss less the pessimism removal of the common"
puts $file "clock path. Hold is the library's. Delay is the data path's, and the hold buffers' part of it follows."
puts $file ""
puts $file [format "%-22s %8s %9s %20s %6s %6s %6s %11s" class buffers endpoints skew OCV hold delay "in buffers"]
set by_class [dict create]
foreach record $records {
    dict lappend by_class [dict get $record class] $record
}
foreach class $classes {
    if {![dict exists $by_class $class]} {
        puts $file [format "%-22s %8d %9d" $class 0 0]
        continue
    }
    set count 0
    set endpoints [dict create]
    foreach name {skew ocv hold data_delay buffer_delay} { set values($name) {} }
    foreach record [dict get $by_class $class] {
        incr count [llength [dict get $record buffers]]
        dict set endpoints [dict get $record endpoint] 1
        foreach name {skew ocv hold data_delay buffer_delay} {
            lappend values($name) [dict get $record $name]
        }
    }
    puts $file [format "%-22s %8d %9d %20s %6s %6s %6s %11s" $class $count [dict size $endpoints] \
        "[percentile $values(skew) 0.1] / [percentile $values(skew) 0.5] / [percentile $values(skew) 0.9]" \
        [percentile $values(ocv) 0.5] [percentile $values(hold) 0.5] \
        [percentile $values(data_delay) 0.5] [percentile $values(buffer_delay) 0.5]]
}
puts $file [format "%-22s %8d" "no timed path" $untimed]

# Branch pairs within each class, with the balancing delay buffers in
# front of the launch and the capture clock pins (median)
puts $file ""
puts $file [format "%-22s %-30s %9s %8s %17s %6s %6s %15s" class "launch > capture branch" endpoints buffers \
    "launch > capture" skew OCV "delay buffers"]
foreach class $classes {
    if {![dict exists $by_class $class]} continue
    set pairs [dict create]
    foreach record [dict get $by_class $class] {
        dict lappend pairs [branch_pair $record] $record
    }
    set rows {}
    dict for {pair entries} $pairs {
        set count 0
        foreach record $entries {
            incr count [llength [dict get $record buffers]]
        }
        set skews [lmap record $entries { dict get $record skew }]
        set launches [lmap record $entries { dict get $record launch }]
        set captures [lmap record $entries { dict get $record capture }]
        set ocvs [lmap record $entries { dict get $record ocv }]
        set launch_delays [lmap record $entries { dict get [dict get $record launch_branch] delays }]
        set capture_delays [lmap record $entries { dict get [dict get $record capture_branch] delays }]
        lappend rows [list $pair [llength $entries] $count \
            "[percentile $launches 0.5] > [percentile $captures 0.5]" [percentile $skews 0.5] [percentile $ocvs 0.5] \
            "[percentile $launch_delays 0.5] > [percentile $capture_delays 0.5]"]
    }
    foreach row [lsort -integer -decreasing -index 2 $rows] {
        puts $file [format "%-22s %-30s %9d %8d %17s %6s %6s %15s" $class {*}$row]
    }
}

# Insertion delay by branch kind over every register and SRAM clock pin
puts $file ""
puts $file [format "%-10s %8s %8s %8s %8s %8s %14s" branch pins min mean max spread "delay buffers"]
set kinds [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] isBlock]} continue
    set branch [pin_branch $iterm]
    dict lappend kinds [dict get $branch kind] [list $arrival [dict get $branch delays]]
}
foreach iterm [macro_clock_pins] {
    set branch [pin_branch $iterm]
    dict lappend kinds SRAM [list [get_property [sta_pin $iterm] arrival_max_rise] [dict get $branch delays]]
}
dict for {kind entries} $kinds {
    set arrivals [lmap entry $entries { lindex $entry 0 }]
    set delays [lmap entry $entries { lindex $entry 1 }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $file [format "%-10s %8d %8.0f %8.0f %8.0f %8.0f %14s" $kind [llength $entries] $low $mean $high \
        [expr {$high - $low}] "[percentile $delays 0.1] to [percentile $delays 0.9]"]
}
set gates 0
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} { incr gates }
}
puts $file "clock gates: $gates"
close $file
puts [exec cat $report_dir/hold_classes_${hold_stage}_$hold_corner.txt]
