=============================================
Probe on run 17: clock trunk jogs moved to M7
=============================================

Run 17's 6_final.odb was read, classified and repaired on a copy. The rule
(clock_trunk_layers), the 1.0 um reach and the trunk set (2,677 nets) are
as in flow/settings.tcl and flow/scripts/final_rules.tcl. Every tool
session ran on one thread.

1. Classes of the 209 shapes
============================

A shape below M6 beyond pin access belongs to a group of low metal of its
net joined by touching shapes and vias. The groups fall into three
classes::

  class                                  groups  shapes  bridged  shapes cleared
  M5 jog, 0.128 um, two M6 tracks            21      63       19              57
  M5 jog, 0.192 um, three tracks             16      49       16              49
  M5 jog, 0.256 um, four tracks               4      13        4              13
  M5 jog, 0.384 um, six tracks                2       6        2               6
  low detour on M4 and M5, no pin             4      45        0               0
  pin access past 1.0 um                     21      33        0               0
  total                                      68     209       41             125

A jog is M5 metal with a VIA56 at each end and nothing else. In 41 of the
43 jogs the M6 tracks between the two ends include a reserved track, so
the router used M5 to cross the reserved band. Only 2 jogs have all
tracks between their ends free. A wrong-way M6 piece is no way out,
because the kit's deck flags any bend in M6 (M6.AUX.3).

The four low detours join M6 points through M4 and M5:
clknet_3_1_0_clk and clknet_leaf_42_clk change by one M6 track (two V6
cuts 0.032 um apart would break the 0.045 um cut spacing),
clknet_leaf_49_clk joins three M6 ends (its M4 wire is the 1.872 um
shape), and clknet_leaf_56_clk has no free M7 track within six tracks.

The pin access groups serve the clock inputs of delay-chain buffers
(clkdelay_*/A, BUFx4f_ASAP7_75t_L) and of leaf buffers
(clkbuf_leaf_*/A, BUFx8_ASAP7_75t_L), and three leaf buffer outputs
(clkbuf_leaf_*/Y). All pins are on M1. In 19 of 21 groups the low metal
links two to four sink pins of the same net (M3 in 14 groups, often
1.080 um, four rows between stacked chain buffers), and the stack to M6
is placed once for the group. The other two serve one pin each
(clkbuf_leaf_38_clk/Y, 1.148 um on M5; clkdelay_1778/A, 1.392 um on M4).
No pin lies under a supply strap or an obstruction. Of the 31 or 32 M6
tracks within reach of a pin, 8 are reserved, as everywhere, and supply
takes at most 2. In 15 groups, in the hub at x 218 to 240 um and y 105
to 156 um, 13 to 18 of the usable tracks carry signal wires at the pin.
clknet_leaf_73_clk has 8 taken and the other five at most 4, so the low
link there comes from the tree between close sinks, not from M6
congestion.

2. Prototype
============

flow/scripts/trunk_repair.tcl finds the groups with the rule report's own
test, and for each jog tries the M7 tracks within six tracks of it, off
the reserved tracks, nearest first. A bridge is an M6 extension on each
end's track, a VIA67 at each end and an M7 wire. Its boxes are held
against every other net's, supply and blockage shape on M6, V6 and M7
(side 0.032 um, line end 0.050 um, cut 0.045 um) and against its own
net's cuts. The edited net's wire is written again item by item. The M5
wire, both VIA56 and their patches go, and nothing else of any net
changes. The stage took 125 s and 2.7 GB on one thread.

On run 17 it bridged 41 of the 43 jogs on 18 nets. The M6 extensions are
0.004 to 0.428 um long, 20 of them under 0.04 um and 12 over 0.15 um. One bridge reuses a VIA67
that its net already had, so 81 V6 cuts were added and 82 VIA56 removed.

3. Rule report
==============

scripts/final_rules.sh was run with CORNERS=SS on the original and on the
repaired copy. final_rules.tcl sets two threads, so a CHECK_CASE file
holding set_thread_count 1 set one before any check. No SPEF was given,
so clock_skew used the placement estimate::

  item                 run 17 6_final.odb        repaired copy
  clock_trunk_layers   FAIL, 209 beyond          FAIL, 84 beyond
  reserved_tracks      PASS, 70,488 net shapes   PASS, 70,691 net shapes
  padding              PASS                      PASS
  slvt_share           PASS 8.9%                 PASS 8.9%
  utilization          PASS 51.7%                PASS 51.7%

The 84 left are 6 shapes of two jogs (clknet_leaf_24_clk at 182.508,
clknet_leaf_63_clk at 293.196), 45 of the four detours and 33 of pin
access.

4. Checks
=========

Connectivity. Each edited net was rebuilt from its shapes (touching boxes
on one layer, vias across layers) before and after the edit. All 18 nets
have every pin in one group and no loose item, before and after. The
shapes decoded from each new wire equal the old shapes less the jogs plus
the bridges (0 mismatches).

Router check. The detailed router's checker (drt::check_drc -box) ran on
the 42 windows of 1 um around the bridges, on the original database and
on the repaired copies. Every final bridge lies at least 0.74 um inside a
window. The earlier copies gave three kinds of marker, each then fixed
in the script, as the table below shows (the first copy was checked in
its detour window only)::

  copy                   fault in the script                  markers
  original 6_final.odb   none                                       0
  first                  two V6 cuts on adjacent M6 tracks          1  Lef58CutSpacingTable on V6
  second                 line end held to 0.040 um, not 0.050       6  Lef58EolKeepOut on M6, two bridges
  third                  bridge VIA67 on the net's own VIA67        1  Cut Short on V6
  final                  none                                       0

Kit deck. The M4 to M8 shapes of the same windows were cut out to GDS and
run through the kit's KLayout deck (platforms/asap7/drc/asap7.lydrc),
before and after. The clips carry markers from their cut edges and from
the router's own vias, the same before and after (V5.M6.AUX.2 falls from
518 to 436 with the VIA56 removed, M5.S.5 from 42 to 36). The final copy
has no new marker. The deck found the adjacent-track V6 spacing of the
first copy but not the end-of-line keep-out or the doubled cut, which
only the router's checker reports.

Not checked: the router's checker and the deck over the whole die, the
full DRC and LVS of sign-off, timing with parasitics extracted after the
edit (the bridges add 81 V6 cuts and up to 0.43 um of M6 per jog and
remove 82 V5 cuts), antennas, and any other run than 17.

5. Judgement
============

The repair is cheap, deterministic and leaves every other net alone, and
it clears the largest class. It cannot make clock_trunk_layers pass by
itself: 84 shapes stay, 33 of them pin access that a jog repair does not
touch, and 45 of them detours that need more than a straight M7 bridge.
Its spacing test is a subset of the LEF rules, and three of its first
faults were found only by the router's checker, so a flow stage would
have to run that checker over every edited window and fail on any marker.
As a stage it would sit between 5_6_pdn_eco and finish, ahead of fill and
extraction. The pin access class needs a change ahead of routing, where
the sinks of one trunk net stand one to four rows apart and the router
links them on M2 and M3.

6. Scripts
----------::

  flow/scripts/trunk_repair.tcl         classes, bridges and the edited copy
  flow/scripts/trunk_repair_wires.tcl   wire decoding shared by the scripts
  flow/scripts/trunk_repair_check.tcl   router checker on the bridge windows
  flow/scripts/trunk_repair_clips.tcl   M4 to M8 shapes of the windows
  flow/scripts/trunk_repair_drc.py      clip GDS and deck marker comparison

trunk_repair.tcl reads TRUNK_REPAIR_DB and writes TRUNK_REPAIR_OUTPUT (no
output when empty) and trunk_repair.txt and bridge_windows.txt under
TRUNK_REPAIR_DIR. The others take CHECK_DB, CHECK_WINDOWS and CHECK_DIR,
and CLIP_DB, CLIP_WINDOWS and CLIP_SHAPES. The deck ran as
klayout -b -r asap7.lydrc -rd in_gds=CLIP.gds -rd report_file=CLIP.lyrdb.
