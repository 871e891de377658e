===========================
Brisk-PKF integration notes
===========================

1 Block
=======

``brisk_pkf`` is one of the 16 slices of the data-reduction die, one for each
64 x 64-pixel tile of the sensor module above it. It is a flat rectangular
hard block with 14 SRAM macros, implemented on ASAP7 at 1.1 GHz. The outline
was fixed at RTL freeze and is given in the following table.

=================  =========================  ===========================================
item               value                      note
=================  =========================  ===========================================
die                325.134 x 271.080 um       origin at the south-west corner
core               324.054 x 270.000 um       inset 0.54 um (two rows) on every side
site, row          0.054 um, 0.270 um         ``asap7sc7p5t``
signal layers      M1 to M7                   pins on M4 (west, east) and M5 (south)
supply layers      M8 and M9                  pins on M9
=================  =========================  ===========================================

Measured figures below name the run that made them. The views of section 7
were built by ``make handoff`` from the final database of run 21 (Run 21:
run 20's layout with the DRC ECO stage, and sign-off again), after that
run's sign-off had written the extraction of each corner. Run 21 is run
20's layout of a255627's RTL (Run 20: the mended RTL from a clean checkout)
with one signal net routed again, so its netlist is run 20's, and its
clock insertion, abstract and rule report equal run 20's, except where a
figure below says otherwise. Run 21's sign-off with the release bars gave SIGNOFF PASS. It is not a
whole run from a clean checkout, so these views are not named a release.

These views change the following for the die, against release 1.0's views
(run 17, commit 4d84505, design at 72dcbc8).

- Function. A MAP write to a bank that is neither ACTIVE_BANK nor recorded
  by a frame in flight is no longer refused in the cycle after a frame
  buffer is taken again. An APB access cut by a core reset ends with
  ``apb_pslverr`` 1 and ``apb_prdata`` 0, or with its executed result, and
  never OKAY with data that the register did not hold. A request still high
  after a core reset is refused 40 ``clk`` cycles after the reset ends
  (Brisk-PKF interface, section 4.1).
- Netlist, timing views and clock insertion. The layout is new, and the
  mean ``clk`` insertion at SS is 506.3 ps, against 546.1 ps in release 1.0
  (section 4.1). The port budgets are counted from that mean (section 4.2).
- Outline, pins, via keep-out, supply pins, reserved tracks and feed points
  are unchanged.

2 Pins
======

Pins lie on three edges, and the north edge has none. Every pin is a single
shape 0.192 um long, set on the die edge. The groups and their order are given
in the following table, with positions from run 21, which are those of every
run since the outline was fixed.

====================  ==========================  ==========================================================
edge, layer           position (um)               pins in order
====================  ==========================  ==========================================================
west, M4              y 61.548 to 92.748,         ``pix_data[0]`` to ``pix_data[127]``, ``pix_valid``,
                      pitch 0.240                 ``pix_sof``, ``pix_sol`` (south of the keep-out)
west, M4              y 178.332 to 208.812,       ``pix_data[128]`` to ``pix_data[255]`` (north of the
                      pitch 0.240                 keep-out)
east, M4              y 86.556 to 181.596,        ``m_axis_tdata[0]`` to ``m_axis_tdata[63]``,
                      pitch 1.440                 ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
south, M5             x 1.980 to 59.100,          ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
                      pitch 0.480                 ``apb_paddr[0:12]``, ``apb_pwdata[0:31]``,
                                                  ``apb_prdata[0:31]``, ``apb_pready``, ``apb_pslverr``,
                                                  ``presetn``, ``pclk``, ``rst_n``, ``clk``, ``test_mode``,
                                                  ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``
====================  ==========================  ==========================================================

West and east pins are listed south to north and south pins west to east.
Indices in ``[a:b]`` run from a to b along the edge. The edges carry 259, 67
and 120 pins.

The pin order file ``brisk_pkf_pins.csv`` of the hand-off gives every signal
pin with its edge, its place in the order along that edge, its layer and the
centre of its shape in um. It is written from the final database by
``flow/scripts/pin_order.tcl``, which fails when a pin has more than one shape
or does not touch exactly one die edge. The file is committed as
``doc/brisk_pkf_pins.csv``. It was generated by ``make handoff`` from run 17's
final database, and run 21's hand-off copy differs from it only in its first
line, a comment that names the generator and the database.

3 Via keep-out
==============

The keep-out for the tile's through-silicon vias covers x 0 to 0.2 W and y 0.35
H to 0.65 H, snapped to the site and row grid. On the fixed outline it is the
box below.

=========  ====================  ==========
extent     coordinates (um)      size (um)
=========  ====================  ==========
depth      x 0 to 65.016         65.016
length     y 94.770 to 176.310   81.540
=========  ====================  ==========

It holds no cells, no rows and no shapes on any layer from M1 to M9, and the
supply straps stop 1 um short of it. The LEF abstract obstructs it on every
routing layer, so the die's own router keeps out of it too. It is left to the
die's vias and their landing shapes.

4 Clocks and budgets
====================

4.1 Clock entry and insertion
-----------------------------

Both clocks enter on the south edge on M5, ``pclk`` at x 41.820 um and
``clk`` at x 42.780 um, and are asynchronous to each other. Clock nets from
the root through the last gating level run on M6 and M7, apart from pin
access, except for 206 short shapes below M6 that run 21's rule report
counts (section 7.3). The insertion delay from the pin and the spread over the
sinks are given in the following table. They are the rule report's late
arrivals of the rising clock edge at every register and SRAM clock pin, with
the clocks propagated and the functional constraints' 5% late derate, on run
21's final database with the flow's SPEF of it, one corner to a session. They
include the driving cell of the constraints (``BUFx2_ASAP7_75t_L``) at the
clock pin.

======  ======  ====================  =================  =================  ==========
clock   corner  sinks                 register pins,     SRAM clock pins,   skew (ps)
                                      min/mean/max (ps)  min/mean/max (ps)
======  ======  ====================  =================  =================  ==========
clk     SS      34,207 reg., 22 SRAM  433.0/506.3/572.3  466.6/476.0/494.3  139.3
clk     TT      34,207 reg., 22 SRAM  327.8/381.9/445.3  350.6/356.1/370.0  117.5
clk     FF      34,207 reg., 22 SRAM  268.1/311.8/372.0  281.6/287.6/299.1  103.9
pclk    SS      135 reg.              79.8/81.8/83.7     none               3.9
pclk    TT      135 reg.              58.1/60.0/61.7     none               3.6
pclk    FF      135 reg.              45.7/47.5/49.1     none               3.4
======  ======  ====================  =================  =================  ==========

The mean insertion over the ``clk`` registers at SS is within the plan's
budget of 600 ps and the spread within its 170 ps (the specification, section
9.5). Run 13, the first run with the fixed outline, had a mean of 677.5 ps and
a spread of 120.3 ps at SS; the tree was rebalanced in run 14 (519.0 ps mean,
146.4 ps spread). Release 1.0 (run 17) had a mean of 546.1 ps and a spread
of 144.4 ps at SS. The Liberty abstract states the insertion without a
driver at the pin and without derate as its clock-tree path arcs, 366.1 to
518.4 ps for the rising edge of ``clk`` at SS in run 21.

4.2 Port budgets
----------------

The budgets of the functional mode are given in the following table. Each
delay is counted from the mean clock arrival at the block's registers (506.3 ps
after the ``clk`` pin at SS in run 21), so the die's launch and capture times
at the block's pins must include that insertion. Every input is driven by
``BUFx2_ASAP7_75t_L`` and every output sees 10 fF.

=================================  ======  ==============  ==============  ===========
ports                              clock   outside, max    outside, min    inside
=================================  ======  ==============  ==============  ===========
``pix_*``                          clk     400 ps input    0               509 ps
``m_axis_tready``                  clk     450 ps input    0               459 ps
``m_axis_*`` outputs               clk     450 ps output   0               459 ps
``scan_in[14:0]``                  clk     450 ps input    0               459 ps
``scan_out[14:0]``                 clk     450 ps output   0               459 ps
``apb_*`` inputs and outputs       pclk    4.0 ns          0               6.0 ns
``scan_in[15]``, ``scan_out[15]``  pclk    4.0 ns          0               6.0 ns
``rst_n``, ``presetn``             (none)  asynchronous    (none)          909 ps
=================================  ======  ==============  ==============  ===========

The clock uncertainties are 27 ps setup and 8 ps hold on ``clk``, and 300 ps
setup and 8 ps hold on ``pclk``. Setup is signed off at SS, 0.63 V and 100 C
with 5% OCV, and hold also at FF. ``test_mode`` and ``scan_en`` are held at 0 in
the functional mode. The resets reach only their synchronizers, with a maximum
delay of one ``clk`` period and no hold check. In scan shift both clocks run at
10 ns and every port budget is 4.0 ns.

5 Power
=======

The block's grid uses M9 straps running north-south and M8 straps running
east-west, with via stacks down to the cell rails and the macros' M4 supply
pins. The M9 straps are the supply pins of the LEF, and their places are given
in the following table.

=====  ======================  ============  ============  ================================
rail   strap centres x (um)    width (um)    straps        extent y (um)
=====  ======================  ============  ============  ================================
VDD    4.24 + 5.4 k, k 0..59   1.6           60            0.531 to 270.549
VSS    1.54 + 5.4 k, k 0..59   1.6           60            0.531 to 270.549
=====  ======================  ============  ============  ================================

The 12 straps of each rail west of x 65.016 um are cut at the keep-out, and end
at y 93.770 and start again at y 177.310. Below the M9 straps, M8 straps run
east-west, 0.4 um wide. The grid has one per 10.8 um per rail, and the PDN
ECO stage adds 43 VDD and 43 VSS straps after routing in the bands that the
other rail's via stacks leave free (runs 17, 20 and 21), because current crosses
between M9 straps on M8. Neither layer carries a signal.

The die feeds each rail at points 40 um apart in x and y, its bump pitch as
taken here, and never over whole straps. The straps of each rail are 5.4 um
apart, so each point is placed on the strap of its rail nearest the bump,
and no point lies over the keep-out. The block's points are given in the
following table.

=====  ===================  ===================  ======
rail   bumps at x (um)      bumps at y (um)      points
=====  ===================  ===================  ======
VDD    20 + 40 i, i 0..7    20 + 40 j, j 0..6    52
VSS    40 + 40 i, i 0..7    20 + 40 j, j 0..6    54
=====  ===================  ===================  ======

``signoff/brisk_pkf.feed.toml`` lists each point on its strap, as written by
``flow/scripts/feed_points.py``. The block's static IR drop must stay within 2%
of the supply on each rail below those points, and the die's grid above them
takes its own share, because the two add. Run 21's sign-off, fed at those points, gave 1.57% on VDD
and 1.90% on VSS (11.0 and 13.3 mV, at clock delay cells), as run 20's did. The SRAM power in
that analysis is the specification's estimate, 26.8 mW for the 14 macros,
because sign-off reads the SRAM views without the kit's placeholder power
tables. The sustained workload drew 54.34 mW at TT in run 21's
sign-off, an estimate that rests on those SRAM figures (release 1.0: 55.97 mW).

6 Reserved tracks
=================

Every fourth M6 and M7 track, tracks 0, 4, 8 and onward of each grid from the
block's origin, is reserved for the die's module buses. The tracks are given in
the following table.

=====  ===========  ========================  ======  ===============
layer  direction    reserved track centres    tracks  free band (um)
=====  ===========  ========================  ======  ===============
M6     east-west    y 0.016 + 0.256 k um      1,059   0.096
M7     north-south  x 0.016 + 0.256 k um      1,270   0.096
=====  ===========  ========================  ======  ===============

Each track carries a routing blockage one wire wide across the block, and the
block's router keeps the minimum spacing from it. The LEF abstract therefore
obstructs M6 and M7 everywhere except a band on each reserved track that holds
a 0.032 um wire with 0.032 um spacing on each side. The die may route over the
block on those tracks, except across the via keep-out, into which 319 of the M6
tracks and 255 of the M7 tracks run. The rule report of run 21 found no shape
of a net, strap or via on the one-wire band of a reserved track (none of
73,246 net and 328,986 supply shapes on M6 and M7). The spacing beyond that
band rests on the router and was not checked shape by shape. Signals of the
block use M1 to M7 and power uses M8 and M9, and the abstract obstructs M1 to
M5, M8 and M9 over the whole block.

7 Hand-over
===========

7.1 Views
---------

``make handoff`` builds the views below from the final database as it stands
into ``build/flow/handoff/``, and never rebuilds a stage of the flow. ``BUILD``
names another build folder, and ``PARASITICS`` the folder of sign-off's SPEF of
each corner, by default ``signoff/brisk_pkf/parasitics`` beside the build
folder, where sign-off writes it. The views are given in the following table.

==================  ==========================  ==============================================
view                file                        content
==================  ==========================  ==============================================
GDS                 ``brisk_pkf.gds``           the final layout, SRAM cells empty
LEF                 ``brisk_pkf.lef``           abstract with pins, supply straps on M9,
                                                obstructions, keep-out and free reserved tracks
Liberty             ``brisk_pkf_SS.lib``,       timing abstract of each corner
                    ``_TT.lib``, ``_FF.lib``
netlist             ``brisk_pkf.v``             final Verilog netlist with scan stitched,
                                                without fill and tap cells
SPEF                ``brisk_pkf_SS.spef``,      sign-off's extraction of each corner
                    ``_TT.spef``, ``_FF.spef``
SDC                 ``brisk_pkf_func.sdc``,     constraints of each mode, with the port
                    ``brisk_pkf_shift.sdc``     budgets tied to one register of the final
                                                tree for SS and FF (section 4.2)
pin order           ``brisk_pkf_pins.csv``      section 2
rule report         ``rules/final_rules.txt``   clock-trunk layers, placement padding,
                                                reserved tracks, SLVT share, utilization
                                                and clock skew on the final database
abstract check      ``abstract_check.txt``      section 7.2
manifest            ``MANIFEST.txt``            every view with its SHA-256, size, source
                                                file and the commit of its checkout
==================  ==========================  ==============================================

Each Liberty corner is written in an OpenROAD session of its own from the
flow's SPEF of the final database, without the driving cells and the port
loads of the constraints. The abstract keeps no derate, so the die applies its
own OCV to it. The kit has one extraction rule file, so the three SPEF hold
the same extraction, and run 21's three are equal byte for byte. The
hand-off ends with an error when the rule report has a failing item, after
every view and the manifest are written.

Run 21's hand-off was built by ``make handoff`` in run 20's clone, after
run 21's sign-off run had written the SPEF of each corner and while that
run was still going on. The manifest gives the sources in the following
table.

==================  ==========================================================================
manifest entry      run 21
==================  ==========================================================================
database            ``6_final.odb`` of run 21, SHA-256 26079bd1...69350a6e0055
database commit     not recorded, since the build folder lies outside the checkout
scripts commit      73c1274
views               15 files, each with its SHA-256, size and source; the netlist's SHA-256,
                    5e89c335...62d90f6c5d, is that of run 20's final netlist
==================  ==========================================================================

7.2 Abstract check
------------------

The Liberty abstract at SS is checked against the block's own timing of the
final database at SS, with the same SPEF and the functional constraints without
drivers, port delays, loads and derates. For ``pix_valid``, ``pix_sof``,
``pix_data[0]``, ``pix_data[255]``, ``m_axis_tready``, ``apb_psel`` and
``apb_pwdata[0]`` the setup and hold arcs are compared, for rising and falling
data, with the worst path from the pin to the registers of its clock. For
``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdata[0]``, ``m_axis_tdata[63]``,
``apb_pready`` and ``apb_prdata[0]`` the clock-to-output arcs at 10 fF are
compared with the arrival at the pin. The check fails when an arc differs by
more than 5 ps, half a percent of the ``clk`` period, or when an arc or a
figure is missing. On run 21 the check passed on all 40 arcs, and its results
are summarized in the following table.

================  ========  ===========  ========================  ===========  ===========
arcs              compared  largest      example                   abstract     STA
                            difference
================  ========  ===========  ========================  ===========  ===========
setup             14        0.00 ps      ``apb_psel``, rise        27.21 ps     27.21 ps
hold              14        0.00 ps      ``pix_sof``, fall         281.30 ps    281.30 ps
clock to output   12        0.01 ps      ``apb_pready``, rise      209.66 ps    209.65 ps
================  ========  ===========  ========================  ===========  ===========

A first abstract written with the port loads in its constraints was 22.5 to
27.8 ps slow on every clock-to-output arc, and the check failed on it. With the
FF abstract in place of the SS one (case ``abstract_check_fast_view`` under
``tests/cases/``, run by ``make abstract-cases``) the check fails on every arc.

The check does not cover the TT and FF abstracts, which are written in the same
way but not compared, nor the abstract's pins other than the thirteen above. The
setup and hold arcs are scalars taken at an ideal input transition, so a slow
driver on the die adds delay inside the block that the abstract does not show.
The clock-to-output arcs hold the late delay only, so the die's hold check on
the block's outputs sees the late arrival and is optimistic. Paths from an
input to an output, the OCV derates and the SRAM's doubled derate are not
checked.

7.3 Rule report
---------------

The rule report is the project's check of the die's manufacturability rules on
the final database, written into the hand-off with the views. On run 21's
database it gave the results in the following table.

====================  =======  ==================================================================
item                  verdict  result, run 21
====================  =======  ==================================================================
clock-trunk layers    FAIL     206 shapes of the 2,107 trunk nets below M6 beyond pin access,
                               and 17,443 within 1 um of a pin
placement padding     PASS     56,601 padded cells of 230 masters, none with a neighbour within
                               one site
reserved tracks       PASS     2,329 tracks on M6 and M7, all blocked, none of 73,246 net and
                               328,986 supply shapes on them
SLVT share            PASS     10.5% of 174,211 cells without taps, fill and decap, at most 35%
utilization           PASS     50.9% of the 87,494.6 um2 core, 48% at the start
clock skew            PASS     every clock pin has an arrival at SS, TT and FF (section 4.1)
====================  =======  ==================================================================

The report lists the first 199 of the 206 shapes, all on 58 nets of the
``clk`` tree. Of those, 100 are vias and 39 are wires and patches shorter
than 0.2 um (M5 jogs where the detailed router moves an M6 trunk wire to
another track, and their vias), 11 are wires from 0.2 to 1.0 um, and 49 are
M2 to M5 wires from 1.0 to 3.84 um, beyond the 1.0 um that the report counts
as pin access. The die's router sees only the LEF abstract, which obstructs
M1 to M5, so these shapes do not change what the die may route over the
block. Release 1.0 (run 17) had 209 such shapes, run 11 had 5,499, on the
balancing chains in front of the clock gates, and run 14 had 155.

``make handoff`` therefore ends with an error on run 21's database after
writing every view and the manifest.
