# ----------------------------------------------------------------------
# ir_feed.tcl: static drop of one rail from the die's feed points
# ----------------------------------------------------------------------

set db_file    $::env(IR_DB)
set power_file $::env(IR_POWER)
set feed_file  $::env(IR_FEED)
set net_name   $::env(IR_NET)
set volts      $::env(IR_VOLTS)
set limit_pct  $::env(IR_LIMIT_PCT)
set out_dir    $::env(IR_DIR)

read_db $db_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net   [$block findNet $net_name]
if {$net eq "NULL"} { puts "FAIL ir_feed_$net_name no net $net_name"; exit 1 }

# The kit's LEF gives M8 and M9 no resistance. The flow's figures from the
# extraction rules are lower than M7's, which sign-off's IR analysis takes
# for them, so the higher M7 figure is used here too.
set m7_ohms [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
    set layer [$tech findLayer $name]
    if {[$layer getResistance] < $m7_ohms} { $layer setResistance $m7_ohms }
}

# Layer resistances, M1 to M9
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 9} continue
    set ohms [$layer getResistance]
    puts [format "layer %-4s %s ohm" [$layer getName] $ohms]
    if {[$layer getType] eq "ROUTING" && $ohms <= 0} {
        puts "FAIL ir_feed_$net_name no resistance on [$layer getName]"
        exit 1
    }
}

foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# Instance powers, macros at the specification's estimates. The power
# file names instances without the database's escapes.
array set macro_mw $::env(IR_MACRO_MW)
foreach inst [$block getInsts] {
    set db_name([string map {\\ {}} [$inst getName]]) [$inst getName]
}
set total_w 0.0
set macro_w 0.0
set placed 0
set stream [open $power_file r]
gets $stream header
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name master internal switching leakage watts
    if {[info exists macro_mw($master)]} {
        set watts [expr {$macro_mw($master) * 1e-3}]
        set macro_w [expr {$macro_w + $watts}]
    }
    if {![info exists db_name($name)]} { puts "FAIL ir_feed_$net_name instance $name of the power file is not in the database"; exit 1 }
    set_pdnsim_inst_power -inst $db_name($name) -power $watts
    set total_w [expr {$total_w + $watts}]
    incr placed
}
close $stream
if {$placed == 0} { puts "FAIL ir_feed_$net_name no instance power in $power_file"; exit 1 }
puts [format "instance power %.2f mW on %d instances, macros %.2f mW" [expr {$total_w * 1e3}] $placed [expr {$macro_w * 1e3}]]

# Feed points replace the block pins as the only sources
set points {}
set stream [open $feed_file r]
while {[gets $stream line] >= 0} {
    if {![regexp "^sources\\.$net_name = (.*)$" $line -> list]} continue
    foreach {layer x y} [regsub -all {[\[\],"]} $list " "] { lappend points [list $layer $x $y] }
}
close $stream
if {[llength $points] == 0} { puts "FAIL ir_feed_$net_name no feed point for $net_name in $feed_file"; exit 1 }

set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set half [ord::microns_to_dbu 0.8]
foreach point $points {
    lassign $point layer x y
    set cx [ord::microns_to_dbu $x]
    set cy [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
}
$pin setPlacementStatus FIRM
puts "feed points: [llength $points]"

analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv

# Worst drop from the voltage file
set stream [open $out_dir/$net_name.voltage.csv r]
gets $stream header
set worst 0.0
set where ""
set rows 0
while {[gets $stream line] >= 0} {
    lassign [split $line ","] inst terminal layer x y voltage
    if {$net_name eq "VSS"} { set drop $voltage } else { set drop [expr {$volts - $voltage}] }
    if {$drop > $worst} { set worst $drop; set where "$inst ($x, $y)" }
    incr rows
}
close $stream
if {$rows == 0} { puts "FAIL ir_feed_$net_name empty voltage file"; exit 1 }
set pct [expr {100.0 * $worst / $volts}]
set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s ir_feed_%s %.3f%% (at most %s), %.1f mV at %s, %d feed points, %.2f mW" \
    $verdict $net_name $pct $limit_pct [expr {$worst * 1e3}] $where [llength $points] [expr {$total_w * 1e3}]]
