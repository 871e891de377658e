====================================================================
Run 20: the mended RTL from a clean checkout, timing met at the flow
====================================================================

1. The run
==========

Run 20 is a whole ``make signoff THREADS=14 SIGNOFF_ARGS=--release`` in a
fresh clone beside the main checkout, with an empty build folder on a new
machine, no database copied in, and a 16 GB swap file. The clone was made
at 2904783. Commit a255627, which changes only the bench and the
specification's test table, was pulled into it during the first detailed
route, so the flow read 2904783's files and sign-off reads a255627's. No
other job ran beside either detailed route. A CI test started beside the
first detailed route was stopped after a minute, with 41 GB of memory
in use.

Run 20 carries two RTL mends and one flow change, given in the following
table.

=======================================================  =======  ==========================================================
change                                                   commit   reason
=======================================================  =======  ==========================================================
held banks take a buffer's bank from ``accepted_bank``   c207440  a free map bank was refused for one cycle after a frame
until its gated field register loads it                           buffer was taken again
acknowledge error and data kept through a core reset;    c207440  a read cut by a core reset could end OKAY with data 0
a refusal after a reset waits 40 cycles
ECO route's setup round takes each path's slowest stage  2904783  run 19's round 2 stopped on an OA222x2, which has no
that has a stronger master, in up to 8 rounds                     stronger master, while its launch flop had one
=======================================================  =======  ==========================================================

2. Stages
=========

The flow's own figures of each stage are given in the following table, at
SS with the functional constraints, hold at FF.

==========================  ===================  ===================
stage                       run 19               run 20
==========================  ===================  ===================
placement, setup WNS        -20.4 ps             -36.8 ps
placed cells                156,327              155,655
utilization, placed         48.7%                48.6%
tree, setup WNS             +5.4 ps              +7.9 ps
tree, hold buffers          8,967                7,679
global route, setup WNS     -111.1 ps            -72.7 ps
global route overflow       3 (M4 1, M6 2)       0
route repair, setup WNS     -122.3 ps            -69.7 ps
route repair, hold buffers  5,924 and 10         4,185 and 13
first route, setup WNS      -95.3 ps             -47.7 ps
first route, hold WNS       -12.2 ps             -26.4 ps
router violations           0                    0
ECO swaps                   869                  257
ECO swaps, setup WNS        -28.1 ps             +5.5 ps
ECO route, setup changes    6                    11 in 3 rounds
ECO route, hold buffers     282                  148
ECO route, setup WNS        -27.8 ps             +2.2 ps
ECO route, hold WNS         +2.5 ps              +3.4 ps
final, setup WNS            -27.9 ps             +3.1 ps
final, hold WNS             +2.7 ps              +3.6 ps
==========================  ===================  ===================

The worst path at placement is new. It runs in the detect front from
``held_read[0]_reg`` through six buffer levels of a fanout tree into
``extract_iteration[2]``, at -36.8 ps with ideal clocks. The repair after
the tree met it. Run 19's ring bank accumulate path (``select_current_2``
to ``running_word[62]``, now in bank 2) was the third worst after the ECO
swaps, at +7.9 ps. The ECO stage's 257
swaps left +5.5 ps. The ECO route's setup round then found 10 endpoints
under its 10 ps margin, resized 11 cells in three rounds and left none.
Its report reads::

   setup round 1: 10 endpoints under 10.0 ps at SS, 9 cells resized or swapped
   setup round 2: 5 endpoints under 10.0 ps at SS, 1 cells resized or swapped
   setup round 3: 2 endpoints under 10.0 ps at SS, 1 cells resized or swapped
   setup round 4: 0 endpoints under 10.0 ps at SS, 0 cells resized or swapped
   hold buffers: 148; endpoints still under the margin: 0
   slew: 35 drivers given a stronger master

3. Result
=========

The flow ended after 15,093 s with the final database, the GDS and the
views. The final stage's summary, on the flow's extraction of the final
database with the three corners loaded, reads::

   setup WNS at SS                    3.09 ps
   hold WNS at SS                      3.3 ps
   setup WNS at TT                  147.62 ps
   hold WNS at TT                     4.28 ps
   setup WNS at FF                  209.58 ps
   hold WNS at FF                     3.61 ps
   setup TNS                           0.0 ps
   hold TNS                            0.0 ps
   worst slew at SS                 312.55 ps  u_frame_store.g_gate[4].u_gate.u_cell/GCLK
   worst slew at TT                 232.83 ps  u_peak_queue._3210_/B
   worst slew at FF                 235.46 ps  u_peak_queue._3210_/B

The worst setup path after the ECO route is the detect front's, from
``held_read[2]_reg`` through a chain of five buffers on the select (30, 3,
32, 29 and 26 loads) into ``extract_iteration[0]``, at +2.2 ps. The margin
is thin, and the buffer chain is where the next run would gain.

The layout by unit is drawn in runs/images/r20_regions.png and the clock
trunk in runs/images/r20_trunk.png, and the supply straps in
runs/images/r20_supply.png (``make region-image``).

4. Rule report and clock tree
=============================

The project's rule report ran beside sign-off on the final database. Its
lines are::

   FAIL clock_trunk_layers 2107 trunk nets, 0 unrouted, 17443 shapes below M6 within 1.0 um of a pin, 206 beyond, first clknet_leaf_31_clk M2 wire 0.864 um at 208.980 151.074
   PASS padding            56601 padded cells of 230 masters, 0 with a neighbour within 1 site
   PASS reserved_tracks    2329 reserved tracks on M6 and M7, 0 without blockage, 0 of 73246 net and 0 of 328986 supply shapes on them
   PASS slvt_share         10.5% SLVT, 18340 of 174211 cells without taps, fill and decap, at most 35%
   PASS utilization        50.9% of 87494.6 um2 core, 27316.5 um2 cells and 17242.1 um2 macros, 48% set at the start
   PASS clock_skew         SS, SPEF 6_final.spef, insertion min/mean/max: clk 34207 register pins 433.0/506.3/572.3 ps, 22 SRAM pins 466.6/476.0/494.3 ps, skew 139.3 ps; ...

The trunk item fails with 206 shapes on 2,107 trunk nets, against 161 in
run 19. The insertion spread of ``clk`` at SS is 139.3 ps, inside the
plan's 170 ps (doc/plan.rst, section 9.5), where run 19 had 171.8 ps.

5. Before and after
===================

The figures of both runs are the flow's final stage's and the rule
report's.

==============================  ==============  ==============
figure                          run 19          run 20
==============================  ==============  ==============
setup WNS at SS                 -27.9 ps        +3.1 ps
setup TNS at SS                 -56.3 ps        0.0 ps
hold WNS at FF                  +2.7 ps         +3.6 ps
worst slew at SS                0.315 ns        0.313 ns
worst slew at TT, FF            0.230 ns        0.233, 0.235 ns
clk spread at SS                171.8 ps        139.3 ps
trunk shapes below M6, beyond   161             206
router violations after ECO     0               0
flow time                       15,085 s        15,093 s
==============================  ==============  ==============

6. Sign-off
===========

The sign-off run that ``make signoff`` started after the flow was cut
before its last groups ended. It was run again with the same command
(``signoff run signoff/brisk_pkf.toml --release -j 12``) in the same
clone, on the same final database, and took 8,853 s. Beside it ran the
hand-off's views and rule report (``make handoff``) and the gate-level
bad inputs, which the cut had also stopped. Its lines are::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  bench        16 of 16 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  grid         7 of 7 items passed, 578 s
   PASS  mutants      3 of 3 items passed, 650 s
   PASS  gatesim      24 of 24 items passed, 1703 s
   PASS  rtl          7 of 7 items passed, 1789 s
   PASS  drc          3 of 3 items passed, 1863 s
   PASS  power        4 of 4 items passed, 2294 s
   PASS  placement    4 of 4 items passed, 2302 s
   PASS  electrical   13 of 13 items passed, 3529 s
   PASS  parasitics   3 of 3 items passed, 3539 s
   PASS  corners      11 of 11 items passed, 3546 s
   PASS  slack        36 of 36 items passed, 3548 s
   PASS  lvs          7 of 7 items passed, 4108 s
   PASS  ir           2 of 2 items passed, 5727 s
   PASS  crossings    8 of 8 items passed, 5801 s
   PASS  macros       15 of 15 items passed, 5917 s
   PASS  exceptions   3 of 3 items passed, 7018 s
   PASS  constrained  19 of 19 items passed, 7020 s
   PASS  clocks       16 of 16 items passed, 7020 s
   PASS  sdc          21 of 21 items passed, 7020 s
   FAIL  routing      5 of 6 items passed, 8853 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_leaf_18_u_detect_front.u_array.g_stage[2].g_cell[0].u_cell.clk and net18858 at 165.879 92.403 um
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       17 of 19 items passed, 0 s
           fail cell_area_um2: 27316, recorded as 28009 (within 560)
           fail power_mw: 54.34, recorded as 55.974 (within 1.12)
   figures: ... cell_area_um2=27316 wire_length_um=1.4953e+06 power_mw=54.34 period_ns=0.909 setup_slack_ns=0.003085 hold_slack_ns=0.003297 ...
   SIGNOFF FAIL brisk_pkf (not signed off): 27 passed; failed: routing, record; not applicable: frozen, antenna, rebuilt, levels, faults

The routing folder's path is shortened here. Run 20 is therefore not
signed off, and release 1.1 is not made from it. The two misses are:

- routing: one M3 corner spacing between the signal net ``net18858`` and
  the clock leaf net of the detect front's stage-2 cell 0. The ECO route's
  own count of violations was 0. The router's checker, run in a 10 um
  window on the ECO route's database and on the final one, marks it too,
  so it came from the ECO route and not from the PDN ECO or the fill.
- record: runs/signoff.csv still held run 17's cell area and power. The
  mended RTL and run 20's layout moved both beyond their 2%, and a
  release run does not record figures. A run of ``--only
  placement,power --record`` on run 20's database renews them (run 21,
  runs/r21_drc_eco.rst).

Every other group passed, slack (36 of 36 items) and electrical (13 of
13) among them, with DRC, LVS, gatesim, power and IR. The bench and
gatesim checks include the new sweeps of ``map_switch`` and ``resets``.
The DRC deck ran on 185 of the die's 924 windows, as sign-off draws them.

The project's own scripts on the final database, beside the two sign-off
runs, gave::

   FAIL final_rules (454 s)
   FAIL final_rules_bad_inputs (1541 s)
   PASS scan_shift (2305 s)
   PASS reset_xsim (38 s)
   BAD INPUTS PASS (gate_bad_inputs, run again after the cut)

The rule report fails on the trunk item only (section 4), and its bad
inputs show six of seven cases failing as they should; the low-trunk-wire
case shows nothing while the item already fails on the database.

7. Not done or not checked
==========================

Run 20 has the verdict SIGNOFF FAIL on routing and record, so release 1.1
is not made from it. The hand-off's views and rule report were built from
run 20's database by ``make handoff`` beside the sign-off run, but the
hand-off was not completed from run 20; doc/integration.rst describes run
21's (runs/r21_drc_eco.rst).

Sign-off's report of this run also gives the figures in the following
table, which the README's targets table quotes.

===========================================  =====================================
figure                                       run 20, sign-off
===========================================  =====================================
static IR drop, VDD and VSS                  1.567% (11.0 mV), 1.901% (13.3 mV)
power on the workload, at TT                 54.34 mW (SRAMs 26.93 mW)
port skew of clk from the mean, func, SS     20.3 ps (at most 45.45 ps)
clock pin transition, TT                     48.8 ps (at most 60 ps)
wire length, vias                            1,495,269 um, 1,866,795
===========================================  =====================================
