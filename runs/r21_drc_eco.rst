=====================================================================
Run 21: run 20's layout with the DRC ECO stage, and sign-off again
=====================================================================

1. The run
==========

Run 21 starts from run 20's databases (runs/r20_release.rst) up to the
PDN ECO, in run 20's clone and build folder, with commit ff5f981 pulled
in. That commit adds one stage, ``make drc-eco`` (flow/scripts/drc_eco.tcl,
with its list in flow/drc_eco_settings.tcl), between the PDN ECO and the
final stage. The RTL, constraints and every earlier stage are run 20's
(a255627, flow files of 2904783); make rebuilt only the new stage, the
final stage, the GDS and the views. Run 21 is therefore not a whole run
from a clean checkout: like run 17, it reuses another run's databases,
and it decides whether the DRC ECO mends run 20's routing miss.

Before it, sign-off's figures were renewed on run 20's final database
with ``signoff run signoff/brisk_pkf.toml --only placement,power
--record`` (4 threads, its own output folder), whose lines are::

   PASS  placement    4 of 4 items passed, 171 s
   PASS  power        4 of 4 items passed, 992 s
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   figures: die_area_um2=88137 core_area_um2=87495 cell_area_um2=27316 power_mw=54.34

runs/signoff.csv then holds run 20's cell area and power (73c1274).

2. The DRC ECO stage
====================

The router's checker over the whole die in one session rose past 40 GB
within two minutes and was stopped, and a window of it also marks shapes
that sign-off's routing check does not (22 markers in a 21 x 20 um window
around run 20's marker, of which sign-off reported one). The stage
therefore takes a list of markers, each a net and a point, checks a
10 um window around each point before and after, and counts only markers
that name the listed net within 0.5 um of the point. It routes the
listed signal net again from its guide, and fails when a listed marker is
left or any net of the design is without a wire.

On run 20's database the stage's report reads::

   database 5_6_pdn_eco, 1 listed markers, window 10.0 um, reach 0.5 um
     net18858 at (165.879, 92.403): Corner Spacing on M3 at (165.8700, 92.3990) between net18858 and clknet_leaf_18_u_detect_front.u_array.g_stage[2].g_cell[0].u_cell.clk
   nets routed again: 1: net18858
     after: net18858 at (165.879, 92.403): no marker
   markers left: 0; nets without a wire: 0

The detailed router has no incremental mode here: for one net it ran pin
access and its passes over the whole die, 2,749 s with 14 threads and a
peak of 47.5 GB, of which about 8 GB went to swap, and the machine spent
much of that time swapping. Its own count was 10 violations after the
first pass, 5 during the second and 0 at its end. The stage took about
46 minutes in all.

The stage's failure was seen once on a bad input: with
``DRC_ECO_SKIP_ROUTE=1`` on run 20's database (nothing routed again), it
ended with::

   after: net18858 at (165.879, 92.403): Corner Spacing on M3 at (165.8700, 92.3990) between net18858 and clknet_leaf_18_u_detect_front.u_array.g_stage[2].g_cell[0].u_cell.clk
   markers left: 1; nets without a wire: 0
   FAIL drc eco: 1 listed markers and 0 nets without a wire are left

3. Sign-off
===========

The sign-off run with the release bars (``signoff run signoff/brisk_pkf.toml
--release -j 13``) on run 21's final database gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  mutants      3 of 3 items passed, 458 s
   PASS  placement    4 of 4 items passed, 568 s
   PASS  rtl          7 of 7 items passed, 833 s
   PASS  gatesim      24 of 24 items passed, 1122 s
   PASS  grid         7 of 7 items passed, 1434 s
   PASS  crossings    8 of 8 items passed, 2045 s
   PASS  electrical   13 of 13 items passed, 2306 s
   PASS  parasitics   3 of 3 items passed, 2315 s
   PASS  corners      11 of 11 items passed, 2319 s
   PASS  slack        36 of 36 items passed, 2320 s
   PASS  drc          3 of 3 items passed, 3075 s
   PASS  power        4 of 4 items passed, 3684 s
   PASS  lvs          7 of 7 items passed, 4125 s
   PASS  ir           2 of 2 items passed, 4839 s
   PASS  exceptions   3 of 3 items passed, 5588 s
   PASS  constrained  19 of 19 items passed, 5589 s
   PASS  clocks       16 of 16 items passed, 5589 s
   PASS  sdc          21 of 21 items passed, 5589 s
   PASS  macros       15 of 15 items passed, 5592 s
   PASS  routing      6 of 6 items passed, 6519 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: cell_area_um2=27316 wire_length_um=1.4953e+06 power_mw=54.34 setup_slack_ns=0.003085 hold_slack_ns=0.003297
   SIGNOFF PASS brisk_pkf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures line is shortened to five of its figures. Run 21 is signed
off. Routing passes, so the DRC ECO stage mended run 20's marker, and
record passes on the figures that 73c1274 renewed. Sign-off's other
figures equal run 20's: static IR drop 1.567% on VDD and 1.901% on VSS,
power 54.34 mW at TT, setup +3.085 ps at SS and hold +3.297 ps at SS,
+3.609 ps at FF; the wire length is 0.9 um shorter and there is one via
fewer.

4. Not done or not checked
==========================

- Run 21 is not a whole run from a clean checkout: it reuses run 20's
  databases up to the PDN ECO, so release 1.1 is not made from it.
- The final netlist is run 20's byte for byte (same SHA-256), so the
  gate-level scan shift, reset simulation and their bad inputs were not
  run again; their results are run 20's. The rule report was run again
  on run 21's database and gave run 20's lines exactly (206 trunk shapes
  below M6 beyond pin access; the other items pass).
- The layout pictures were not drawn again, since one net's wires changed:
  runs/images/r20_regions.png, r20_supply.png and r20_trunk.png stand for
  run 21.
- The router's checker was run only in the listed window before and
  after the stage, not over the whole die.
