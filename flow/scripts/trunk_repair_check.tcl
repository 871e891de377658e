# ----------------------------------------------------------------------
# trunk_repair_check.tcl: router DRC check around trunk bridges
# ----------------------------------------------------------------------

# Each window of CHECK_WINDOWS (x0 y0 x1 y1 in um, one a line) gets the
# detailed router's checker, with its markers in CHECK_DIR/window_N.rpt.

set_thread_count 1
read_db $::env(CHECK_DB)
file mkdir $::env(CHECK_DIR)

set source [open $::env(CHECK_WINDOWS)]
set windows [lsearch -all -inline -not [split [read $source] \n] ""]
close $source
set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : [llength $windows]}]

set index 0
foreach window [lrange $windows 0 [expr {$limit - 1}]] {
    set start [clock seconds]
    set box [lmap value $window { ord::microns_to_dbu $value }]
    drt::check_drc -box $box -output_file $::env(CHECK_DIR)/window_$index.rpt
    puts "window $index took [expr {[clock seconds] - $start}] s"
    incr index
}
