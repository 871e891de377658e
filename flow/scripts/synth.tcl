# ----------------------------------------------------------------------
# synth.tcl: Yosys synthesis of brisk_pkf at the slow corner
# ----------------------------------------------------------------------

yosys -import
source $::env(FLOW_DIR)/scripts/setup.tcl

set netlist  $build_dir/1_synth.v
set sources  $::env(DESIGN_FILES)
set flavour  [first_flavour_tag]

# ======================================================================
# Read
# ======================================================================

set liberty [kit_liberty $slow_corner]
foreach file $liberty {
    read_liberty -lib $file
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --top $design_top]
foreach dir $::env(DESIGN_INCLUDES) {
    lappend slang_args -I $dir
}
if {$::env(CA_DEPTH) ne ""} {
    lappend slang_args -G CA_DEPTH=$::env(CA_DEPTH)
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $design_top

# Immediate assertions are for simulation; they have no gates.
chformal -remove

# Arrays of registers become registers before the coarse passes, which
# would otherwise pack the words of an array written at constant indices
# into a few wide memory words: the flops were then named by the packed
# word and bit (stage_mean_square[1][250]), not by the RTL's element and
# bit (stage_mean_square[24][26]), and a comparison with the RTL by name
# paired registers of different meaning.
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

# ======================================================================
# Coarse synthesis, units kept apart
# ======================================================================

synth -top $design_top -run :fine

# Each unit below the top, and each module named for a placement region
# wherever it sits, keeps its own module until mapping is done, so that
# every cell name carries the instance path. The floorplan finds unit
# regions by those names.
proc selected {args} {
    lmap line [split [string trim [tee -q -s result.string select {*}$args]] "\n"] {
        expr {$line eq "" ? [continue] : $line}
    }
}

set kept [selected -list-mod $design_top/c:* %M A:blackbox %d]
lappend kept {*}[selected -list-mod =$ca_module* A:blackbox %d]
set kept [lsort -unique [lmap module $kept { expr {$module eq $design_top ? [continue] : $module} }]]
foreach module $kept {
    setattr -mod -set keep_hierarchy 1 =$module
}
flatten
opt_clean -purge

# Instance path of every kept module, one instance each since the reader
# gives every parameterization its own module
set parent_of [dict create]
foreach module $kept {
    foreach cell [selected -list =*/t:$module] {
        lassign [split $cell /] parent instance
        dict set parent_of $module [list $parent $instance]
    }
}
proc instance_path {module} {
    global parent_of design_top
    lassign [dict get $parent_of $module] parent instance
    if {$parent eq $design_top} { return $instance }
    return "[instance_path $parent].$instance"
}
set units [open $build_dir/1_units.txt w]
foreach module $kept {
    if {[dict exists $parent_of $module]} { puts $units "[instance_path $module] $module" }
}
close $units

# ======================================================================
# Fine synthesis
# ======================================================================

opt -fast -full
memory_map
opt -full

# Plain techmap of the adders: the kit's full and half adder cells lose
# to ABC's own structures at this clock.
techmap
opt -fast

# Flops take the names of the wires they drive.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ======================================================================
# Mapping
# ======================================================================

set dont_use {}
foreach pattern $synth_dont_use {
    lappend dont_use -dont_use $pattern
}

dfflibmap -liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]_${slow_corner}_nldm_*.lib] 0] {*}$dont_use
opt

set constraints [open $build_dir/objects/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$flavour"
puts $constraints "set_load 3.9"
close $constraints

# ABC aims below the period to leave room for uncertainty, derates, flop
# overhead and wires, which its delay model does not see.
set liberty_args {}
foreach file [lrange $liberty 0 end-[llength $macro_masters]] {
    lappend liberty_args -liberty $file
}
abc -script $flow_dir/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
    -constr $build_dir/objects/abc.constr -D $synth_abc_target_ps
setundef -zero
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flavour H -locell TIELOx1_ASAP7_75t_$flavour L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$flavour A Y

# Mapped cells take public names so that flattening prefixes them with
# their unit's instance name.
yosys rename -enumerate -pattern _%_ t:*
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# ======================================================================
# Checks and netlist
# ======================================================================

tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_args {}
foreach file $liberty {
    lappend stat_args -liberty $file
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
