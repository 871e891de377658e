# ----------------------------------------------------------------------
# floorplan.tcl: outline, via keep-out, macros and pins of brisk_pkf
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/rules.tcl
source $flow_dir/scripts/channels.tcl
open_stage 1_scan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }
proc snap {value step} { expr {round(double($value) / $step) * $step} }

set site        [[lindex [[ord::get_db] getLibs] 0] findSite $kit_site]
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]

# ======================================================================
# Outline
# ======================================================================

# The outline is fixed in the settings. The cells and macros of the scan
# netlist are summed only for the report's starting utilization.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width  [format %.3f [expr {$die_width_um - 2 * $core_margin_um}]]
set core_height [format %.3f [expr {$die_height_um - 2 * $core_margin_um}]]
foreach {length step what} [list $core_width $site_width "core width" $core_height $row_height "core height"] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
        error "$what $length um is not a whole number of ${step} um steps"
    }
}

# The core sits a few rows inside the die, so that the outermost rails
# and the pins stay inside the outline.
set core_left   $core_margin_um
set core_bottom $core_margin_um
set core_right  [format %.3f [expr {$core_left + $core_width}]]
set core_top    [format %.3f [expr {$core_bottom + $core_height}]]
set die_width   [format %.3f [expr {$core_width + 2 * $core_margin_um}]]
set die_height  [format %.3f [expr {$core_height + 2 * $core_margin_um}]]

initialize_floorplan -site $kit_site \
    -die_area  "0 0 $die_width $die_height" \
    -core_area "$core_left $core_bottom $core_right $core_top"
source $kit_dir/openRoad/make_tracks.tcl

# ======================================================================
# Via keep-out
# ======================================================================

lassign $keepout_fraction fraction_x0 fraction_y0 fraction_x1 fraction_y1
set keepout_x0 [format %.3f [snap [expr {$fraction_x0 * $die_width}]  $site_width]]
set keepout_x1 [format %.3f [snap [expr {$fraction_x1 * $die_width}]  $site_width]]
set keepout_y0 [format %.3f [snap [expr {$fraction_y0 * $die_height}] $row_height]]
set keepout_y1 [format %.3f [snap [expr {$fraction_y1 * $die_height}] $row_height]]
set keepout    [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

create_blockage -region $keepout
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1 || [$layer getName] eq "Pad"} continue
    create_obstruction -region $keepout -layer [$layer getName]
}

# Rows start one site east of the keep-out, so that no cell, tap or rail
# can sit inside it. The rows next to it are cut too, since their rails
# lie on its north and south edges.
set row_start [expr {[dbu $keepout_x1] + [$site getWidth]}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [dbu $keepout_y0] || [$box yMin] > [dbu $keepout_y1]} continue
    set name     [$row getName]
    set orient   [$row getOrient]
    set spacing  [$row getSpacing]
    set sites    [expr {([$box xMax] - $row_start) / $spacing}]
    set origin_y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_start $origin_y $orient HORIZONTAL $sites $spacing
}

# ======================================================================
# Macros
# ======================================================================

proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# SRAM pins are all on the west edge of the N view. N keeps them west and
# FN, mirrored about the y axis, turns them east. The origin moves to a
# multiple of the M4 pitch, which puts every pin on an M4 track, and
# towards the inside of the core.
proc place_sram {name x y orient} {
    set pitch [[[ord::get_db_tech] findLayer $::pin_layer_horizontal] getPitch]
    set snapped [expr {int(floor([dbu $y] / double($pitch))) * $pitch}]
    if {$snapped < [dbu $::core_bottom]} { incr snapped $pitch }
    set y [um $snapped]
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get {N R0 FN MY} $orient] -exact
    lappend ::macro_places [list $name $orient [format %.3f $x] [format %.3f $y]]
}

set macro_places {}
set buffers  [instances_of fakeram7_256x256]
set map      [instances_of fakeram_256x128]
set regfiles [instances_of fakeregfile_64x64]
lassign [macro_size fakeram7_256x256]  buffer_width buffer_height
lassign [macro_size fakeram_256x128]   map_width map_height
lassign [macro_size fakeregfile_64x64] regfile_width regfile_height
if {[llength $buffers] != 5 || [llength $map] != 1 || [llength $regfiles] != 8} {
    error "expected 5 frame buffers, 1 map and 8 register files, found\
           [llength $buffers], [llength $map] and [llength $regfiles]"
}

# North row, flush with the north and east edges: B0 (pins east), pin
# channel, B1 (pins west) back to back with B2 (pins east), pin channel,
# B3 (pins west)
set north_y [expr {$core_top - $buffer_height}]
set b3_x    [expr {$core_right - $buffer_width}]
set b2_x    [expr {$b3_x - $sram_channel_um - $buffer_width}]
set b1_x    [expr {$b2_x - $buffer_width}]
set b0_x    [expr {$b1_x - $sram_channel_um - $buffer_width}]
place_sram [lindex $buffers 0] $b0_x $north_y FN
place_sram [lindex $buffers 1] $b1_x $north_y N
place_sram [lindex $buffers 2] $b2_x $north_y FN
place_sram [lindex $buffers 3] $b3_x $north_y N

# South-east corner, flush with the south and east edges: B4 (pins east),
# pin channel, map (pins west)
set map_x [expr {$core_right - $map_width}]
set b4_x  [expr {$map_x - $sram_channel_um - $buffer_width}]
place_sram [lindex $buffers 4] $b4_x $core_bottom FN
place_sram [lindex $map 0] $map_x $core_bottom N

# Statistics banks in the north-west corner, two rows of two pairs, flush
# with the north edge and clear of B0 and of the west pins. Each pair faces
# its own channel, where its accumulators sit: the first register file of
# a bank turns its pins east and the second west.
proc bank_pairs {regfiles} {
    set banks [dict create]
    foreach name $regfiles {
        dict lappend banks [join [lrange [split $name .] 0 end-2] .] $name
    }
    if {[dict size $banks] == 4 && [lsort -unique [lmap {bank pair} $banks { llength $pair }]] eq 2} {
        return [dict values $banks]
    }
    return [list {*}[lmap {first second} $regfiles { list $first $second }]]
}

set pair_width  [expr {2 * $regfile_width + $regfile_channel_um}]
set bank_east   [expr {$b0_x - $bank_clearance_um}]
set bank_x      [list [expr {$bank_east - 2 * $pair_width - $bank_gap_um}] [expr {$bank_east - $pair_width}]]
set bank_y      [list [expr {$core_top - $regfile_height}] \
                      [expr {$core_top - 2 * $regfile_height - $bank_gap_um}]]
set bank_index  0
foreach pair [bank_pairs $regfiles] {
    set x [lindex $bank_x [expr {$bank_index % 2}]]
    set y [lindex $bank_y [expr {$bank_index / 2}]]
    place_sram [lindex $pair 0] $x $y FN
    place_sram [lindex $pair 1] [expr {$x + $regfile_width + $regfile_channel_um}] $y N
    incr bank_index
}

foreach inst [$block getInsts] {
    if {[$inst isBlock]} { $inst setPlacementStatus FIRM }
}

# ======================================================================
# Automaton region
# ======================================================================

# The automaton fills the south band between the keep-out's column and
# B4. Its cells must stay in that band, so that none enters the frame hub
# between the north row and the south-east macros. Other cells may use the
# band too.
set ca_instance ""
foreach line [split [string trim [exec cat $build_dir/1_units.txt]] "\n"] {
    lassign $line instance module
    if {[string match $ca_module* $module]} { set ca_instance $instance }
}
if {$ca_instance eq ""} { error "no instance of $ca_module in 1_units.txt" }

set ca_box [list $keepout_x1 $core_bottom [format %.3f [expr {$b4_x - $macro_halo_um}]] \
                [format %.3f [expr {$core_bottom + $buffer_height}]]]
set region [odb::dbRegion_create $block ca_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $ca_box { dbu $value }]
set ca_count 0
foreach inst [$block getInsts] {
    if {[string first "$ca_instance." [$inst getName]] == 0} {
        $region addInst $inst
        incr ca_count
    }
}
puts "automaton region [join $ca_box { }] holds $ca_count cells of $ca_instance"

# ======================================================================
# Taps
# ======================================================================

set tap_cell TAPCELL_ASAP7_75t_[first_flavour_tag]
cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um \
    -row_min_width $row_min_width_um
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# ======================================================================
# Pins
# ======================================================================

# Ports sorted by bit index within each bus
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

proc bits_between {bus low high} {
    set names {}
    foreach name [ports_matching "$bus\\\[*\\\]"] {
        regexp {\[(\d+)\]$} $name -> index
        if {$index >= $low && $index <= $high} { lappend names $name }
    }
    return $names
}

# One pin per name along an edge, from start in steps of pitch, on the
# edge's pin layer. Pins on the west and east edges run along y.
proc place_pin_row {names edge start pitch} {
    global die_width pin_layer_horizontal pin_layer_vertical
    set layer [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set position $start
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position];            set size [list $::pin_length_um $width] }
            east  { set location [list $die_width $position];   set size [list $::pin_length_um $width] }
            south { set location [list $position 0];            set size [list $width $::pin_length_um] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

set m4_pitch [um [[$tech findLayer $pin_layer_horizontal] getPitch]]
set m5_pitch [um [[$tech findLayer $pin_layer_vertical] getPitch]]

# West: the pixel word split around the keep-out, bit 0 lowest, the
# markers next to the keep-out, both halves close to it because the input
# registers sit at its east side
set pixel_pitch   [expr {$pixel_pin_tracks * $m4_pitch}]
set south_pixels  [concat [bits_between pix_data 0 $pixel_low_high_bit] $pixel_markers]
set north_pixels  [bits_between pix_data [expr {$pixel_low_high_bit + 1}] 255]
place_pin_row $south_pixels west \
    [expr {$keepout_y0 - $pin_margin_um - ([llength $south_pixels] - 1) * $pixel_pitch}] $pixel_pitch
place_pin_row $north_pixels west [expr {$keepout_y1 + $pin_margin_um}] $pixel_pitch

# East: the record stream spread over the hub band's east end
set stream_pins   [concat [ports_matching m_axis_tdata*] m_axis_tvalid m_axis_tlast m_axis_tready]
set band_low      [expr {$core_bottom + $map_height + $pin_margin_um}]
set band_high     [expr {$north_y - $pin_margin_um}]
set stream_pitch  [snap [expr {($band_high - $band_low) / [llength $stream_pins]}] $m4_pitch]
place_pin_row $stream_pins east $band_low $stream_pitch

# South: APB, clocks and resets, then test, west to east, in the
# south-west corner below the keep-out
set south_pins [concat \
    apb_psel apb_penable apb_pwrite [ports_matching apb_paddr*] [ports_matching apb_pwdata*] \
    [ports_matching apb_prdata*] apb_pready apb_pslverr \
    presetn pclk rst_n clk test_mode scan_en \
    [ports_matching scan_in*] [ports_matching scan_out*]]
place_pin_row $south_pins south $pin_margin_um [expr {$south_pin_tracks * $m5_pitch}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} { error "ports without a pin: $unplaced" }

# ======================================================================
# Reserved tracks
# ======================================================================

reserve_tracks
write_channel_report $report_dir/channels.txt

# ======================================================================
# Report
# ======================================================================

set report [open $report_dir/floorplan.txt w]
puts $report [format "%-28s %12.3f um2" "cell area" $cell_area]
puts $report [format "%-28s %12.3f um2" "macro area" $macro_area]
puts $report [format "%-28s %12.3f um" "die width" $die_width]
puts $report [format "%-28s %12.3f um" "die height" $die_height]
puts $report [format "%-28s %12.3f um" "core width" $core_width]
puts $report [format "%-28s %12.3f um" "core height" $core_height]
puts $report [format "%-28s %12.4f" "aspect ratio" [expr {$core_width / $core_height}]]
puts $report [format "%-28s %12.4f" "starting utilization" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %s" "via keep-out" $keepout]
puts $report [format "%-28s %s" "automaton region" $ca_box]
foreach place $macro_places {
    puts $report [format "%-28s %s" macro $place]
}
close $report
puts [exec cat $report_dir/floorplan.txt]

save_stage 2_floorplan
