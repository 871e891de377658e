# ----------------------------------------------------------------------
# trunk_repair_clips.tcl: M4 to M8 shapes around trunk bridges
# ----------------------------------------------------------------------

# Windows come from CLIP_WINDOWS (x0 y0 x1 y1 in um, one a line). Every
# net, supply and blockage shape on M4 to M8 inside them goes to
# CLIP_SHAPES as "layer x0 y0 x1 y1" in um, cut at the window edge.

set flow_dir $::env(FLOW_DIR)
source $flow_dir/scripts/checks.tcl
source $flow_dir/scripts/trunk_repair_wires.tcl
set_thread_count 1
read_db $::env(CLIP_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set windows {}
set source [open $::env(CLIP_WINDOWS)]
foreach line [split [read $source] \n] {
    if {[llength $line] == 4} { lappend windows [lmap value $line { ord::microns_to_dbu $value }] }
}
close $source

set layers [dict create]
foreach name {M4 V4 M5 V5 M6 V6 M7 V7 M8} { dict set layers [$tech findLayer $name] $name }

set out [open $::env(CLIP_SHAPES) w]
proc emit {layer x0 y0 x1 y1} {
    global layers windows out
    if {![dict exists $layers $layer]} return
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        set cx0 [expr {max($x0, $wx0)}]
        set cy0 [expr {max($y0, $wy0)}]
        set cx1 [expr {min($x1, $wx1)}]
        set cy1 [expr {min($y1, $wy1)}]
        if {$cx0 < $cx1 && $cy0 < $cy1} {
            puts $out [format "%s %.3f %.3f %.3f %.3f" [dict get $layers $layer] [ord::dbu_to_microns $cx0] \
                [ord::dbu_to_microns $cy0] [ord::dbu_to_microns $cx1] [ord::dbu_to_microns $cy1]]
        }
    }
}

foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach item [wire_items $wire] {
            foreach shape [item_boxes $item] { emit {*}[lrange $shape 0 4] }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lassign [$box getViaXY] x y
                foreach shape [item_boxes [list via $via $x $y]] { emit {*}[lrange $shape 0 4] }
            } else {
                emit [$box getTechLayer] {*}[box_of $box]
            }
        }
    }
}
close $out
