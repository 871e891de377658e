# ----------------------------------------------------------------------
# settings.tcl: flow settings of brisk_pkf by stage
# ----------------------------------------------------------------------

# ======================================================================
# Design and kit
# ======================================================================

set design_top    brisk_pkf
set flow_threads  8

set kit_dir       $::env(FLOW_HOME)/platforms/asap7
set kit_tech_lef  $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site      asap7sc7p5t

# The first flavour gives the flops, ties and clock buffers.
set vt_flavours   {LVT SLVT}
set vt_lef_tags   {LVT L SLVT SL}
set cell_families {AO INVBUF OA SEQ SIMPLE}

set macro_masters {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64}

# Corner names as the Liberty files end. Placement times the slow
# corner, and the later stages load all three.
set corners       {SS TT FF}
set slow_corner   SS
set fast_corner   FF

# ======================================================================
# Synthesis
# ======================================================================

set synth_abc_target_ps 700

# The automaton keeps its own cell names for its placement region.
set ca_module pkf_ca_array

# Flops without a scan twin (every ASAP7 scan flop has QN only), the kit's
# congestion list, and cells that only the back end places.
set synth_dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
}

# ======================================================================
# Floorplan
# ======================================================================

# The outline is fixed at RTL freeze (run 11's scan netlist: 24,765 um2 of
# cells and 17,242 um2 of macros at 48% starting utilization and 1.2:1,
# rounded to sites and rows; the plan, section 10.1). It no longer follows
# the netlist's area. The core sits two rows inside the die.
set die_width_um     325.134
set die_height_um    271.080
set core_margin_um   0.54
set aspect_ratio     1.2
# Starting utilization of the scan netlist and macros in that core: the
# floorplan check fails outside these bounds.
set core_utilization 0.48
set core_utilization_bounds {0.44 0.52}

# Via keep-out as fractions of the die: x0 y0 x1 y1
set keepout_fraction {0.0 0.35 0.2 0.65}

set pin_layer_horizontal M4
set pin_layer_vertical   M5

# Die edge of every port, first match wins. The pixel word is split
# around the keep-out: bits up to pixel_low_high_bit and the markers lie
# south of it, the other bits north of it.
set pin_sides {
    pix_*      west
    m_axis_*   east
    apb_*      south
    clk        south
    pclk       south
    rst_n      south
    presetn    south
    test_mode  south
    scan_*     south
}
set pixel_markers      {pix_valid pix_sof pix_sol}
set pixel_low_high_bit 127

# Pin channel between facing SRAM pin edges, the channel of a statistics
# bank between its two register files, the gap between bank pairs and
# their clearance from B0
set sram_channel_um     15.5
set regfile_channel_um  14.0
set bank_gap_um          4.0
set bank_clearance_um    4.0
set macro_halo_um        1.0

# Pins: distance from corners and macros, length, and pitch in tracks of
# the pixel pins (M4) and of the south pins (M5)
set pin_margin_um        2.0
set pin_length_um        0.192
set pixel_pin_tracks     5
set south_pin_tracks     10

# ======================================================================
# Manufacturability rules
# ======================================================================

set padding_sites            1
set padding_min_signal_pins  5
set reserved_track_layers    {M6 M7}
set reserved_track_every     4
set clock_trunk_layers       {M6 M7}

# ======================================================================
# Routing layers
# ======================================================================

set signal_layers {M1 M7}
set route_layers  {M2 M7}
set supply_layers {M8 M9}

# Global route capacity held back for the detailed router. M2 and M3 carry
# the cells' pin access, so more of them is held back there and the wires
# move up: on the placed design of run 08, M2 demand fell by 41% and the
# overflow from 714 to 528 against 0.25 on every layer. The router's
# default of 50 congestion iterations ran past an hour on the full
# netlist, so the congestion picture uses fewer.
set grt_layer_adjustments     {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set grt_congestion_iterations 10

# ======================================================================
# Power grid
# ======================================================================

set rail_layers        {M1 M2}
set rail_width_um      0.018

# M9 runs north-south and M8 east-west. Each pitch holds one VDD and one
# VSS strap, half a pitch apart.
set m9_strap_width_um      1.6
set m9_strap_pitch_um      5.4
set m9_strap_offset_um     1.0
set m8_strap_width_um      0.4
set m8_strap_pitch_um     10.8
set m8_strap_offset_um     2.0
set m8_m9_cut_pitch_um     0.114

# Via stacks: the longest M5 jog and the distance of a stack from the
# side of its strap and the end of its rail
set stack_max_jog_um       0.35
set stack_strap_margin_um  0.3

# Where a strap stops short of the via keep-out, the rails beyond its end
# reach it by an M5 jog of up to this length. Stacks onto an SRAM's M4
# supply stripes stand at least this far apart under each strap. Rail
# segments shorter than this are tied to every strap they cross.
set stack_end_reach_um     1.2
set macro_stack_spacing_um 0.25
set short_rail_um          20.0
# Within this distance of a rail segment's end the rail is tied to every
# strap of its net, since the end is fed from one side only. Run 14's drop
# peak (2.34% on VDD) lay at the end of the rails west of B4, on a clock
# gate, 1.3 um from the rail end at its halo; three strap pitches halve
# the longest one-sided run of rail.
set rail_end_dense_um      16.2

# More M8 straps after routing (pdn_eco.tcl), at the kit's M8 spacing from
# the other net, with the grid's own M8-M9 via
set pdn_eco_spacing_um     0.040
set pdn_eco_via            via8_9_1600_400_3_14_114_114

# Rows shorter than this are cut, since a strap of each net must cross
# every rail segment
set row_min_width_um       8.0

# Extraction-rule resistance of the upper layers, which the platform omits
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# ======================================================================
# Placement
# ======================================================================

set place_density  0.62
set wire_rc_layer  M5

# ======================================================================
# Clock tree and timing repair
# ======================================================================

set core_scan_chains        15
set port_buffer             BUFx2_ASAP7_75t_L
set cts_root_buffer         BUFx12f_ASAP7_75t_L
set cts_buffers             {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size        20
set cts_cluster_diameter_um 40
set legalize_displacement_um {70 70}

# Branch balancing after the tree: delay cell, its delay at the slow
# corner, the tolerance of a branch's mean latency and the passes
set clock_delay_cell            BUFx4f_ASAP7_75t_L
set clock_delay_step_ps         15
set clock_balance_tolerance_ps  10
set clock_balance_passes        3
set macro_balance_passes        5
# Rows searched above and below a clock gate for a free segment that
# holds the gate and its delay chain, and the farthest move
set chain_search_rows           80
set chain_max_move_um           25

# Placement: the most loads a signal net keeps after repair_design, set
# in the placement session alone (the SDC sets no fanout limit). Runs 16
# and 18 left a ring select bit of the background finalizer on one BUFx10
# with 105 loads, and the ring bank's select_read_2 on one BUFx5 with 37
# on the worst setup path. Wires that long change their slew by a fifth
# from one route to the next.
set max_fanout              32
# The fanout repair builds its trees from the smallest buffer it may use.
# With BUFx2 at 32 loads (about 200 ps of slew at SS) placement setup fell
# from -17 to -148 ps in the first attempt, so the three smallest buffers
# are held back while the placement is repaired.
set fanout_dont_use         {BUFx2_ASAP7* BUFx3_ASAP7* BUFx4_ASAP7*}

set setup_margin_ps         5
set hold_margin_ps          5
set hold_buffer_percent     30
set repair_max_passes       4

# Repair before the detailed route (route_repair.tcl), on the global-route
# parasitics of the final clock-trunk guides
set route_hold_margin_ps             10
set route_macro_hold_uncertainty_ps  38
# The ECO route routes every net again after its slew check, so that check
# judges wires that are then replaced. In run 17 a load pin of the ring
# select read 0.252 ns at FF on the first route and 0.314 ns on the final
# one, and run 18 (the same placement, routed again) reached 0.349 ns. The
# slew margins before the first route and in the ECO route are held at 20%
# and 25% of the limit (64 and 80 ps) to cover that change.
set route_slew_margin_percent        20
# Nets whose wire takes a load over the derated slew limit are split into
# groups of loads, each behind its own buffer (rules.tcl, split_slow_nets).
set max_transition_ps                320
# Run 13 split only nets over 272 ps here; a 56-load net that passed read
# 0.352 ns at SS and 0.364 ns at FF on the extracted route, so the estimate
# runs 30% or more short on such nets.
set route_load_slew_margin_percent   35
set load_slew_group_size             16
set load_slew_buffer                 BUFx4f_ASAP7_75t_L
set route_cap_margin_percent         10

# Repair on the extracted routed design (eco.tcl): there the parasitics
# are the router's own, so the margins only cover the small difference
# between the flow's timing and sign-off's.
set eco_setup_margin_ps      5
set eco_hold_margin_ps       8
set eco_slew_margin_percent  25
set eco_cap_margin_percent   10
# Hold buffers of the ECO route (eco_route.tcl) go in front of endpoints
# under this margin on the extracted route, where the flow's hold equalled
# sign-off's at FF in run 13 (-15.3 ps in both); the new buffers' wires only
# add delay once routed.
set eco_route_hold_margin_ps 5
# Paths from input ports get a larger margin: in run 14 sign-off read the
# hold of scan_in[3] into its scan flop 5.5 ps worse at SS than the flow's
# extracted timing (-2.2 against +3.3 ps); the difference of port paths
# has not been explained.
set eco_route_port_hold_margin_ps 10
# Setup in the ECO route: endpoints under this margin at SS after the ECO
# stage's swaps get a stronger driver on their path's slowest stage that
# has one, and an SLVT endpoint flop, in up to this many rounds; a launch
# flop goes up one drive a round (run 19's miss needed SDFHx1 to SDFHx4).
# The flow's extracted setup equalled sign-off's at SS in run 14 (+5.4 ps
# in both).
set eco_route_setup_margin_ps 10
set eco_route_setup_rounds    8
# Cells within this distance east or west of a changed cell (and one row
# north or south) have their nets routed again in the ECO route
set eco_route_neighbour_x_um  3.0
# With every net routed again, the route's slack moves by a few ps against
# the first route's: the ECO route's setup and hold margins above are set
# for that (10, 5 and 10 ps; run 16's first attempt used 5, 2 and 8).
# Every net routed again from its guide in the ECO route (1), or only the
# changed nets and their neighbours' (0)
set eco_route_reroute_all     1

# ======================================================================
# Routing and finishing
# ======================================================================

set route_threads           14
set route_end_iteration     40
set clock_pin_access_um     1.0
set filler_cells            {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
