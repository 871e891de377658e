# ----------------------------------------------------------------------
# trunk_repair_wires.tcl: routed wires as items and boxes
# ----------------------------------------------------------------------

# Items of a routed wire, each one of
#   wire LAYER X0 Y0 X1 Y1 WIDTH EXTENSION0 EXTENSION1 RULE
#   via VIA X Y TECHNOLOGY_VIA
#   patch LAYER X0 Y0 X1 Y1
set decoder [odb::dbWireDecoder]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT RULE ITERM BTERM END_DECODE} {
    set opcode($name) [set ::odb::dbWireDecoder_$name]
}
set unusual [dict create]

proc wire_items {wire} {
    global decoder opcode unusual
    $decoder begin $wire
    set items {}
    set patches {}
    set layer ""
    set point {}
    set width 0
    set rule ""
    while {[set op [$decoder next]] != $opcode(END_DECODE)} {
        if {$op == $opcode(POINT) || $op == $opcode(POINT_EXT)} {
            if {$op == $opcode(POINT)} {
                lassign [$decoder getPoint] x y
                set extension [expr {$width / 2}]
            } else {
                lassign [$decoder getPoint_ext] x y extension
            }
            if {$point ne {}} {
                lassign $point px py pextension
                lappend items [list wire $layer $px $py $x $y $width $pextension $extension $rule]
            }
            set point [list $x $y $extension]
        } elseif {$op == $opcode(TECH_VIA) || $op == $opcode(VIA)} {
            set via [expr {$op == $opcode(TECH_VIA) ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign [$decoder getPoint] x y
            lappend items [list via $via $x $y [expr {$op == $opcode(TECH_VIA)}]]
            set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
            set width [$layer getWidth]
            set rule ""
            set point [list $x $y [expr {$width / 2}]]
        } elseif {$op == $opcode(PATH) || $op == $opcode(JUNCTION)} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set rule ""
            set point {}
        } elseif {$op == $opcode(RULE)} {
            set rule [$decoder getRule]
            set width [$rule getWidth]
        } elseif {$op == $opcode(RECT)} {
            lappend patches [list $layer {*}[lrange $point 0 1]]
        } elseif {$op == $opcode(ITERM) || $op == $opcode(BTERM)} {
            dict incr unusual "pin reference"
        } else {
            dict incr unusual "opcode $op"
        }
    }

    # Patch offsets from the wire's own data, as in the rule report
    if {$patches ne {}} {
        set offsets {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            if {([$wire getOpcode $index] & 0x1f) == 14} {
                lappend offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
            }
        }
        foreach patch $patches offset $offsets {
            lassign $patch layer x y
            lassign $offset dx0 dy0 dx1 dy1
            lappend items [list patch $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
                [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
        }
    }
    return $items
}

# Metal and cut boxes of a via, relative to its origin
set via_cache [dict create]
proc via_boxes {via} {
    global via_cache
    set key "[$via getObjectType] [$via getName]"
    if {![dict exists $via_cache $key]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} { lappend boxes [list $layer {*}[box_of $box]] }
        }
        dict set via_cache $key $boxes
    }
    return [dict get $via_cache $key]
}

# Boxes of an item as {layer x0 y0 x1 y1 kind length}, the same shapes
# as the rule report, with via cuts added
proc item_boxes {item} {
    switch [lindex $item 0] {
        wire {
            lassign $item - layer px py x y width pextension extension
            set half [expr {$width / 2}]
            if {$px == $x && $py == $y} {
                return [list [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] wire 0]]
            }
            if {$py == $y} {
                set box [list [expr {min($px - $pextension, $x - $extension)}] [expr {$y - $half}] \
                    [expr {max($px + $pextension, $x + $extension)}] [expr {$y + $half}]]
            } else {
                set box [list [expr {$x - $half}] [expr {min($py - $pextension, $y - $extension)}] \
                    [expr {$x + $half}] [expr {max($py + $pextension, $y + $extension)}]]
            }
            return [list [list $layer {*}$box wire [expr {abs($x - $px) + abs($y - $py)}]]]
        }
        via {
            lassign $item - via x y
            return [lmap box [via_boxes $via] {
                lassign $box layer x0 y0 x1 y1
                set kind [expr {[$layer getType] eq "ROUTING" ? "via" : "cut"}]
                list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $kind 0
            }]
        }
        patch {
            lassign $item - layer x0 y0 x1 y1
            return [list [list $layer $x0 $y0 $x1 $y1 patch [expr {max($x1 - $x0, $y1 - $y0)}]]]
        }
    }
}
