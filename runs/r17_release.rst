=====================================================================
Run 17: the die's feed points, the PDN ECO stage and the release run
=====================================================================

1. The run
==========

Run 17 is run 16's layout with the supply grid judged as the plan states
it: the die feeds each rail at points on the M9 straps at its bump pitch,
taken as 40 um per rail, never over whole straps (the specification,
section 10.4). Run 16's sign-off fed the IR analysis over the whole M9
straps, its default for a block's supply pins, so its 1.45% does not
answer that question. The following changes were made for it:

=================================================  =======  ===========================================
change                                             commit   reason
=================================================  =======  ===========================================
feed points in sign-off's IR analysis (generated)  594445e  the plan's feeding, never whole straps
PDN ECO stage: M8 straps added after routing       594445e  2.11% drop from the feed points (section 2)
SRAM views without the kit's power tables          af9d397  sign-off added them to the SRAM estimates
no new strap across a stack pad's edge             8b61abd  13 M8 markers in the first sign-off
=================================================  =======  ===========================================

Run 17 is ``make signoff`` with THREADS=14 in a clone of 594445e.
Its stages up to the ECO route are run 16's databases, copied
into its build folder with their dates set in stage order: the commits
since run 16 change the inputs of those stages only in two settings that
the new PDN ECO stage alone reads (settings.tcl), so they would rebuild
the same databases. Make went on from the PDN ECO stage, then the final
stage, the GDS and the views. The clone was brought to af9d397 before
sign-off began. That sign-off failed its DRC check on 13 M8 markers
(section 3) and was stopped after 28 minutes. The clone was brought to
72dcbc8, make went on from the PDN ECO stage again, and
``make signoff SIGNOFF_ARGS="--release --record"`` gave the sign-off with
the release bars and wrote runs/signoff.csv in the same run.

2. IR drop from the feed points
===============================

Sign-off's IR analysis takes the feed points from the configuration
(``power.sources``), which flow/scripts/feed_points.py writes into
signoff/brisk_pkf.feed.toml: one point for each bump of the rail on a 40 um
grid, on the nearest M9 strap of the rail, none over the via keep-out (52
VDD and 54 VSS points). Probes on run 16's final database, each sign-off's
``--only power,ir`` or the project's PDNSim script of commit 594445e (with
the specification's SRAM power and the same feed points and resistances),
gave the drops in the following table.

===============================================  ===========  ===========  ========================
analysis on run 16's final database              VDD          VSS          worst place
===============================================  ===========  ===========  ========================
sign-off, whole M9 straps fed (run 16)           1.45%        1.45%        \-
sign-off, feed points, kit SRAM power added      8.24%        7.60%        bank regfiles
own PDNSim script, feed points                   2.11%        2.10%        clock delay cells
sign-off, feed points, SRAM views without power  2.107%       2.099%       clock delay cells
own PDNSim script, feed points, first PDN ECO    1.83%        1.83%        clock delay cells
===============================================  ===========  ===========  ========================

On run 17's final database, with the PDN ECO stage as committed (43 new
straps on each rail), sign-off's ``--only power,ir`` run with ``--record``
(build/signoff_record) gave, in its own lines::

   PASS  power        4 of 4 items passed, 671 s
   PASS  ir           2 of 2 items passed, 1323 s
   drop/VDD: 1.8397 % (at most 2), 12.9 mV at clkdelay_2731 (112.158, 267.57)
   drop/VSS: 1.8213 % (at most 2), 12.7 mV at clkdelay_2705 (146.88, 267.84)
   figures: power_mw=55.974

It wrote the new power figure into runs/signoff.csv, since sign-off does
not let a release run record its own figures.

Sign-off adds ``power.macro_mw`` to whatever power the macro's Liberty
states, and the kit's SRAM views carry placeholder power tables: on the
workload each 64x64 regfile drew 6.05 mW from its view, plus the 0.6 mW
estimate, so the eight regfiles beside the banks carried 53 mW and the
SRAMs 80.6 mW in all, against the specification's 26.8 mW. Sign-off now
reads copies of the kit's SRAM views without those tables
(flow/scripts/macro_libs.py, run before sign-off), so that the estimates are
the whole SRAM power; their timing, pins and area are the kit's. The
workload's power is then 55.96 mW at TT (run 16's sign-off: 109.6 mW).

With the SRAM power as specified, the drop peaks at the packed clock
delay cells (230.85, 109.89) and (146.88, 267.84), where sign-off's and the
own script's figures agree to 0.01%. Run 16's grid carries current between
the M9 straps of a rail on M8 straps 0.4 um wide at 10.8 um per rail, and
the feed points sit on one M9 strap in seven, so the drop rose from 1.45%
to 2.11%.

3. PDN ECO stage
================

Signals end at M7, so the routed database takes more M8 straps without
touching a net. The new stage (flow/scripts/pdn_eco.tcl, 5_6_pdn_eco)
finds, between each pair of the grid's M8 straps and across their x span,
every band that the other rail's M8 shapes (straps, stack pads and the vias
that reach M8) leave free at the kit's M8 spacing of 0.040 um, and places
0.4 um straps in it, one or two to a band. A band that both rails could take
goes to the rail with fewer new straps. Each new strap gets the grid's own
M8-M9 via (``via8_9_1600_400_3_14_114_114``) at every M9 strap of its rail
that it crosses, except where a stack's own M8-M9 via lies within spacing.
Its report (build/flow/reports/5_6_pdn_eco.txt)::

   VDD: 2 places left out where a shape of the net would cross a strap's edge
   VSS: 1 places left out where a shape of the net would cross a strap's edge
   VDD: 43 M8 straps added to 25 of 74 places, 863 vias to M9, 1417 left out beside a stack's via
   VSS: 43 M8 straps added to 25 of 70 places, 858 vias to M9, 1384 left out beside a stack's via

The first version of the stage also placed straps across the edge of a
stack's M8 pad of the same net, where the pad stood 4 or 12 nm beyond the
strap. The first sign-off's DRC check found the steps (its own lines)::

   fail rule/M8.L.1: 5 of 'Minimum feature length of M8 : 40nm' at (98.93, 227.55) in brisk_pkf, ...; stock blocks have none
   fail rule/M8.S.1: 8 of 'Min. spacing between two M8' edges, when both edges are >= 80 nm : 40nm' at (128.72, 260.22) in brisk_pkf, ...; stock blocks have none

A shape of the strap's own net must now lie inside the strap or at least
the spacing away from it, which left out three places (commit 8b61abd).

The straps are drawn in images/r17_supply.png (``make region-image``,
generated by flow/scripts/region_image.py). The final stage's timing is
unchanged from run 16's to within 1 ps (setup WNS 6.25 ps at SS, hold WNS
2.38 ps at FF, the flow's extracted STA), since no signal wire moved. The
cells and the clock trunk are those of run 16, and images/r16_regions.png
and images/r16_trunk.png show them; run 17's pictures of them are equal
byte for byte.

.. image:: images/r17_supply.png

4. Release run
==============

``signoff run signoff/brisk_pkf.toml --release -j 12`` ran on run 17's
final database in the main checkout at 72dcbc8, with runs/signoff.csv as
the record run had written it and the build folder linked to run 17's, so
that the lock check compared the locked files. Its lines::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  bench        16 of 16 items passed, 103 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  crossings    8 of 8 items passed, 406 s
   PASS  grid         7 of 7 items passed, 490 s
   PASS  placement    4 of 4 items passed, 504 s
   PASS  mutants      3 of 3 items passed, 661 s
   PASS  gatesim      24 of 24 items passed, 1255 s
   PASS  rtl          7 of 7 items passed, 1610 s
   PASS  drc          3 of 3 items passed, 1636 s
   PASS  lvs          7 of 7 items passed, 2715 s
   PASS  macros       15 of 15 items passed, 2846 s
   PASS  electrical   13 of 13 items passed, 3128 s
   PASS  parasitics   3 of 3 items passed, 3137 s
   PASS  slack        36 of 36 items passed, 3143 s
   PASS  corners      11 of 11 items passed, 3143 s
   PASS  power        4 of 4 items passed, 3299 s
   PASS  exceptions   3 of 3 items passed, 5314 s
   PASS  constrained  19 of 19 items passed, 5315 s
   PASS  clocks       16 of 16 items passed, 5315 s
   PASS  sdc          21 of 21 items passed, 5315 s
   PASS  ir           2 of 2 items passed, 5513 s
   PASS  routing      6 of 6 items passed, 6456 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS brisk_pkf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 6,456 s, the routing check being the last to end.
Sign-off's worst slacks: setup +6.3 ps at SS, +136.1 ps at TT and +196.4 ps
at FF, hold +11.5 ps at SS, +7.2 ps at TT and +2.4 ps at FF, in both modes
(shift-mode setup above 5 ns). The worst slew is 0.315 ns at SS against
0.32 ns (``g_bank[3].u_ring_bank._1388_/A``), the port skew 30.3 ps against
45.45 ps at SS, and the clock-pin slew 57.0 ps against 60 ps at TT. The DRC
deck ran 258 rules with no marker beyond a stock block's. The static drop is
1.84% on VDD and 1.82% on VSS, and the power on the workload 55.97 mW at TT.
The record check compared 19 figures with runs/signoff.csv and passed.

5. Own scripts
==============

Beside the first sign-off of 72dcbc8's stages, scripts/signoff.sh ran the
project's own scripts on the final database and netlist. Scan shift (1,573
s), the reset simulation (34 s) and the gate-level bad inputs (1,391 s)
pass. The rule report gives the same figures as run 16's (its own lines)::

   FAIL clock_trunk_layers 2677 trunk nets, 0 unrouted, 20530 shapes below M6 within 1.0 um of a pin, 209 beyond, first clknet_leaf_31_clk M5 wire 0.128 um at 212.688 148.420
   PASS padding            56821 padded cells of 230 masters, 0 with a neighbour within 1 site
   PASS reserved_tracks    2329 reserved tracks on M6 and M7, 0 without blockage, 0 of 70488 net and 0 of 328986 supply shapes on them
   PASS slvt_share         8.9% SLVT, 15852 of 177496 cells without taps, fill and decap, at most 35%
   PASS utilization        51.7% of 87494.6 um2 core, 28009.3 um2 cells and 17242.1 um2 macros, 48% set at the start
   PASS clock_skew         SS, SPEF 6_final.spef, insertion min/mean/max: clk 34201 register pins 462.9/546.1/607.3 ps, 22 SRAM pins 504.2/517.9/545.3 ps, skew 144.4 ps; ...

Its bad-input run shows six of its seven cases failing as they should; the
low-trunk-wire case cannot show a failure while the item already fails.
The trunk shapes stay in signoff/pending. They are the detailed router's
track changes on M5 and pin-access wires just past the report's 1.0 um,
after three attempts on the trunk's layers: the trunk nets held to M6 and
M7 in global route with registers split off them, the global route in two
passes with the trunks alone first, and the trunk delay chains packed
beside their gates (5,499 shapes in run 11, 1,424 in run 13, 155 in run 14,
209 in runs 16 and 17). The router takes no layer range for a net, so the
next step would be a repair of those jogs on the routed database.

6. Hand-off
===========

``make handoff`` built the views into build/flow/handoff from run 17's
final database after the release run had written its SPEF (doc/integration.rst,
section 7). The abstract check (its last line)::

   PASS abstract_check 40 arcs, 0 beyond 5.0 ps, largest difference 0.01 ps

The make target ended with an error after writing every view and the
manifest, because the rule report fails on the trunk shapes above.
