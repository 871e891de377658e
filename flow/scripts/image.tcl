# ----------------------------------------------------------------------
# image.tcl: layout pictures of a stage's database
# ----------------------------------------------------------------------

# An error leaves the viewer waiting for input, so every failure exits.
if {[catch {
    source $::env(FLOW_DIR)/scripts/setup.tcl
    set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "4_place"}]
    read_db $build_dir/$stage.odb

    # The viewer needs its event loop to run once before it can draw.
    gui::pause 500

    set die  [[ord::get_db_block] getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

    # Cells, macros, pins and the keep-out, without the wiring of the
    # supply stacks, which would hide the cells
    save_image -area $area -width 1600 \
        -display_option {Layers/* false} \
        -display_option {Misc/Instances/Names false} \
        $build_dir/images/$stage.png

    # Signal wiring on M2 to M7 over the cells
    if {$stage ne "4_place"} {
        save_image -area $area -width 1600 \
            -display_option {Layers/* false} \
            -display_option {Layers/M2 true} -display_option {Layers/M3 true} \
            -display_option {Layers/M4 true} -display_option {Layers/M5 true} \
            -display_option {Layers/M6 true} -display_option {Layers/M7 true} \
            -display_option {Nets/Power false} -display_option {Nets/Ground false} \
            -display_option {Misc/Instances/Names false} \
            $build_dir/images/${stage}_wires.png
    }

    # Upper supply straps over the macros
    save_image -area $area -width 1600 \
        -display_option {Layers/* false} \
        -display_option {Layers/M8 true} \
        -display_option {Layers/M9 true} \
        -display_option {Instances/StdCells/* false} \
        $build_dir/images/grid.png
} message]} {
    puts "Error: $message"
    exit 1
}
exit
