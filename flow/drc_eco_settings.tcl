# ----------------------------------------------------------------------
# drc_eco_settings.tcl: router-rule markers that the DRC ECO stage
# routes again (flow/scripts/drc_eco.tcl)
# ----------------------------------------------------------------------

# Each entry is a net and a point in um near its marker. Sign-off's
# routing check of run 20 marked one M3 corner spacing between net18858
# and the clock leaf net clknet_leaf_18 of the detect front's stage-2
# cell 0 (runs/r20_release.rst, section 6). The signal net is the one
# routed again, so that the clock tree keeps its wires.
set drc_eco_markers {
    {net18858 165.879 92.403}
}

# Side of the checker's window around each point, and how far from the
# point a marker of the net may lie, in um
set drc_eco_window 10.0
set drc_eco_reach  0.5
