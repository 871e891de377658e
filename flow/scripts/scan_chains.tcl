# ----------------------------------------------------------------------
# scan_chains.tcl: scan chains ordered by place and clock leaf
# ----------------------------------------------------------------------

# The clock stage stitches the chains once the tree stands. Each chain
# passes the flops of one clock-gate branch in a row, and within it the
# flops of one leaf net, so that a shift path crosses between branches
# and leaves, and meets their skew, only once a group.

# Clock port of a register clock pin, traced back through the tree's
# buffers and the clock gates
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next "NULL"
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
        }
        set net $next
    }
    return ""
}

# Flops in bands a few rows high that run alternately east and west,
# climbing or descending
proc serpentine {flops band_height upward} {
    set bands [dict create]
    foreach flop $flops {
        dict lappend bands [expr {[lindex $flop 1] / $band_height}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} { set keys [lreverse $keys] }
    set order {}
    set eastward 1
    foreach key $keys {
        set band [lsort -integer -index 0 [dict get $bands $key]]
        if {!$eastward} { set band [lreverse $band] }
        lappend order {*}$band
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Groups of items {x y ...} by the field at index, ordered by their
# centres: up the west half of the strip and down its east half
proc ordered_groups {items index band_height} {
    set groups [dict create]
    foreach item $items {
        dict lappend groups [lindex $item $index] $item
    }
    set centres {}
    dict for {key members} $groups {
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set count [llength $members]
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $key]
    }
    set centres [lsort -integer -index 0 $centres]
    set half [expr {[llength $centres] / 2}]
    set order {}
    foreach centre [concat [serpentine [lrange $centres 0 [expr {$half - 1}]] $band_height 1] \
                           [serpentine [lrange $centres $half end] $band_height 0]] {
        lappend order [dict get $groups [lindex $centre 2]]
    }
    return $order
}

# One chain through a strip of flops {x y inst leaf branch}. A shift path
# between the branches of two clock gates has the gates' delay chains,
# the gates and their subtrees on its launch and capture clock paths, and
# their derate needs hold buffers on the QN to SI link (run 11: 3,230 of
# the 3,646 scan endpoints repaired at the tree). The chain therefore
# passes each branch in a row, and within it each leaf in a row.
proc chain_order {flops band_height} {
    set order {}
    foreach branch [ordered_groups $flops 4 $band_height] {
        foreach leaf [ordered_groups $branch 3 [expr {$band_height / 2}]] {
            lappend order {*}[serpentine $leaf [expr {$band_height / 4}] 1]
        }
    }
    return $order
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port.
proc first_sync_stage {inst} {
    string match *capture_reg [$inst getName]
}

# The via keep-out: the largest obstruction of the block on M2, in DBU
proc keepout_box {} {
    set best {}
    set best_area 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M2"} continue
        set area [expr {double([$box getDX]) * [$box getDY]}]
        if {$area > $best_area} {
            set best [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set best_area $area
        }
    }
    if {$best eq ""} { error "scan chains: no keep-out obstruction on M2" }
    return $best
}

# A shift link from one flop to the next that spans the keep-out from
# south to north or back, within its x range. Run 14's link from
# u_pixel_in.pin_data[127] to pin_data[129] was routed straight through
# the keep-out: the global route's 143 overflows on M3 and the one short
# that two detailed routes left.
proc crosses_keepout {box ax ay bx by} {
    lassign $box x0 y0 x1 y1
    expr {min($ay, $by) < $y0 && max($ay, $by) > $y1 && min($ax, $bx) < $x1}
}

# Two buffers beside the keep-out's east corners, in the link's direction,
# so that each of the three nets stays clear of it. Returns the last net.
proc detour_keepout {box previous from_y to_y buffer_cell} {
    lassign $box x0 y0 x1 y1
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} { error "scan chains: no master $buffer_cell" }
    set margin [ord::microns_to_dbu 2.0]
    set corners [list [list [expr {$x1 + $margin}] [expr {$y0 - $margin}]] \
                      [list [expr {$x1 + $margin}] [expr {$y1 + $margin}]]]
    if {$from_y > $to_y} { set corners [lreverse $corners] }
    foreach corner $corners {
        set buffer [odb::dbInst_create $block $master [unique_name scan_detour]]
        set net [odb::dbNet_create $block [unique_name scan_detour_net]]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}$corner
        $buffer setPlacementStatus PLACED
        set previous $net
    }
    return $previous
}

proc stitch_scan_chains {core_chains report_file} {
    set block [ord::get_db_block]
    set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

    # Flops by clock port, with their clock leaf net
    set domain_flops [dict create clk {} pclk {}]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set port [clock_port_of $clock_pin]
        if {![dict exists $domain_flops $port]} {
            error "[$inst getName]: clock pin traced to '$port', not to clk or pclk"
        }
        lassign [$inst getLocation] x y
        dict lappend domain_flops $port [list $x $y $inst [[$clock_pin getNet] getName] [branch_root $clock_pin]]
    }

    # Chains 0 to 14 in strips of equal count by x, chain 15 on pclk
    set chains {}
    set core_flops [lsort -integer -index 0 [dict get $domain_flops clk]]
    set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        lappend chains [chain_order $strip $band_height]
    }
    lappend chains [chain_order [dict get $domain_flops pclk] $band_height]

    set keepout [keepout_box]
    set detours 0
    set report [open $report_file w]
    puts $report [format "%-8s %-6s %8s %12s %14s %14s" chain clock flops "leaf changes" "length (um)" "branch changes"]
    set chain 0
    foreach order $chains {
        if {[llength $order] < 2} { error "scan chain $chain has [llength $order] flops" }
        if {[first_sync_stage [lindex $order end 2]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }

        # Scan in
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        if {$scan_in eq "NULL"} { error "no port scan_in\[$chain\]" }
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }

        set length 0
        set changes 0
        set branch_changes 0
        lassign [lindex $order 0] last_x last_y last_inst last_leaf last_branch
        foreach flop $order {
            lassign $flop x y inst leaf branch
            if {$inst ne $last_inst && [crosses_keepout $keepout $last_x $last_y $x $y]} {
                set previous [detour_keepout $keepout $previous $last_y $y $::port_buffer]
                incr detours
            }
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set qn [$inst findITerm QN]
            if {[$qn getNet] eq "NULL"} {
                $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$qn getNet]
            incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {$leaf ne $last_leaf} { incr changes }
            if {$branch ne $last_branch} { incr branch_changes }
            lassign [list $x $y $leaf $branch] last_x last_y last_leaf last_branch
        }

        # Scan out: the port was held low in the RTL, by a tie cell or a
        # buffer of a constant net. That driver goes when nothing else
        # uses it, and the port joins the last flop's output.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_out eq "NULL"} { error "no port scan_out\[$chain\]" }
        set old_net [$scan_out getNet]
        if {$old_net ne "NULL"} {
            $scan_out disconnect
            set loads [lmap iterm [$old_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] == 0 && [llength [$old_net getBTerms]] == 0} {
                foreach iterm [$old_net getITerms] {
                    set inst [$iterm getInst]
                    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
                        error "scan_out\[$chain\] was driven by [$inst getName] ([[$inst getMaster] getName])"
                    }
                    odb::dbInst_destroy $inst
                }
                odb::dbNet_destroy $old_net
            }
        }
        $scan_out connect $previous

        set clock [expr {$chain < $core_chains ? "clk" : "pclk"}]
        puts $report [format "%-8d %-6s %8d %12d %14.1f %14d" $chain $clock [llength $order] $changes \
            [ord::dbu_to_microns $length] $branch_changes]
        incr chain
    }
    puts $report "links around the keep-out: $detours"
    close $report

    # Every scan flop is on a chain, and none still feeds itself.
    set loops 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { incr loops }
    }
    if {$loops > 0} { error "$loops scan flops are on no chain" }
}
