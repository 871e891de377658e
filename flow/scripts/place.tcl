# ----------------------------------------------------------------------
# place.tcl: timing-driven placement of brisk_pkf
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/rules.tcl
source $flow_dir/scripts/checks.tcl
source $flow_dir/scripts/channels.tcl
open_stage 3_pdn

set block [ord::get_db_block]
set_parasitics
read_mode_sdc func
set_dont_use $synth_dont_use

# ======================================================================
# Constraint checks
# ======================================================================

# An unconstrained endpoint, an unclocked register or a combinational
# loop stops the flow here, before any time is spent on placement.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set setup_findings [string trim [sta::redirect_string_end]]
set report [open $report_dir/place_check_setup.txt w]
puts $report $setup_findings
close $report
if {$setup_findings ne ""} {
    puts $setup_findings
    error "check_setup found problems, see $report_dir/place_check_setup.txt"
}

# ======================================================================
# Macro legality
# ======================================================================

# Every SRAM is placed inside the core, N or FN, on the manufacturing
# grid, and overlaps neither another SRAM nor the via keep-out.
set problems [macro_problems]
if {[llength $problems] > 0} {
    error "illegal macro placement: [join $problems {; }]"
}

# ======================================================================
# Placement
# ======================================================================

apply_placement_padding

# ======================================================================
# North pin channels
# ======================================================================

# A read mux of the frame store takes one bit from each of the five
# buffers, and wirelength alone puts it level with the north row's pins,
# which only the pin channels offer. The muxes then gather in one north
# channel, and the read nets of the other pair cross the B1 and B2 bodies
# on the few free M6 tracks. Global placement therefore runs with a hard
# blockage over both north channels, which moves the muxes and their
# registers into the hub band below, where M4 runs east-west under no
# macro. The blockage is taken off after global placement, so that the
# repair buffers of the long pin nets can stand beside their pins.
set core_top [[$block getCoreArea] yMax]
set channel_boxes {}
foreach channel [sram_channels] {
    lassign $channel label x0 y0 x1 y1 west east
    if {[[$west getMaster] getName] ne "fakeram7_256x256" || $y1 < $core_top - [ord::microns_to_dbu 1]} continue
    create_blockage -region [lmap value [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $value }]
    lappend channel_boxes [list $x0 $y0 $x1 $y1]
    puts "placement blockage over channel $label"
}
if {[llength $channel_boxes] != 2} { error "found [llength $channel_boxes] north pin channels, not 2" }

# A quick placement, without the timing-driven and routability passes
# that take most of an hour on the full netlist, serves the flow's checks
# in continuous integration.
if {[info exists ::env(PLACE_QUICK)] && $::env(PLACE_QUICK)} {
    global_placement -density $place_density
} else {
    global_placement -timing_driven -routability_driven -density $place_density
}

# Channels open again for repair
set removed 0
foreach blockage [$block getBlockages] {
    if {[box_of [$blockage getBBox]] in $channel_boxes} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != [llength $channel_boxes]} { error "removed $removed of [llength $channel_boxes] channel blockages" }

# scan_en is held at 0 by case analysis, which hides its fan-out of every
# scan flop and clock gate from repair. It is released while the design
# is repaired, so that the enable gets its buffer tree for shift.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
set_dont_use $fanout_dont_use
repair_design
unset_dont_use $fanout_dont_use
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

# ======================================================================
# Supply
# ======================================================================

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_place

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement

set report [open $report_dir/place_summary.txt w]
set cell_count  0
set slvt_count  0
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} continue
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

puts $report [format "%-24s %12d" "placed cells" $cell_count]
puts $report [format "%-24s %12.1f %%" "SLVT share" [expr {100.0 * $slvt_count / $cell_count}]]
puts $report [format "%-24s %12.1f um2" "cell area" $cell_area]
puts $report [format "%-24s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-24s %12.1f um2" "core area" $core_area]
puts $report [format "%-24s %12.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-24s %12.1f ps" "setup WNS at $slow_corner" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-24s %12.1f ps" "setup TNS at $slow_corner" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
puts [exec cat $report_dir/place_summary.txt]

sta::redirect_file_begin $report_dir/place_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
