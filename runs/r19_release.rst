=============================================================
Run 19: release 1.1 from a clean checkout, setup missed at SS
=============================================================

1. The run
==========

Run 19 is a whole ``make signoff THREADS=14 SIGNOFF_ARGS=--release`` in a
fresh clone of 9e62dec beside the main checkout, with an empty build folder
and no database copied in. Its sign-off therefore runs with the release
bars on the run's own final database, and its lock check compares the
locked limits. The machine had a 16 GB swap file, and no other job ran
beside either detailed route. The CI test of 9e62dec ran beside the
placement (11 passed, 0 failed). Run 19 carries the fixes of run 18's slew
failure (the record of run 18, section 3), given in the following table.

========================================================  =======  =============================================
change                                                    commit   reason
========================================================  =======  =============================================
fanout limit of 32 loads in the placement repair          dbba23d  selects on one buffer with up to 105 loads
slew margins of 20% before the first route and 25% in     dbba23d  the ECO route replaces the wires it judged
the ECO route
final stage timed at SS, TT and FF, worst slew reported   dbba23d  the flow saw no slew figure on the final wires
BUFx2, BUFx3 and BUFx4 held back in the fanout repair     9e62dec  the first attempt's trees, below
========================================================  =======  =============================================

A first attempt at dbba23d was stopped in the route repair. Its fanout
repair built the trees from BUFx2 at 32 loads, with about 200 ps of slew at
SS on each level, and setup at SS fell to -147.5 ps after placement, -45.5
ps after the tree and -126.8 ps at global route, against run 16's -17.3,
+5.3 and -73.6 ps. With the three smallest buffers held back, run 19 was
started again from an empty build folder.

While run 19's ECO route was starting, commit 8b1be7e (twelve setup rounds
in the ECO route, in place of four) was pulled into its clone, 41 s after
the stage had read its settings. The clone was reset to 9e62dec at once,
and the change was reverted on main (dfab0ee). No stage of run 19 read it.
The ECO route's setup loop stopped after its second round, which found no
stronger master on the three paths left, so twelve rounds would not have
changed it either.

2. Stages
=========

The flow's own figures of each stage are given in the following table, at
SS with the functional constraints, hold at FF, against run 16, whose
placement run 18 repeated exactly.

==========================  ===================  ===================
stage                       run 16               run 19
==========================  ===================  ===================
placement, setup WNS        -17.3 ps             -20.4 ps
placed cells                156,483              156,327
utilization, placed         49.1%                48.7%
tree, setup WNS             +5.3 ps              +5.4 ps
tree, hold buffers          9,010                8,967
global route, setup WNS     -73.6 ps             -111.1 ps
global route overflow       1 (M2)               3 (M4 1, M6 2)
route repair, setup WNS     -65.0 ps             -122.3 ps
route repair, hold buffers  4,567                5,924 and 10
first route, setup WNS      -78.9 ps             -95.3 ps
first route, hold WNS       -8.6 ps              -12.2 ps
router violations           0                    0
ECO swaps, setup WNS        -3.8 ps              -28.1 ps
ECO route, hold buffers     257                  282
ECO route, setup WNS        +6.3 ps              -27.8 ps
ECO route, hold WNS         +2.4 ps              +2.5 ps
final, setup WNS            +6.3 ps (run 17)     -27.9 ps
final, hold WNS             +2.4 ps (run 17)     +2.7 ps
==========================  ===================  ===================

The fanout trees cost setup on the ring bank's accumulate path. The worst
path at global route runs from ``select_read_2_reg`` of bank 0 through
``place16103`` (BUFx5) and the fanout buffer ``fanout18087`` (BUFx4f, 32
loads) into the accumulate adder, -111.1 ps, where run 16 had the same path
through one BUFx5 of 37 loads at -73.6 ps. The ECO stage's threshold swaps
took 869 cells to SLVT and left -28.1 ps on three endpoints whose cells
were then SLVT already, and the ECO route's setup rounds resized six cells
and found no stronger master for the rest.

3. Result
=========

The flow ended after 15,085 s with the final database, the GDS and the
views, and with setup missed at SS. The final stage's summary, on the
flow's extraction of the final database with the three corners loaded,
reads::

   setup WNS at SS                  -27.94 ps
   hold WNS at SS                    16.13 ps
   setup WNS at TT                  114.93 ps
   hold WNS at TT                    10.77 ps
   setup WNS at FF                   177.2 ps
   hold WNS at FF                     2.65 ps
   setup TNS                         -56.3 ps
   hold TNS                            0.0 ps
   worst slew at SS                 314.89 ps  u_frame_store.g_gate[4].u_gate.u_cell/GCLK
   worst slew at TT                 230.29 ps  wire17302/A
   worst slew at FF                 229.98 ps  wire17302/A

Three endpoints miss, all in side 0 of ring bank 0: ``running_word[62]``
at -27.9 ps and ``running_word[60]`` and ``[61]`` at -14.3 and -14.1 ps.
The path in a timing session of its own on the final database (SS, the
flow's SPEF, functional constraints, propagated clocks) is given below, cut
to its data part::

   9  14.00 124.12 103.54  618.75 v g_bank[0].u_ring_bank.g_side[0].select_read_2_reg/QN (SDFHx1_ASAP7_75t_SL)
   6  10.75  33.88  63.42  682.17 v place16103/Y (BUFx5_ASAP7_75t_SL)
  32  33.47  77.37  35.46  717.63 v fanout18087/Y (BUFx4f_ASAP7_75t_SL)
   3   5.41  37.10 100.16  817.80 v g_bank[0].u_ring_bank._221_/Y (OA222x2_ASAP7_75t_SL)
   ...
                      0.03 1316.24 ^ g_bank[0].u_ring_bank.g_side[0].running_word[62]_reg/D (SDFHx1_ASAP7_75t_L)

The launch flop is clocked at 515.2 ps through the side's register gate
and the capture flop at 402.2 ps after the clock edge through its running
gate, so the path also loses 113 ps to skew between two gated branches. The
fanout limit put the select through a BUFx5 and a BUFx4f where run 16 had
one BUFx5 of 37 loads, about 35 ps more. Every cell of the path is SLVT
after the ECO stage, and the ECO route's second setup round found no
stronger master for the cells it picked, so the flow had nothing left to
change. Sign-off's setup at SS will therefore fail, and release 1.1 is
not made by this run.

The slew fix works on the data nets. The worst slew at TT and FF fell from
0.334 and 0.349 ns in run 18 to 0.230 ns, and no data net reaches the ECO
route's 25% margin. The worst at SS, 0.315 ns, is the output of a
clock gate of the frame store on the clock tree, which the data margins do
not cover, still under the 0.32 ns limit.

4. Next
=======

The miss is one ring bank side's accumulate path, from the select
register of the read to the accumulator's top bits. Its causes are the
buffer level that the fanout tree adds on the select and the 113 ps by
which the select's gated branch runs late of the accumulator's. The
fixes that follow from it are the select register copied in the RTL, so
that each copy drives its share of the 64 AND gates without a tree (which
is buffering the select where it is made), and the two gated branches of a
side balanced against each other. A whole run is needed for either.

A timing probe on the final database (one session at SS, the flow's SPEF,
the cell replaced in place without legalization or a new route) gives the
launch flop's share. With ``select_read_2_reg`` as SDFHx2, SDFHx3 and
SDFHx4 in SLVT, ``running_word[62]`` reads -5.6, -5.4 and +7.5 ps, and the
total negative slack is 0 with SDFHx4. The ECO route's setup round gives a
stronger master only to the stage with the longest delay on each path, and
its second round found none for the stages it picked, so the loop stopped.
On the final path the two longest stages are the launch flop (103.5 ps)
and OA222x2 (100.2 ps), the only OA222 of the kit; which of them the round
picked on the first route's wires was not read from its report. Taking the slowest
stage that has a stronger master is the change to the ECO route that
follows, to be judged in the next whole run.

5. Rule report and clock tree
=============================

The project's rule report ran beside sign-off on the final database. Its
lines are::

   FAIL clock_trunk_layers 2645 trunk nets, 0 unrouted, 20297 shapes below M6 within 1.0 um of a pin, 161 beyond, first clknet_leaf_31_clk M5 wire 0.012 um at 212.208 148.548
   PASS padding            56821 padded cells of 230 masters, 0 with a neighbour within 1 site
   PASS reserved_tracks    2329 reserved tracks on M6 and M7, 0 without blockage, 0 of 74799 net and 0 of 328986 supply shapes on them
   PASS slvt_share         9.4% SLVT, 16769 of 178657 cells without taps, fill and decap, at most 35%
   PASS utilization        51.4% of 87494.6 um2 core, 27709.5 um2 cells and 17242.1 um2 macros, 48% set at the start
   PASS clock_skew         SS, SPEF 6_final.spef, insertion min/mean/max: clk 34201 register pins 457.4/544.6/629.1 ps, 22 SRAM pins 500.1/512.8/540.0 ps, skew 171.8 ps; ...

The trunk item fails with 161 shapes, against 209 in run 17, on a new
tree; the scripted jog repair of the probe on run 17 was not part of this
run. The insertion spread of ``clk`` at SS is 171.8 ps, above the plan's
budget of 170 ps (doc/plan.rst, section 9.5), which the rule report's
skew item does not bound.

6. Before and after
===================

The figures of run 17 and run 18 are sign-off's, those of run 19 the
final stage's and the rule report's, with DRC from its sign-off (section 7). The flow's extraction gives sign-off's slew and
slack figures on run 17's database (the record of run 18, section 2).

==============================  ==============  ==============  ==============
figure                          run 17          run 18          run 19
==============================  ==============  ==============  ==============
worst slew at SS                0.315 ns        0.337 ns        0.315 ns
worst slew at TT                0.300 ns        0.334 ns        0.230 ns
worst slew at FF                0.314 ns        0.349 ns        0.230 ns
setup WNS at SS                 +6.3 ps         pass            -27.9 ps
hold WNS at FF                  +2.4 ps         pass            +2.7 ps
trunk shapes below M6, beyond   209             221             161
router violations after ECO     0               \-              0
DRC, routing                    pass, pass      pass, pass      pass, not read
IR drop VDD, VSS                1.84%, 1.82%    1.84%, 1.82%    not run
power at TT                     55.97 mW        \-              not run
==============================  ==============  ==============  ==============

7. Sign-off
============

Sign-off's lines for the groups that had ended when this record was
committed (``signoff run --release``, 12 threads) are::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  bench        16 of 16 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  mutants      3 of 3 items passed, 592 s
   PASS  crossings    8 of 8 items passed, 775 s
   PASS  grid         7 of 7 items passed, 901 s
   PASS  placement    4 of 4 items passed, 932 s
   PASS  gatesim      24 of 24 items passed, 1282 s
   PASS  rtl          7 of 7 items passed, 1469 s
   PASS  lvs          7 of 7 items passed, 1519 s
   PASS  drc          3 of 3 items passed, 1655 s
   PASS  electrical   13 of 13 items passed, 3724 s
   PASS  parasitics   3 of 3 items passed, 3728 s
   FAIL  slack        35 of 36 items passed, 3734 s
           fail setup/func/SS: -0.027941 ns (at least 0), g_bank[0].u_ring_bank.g_side[0].select_read_2_reg/QN to g_bank[0].u_ring_bank.g_side[0].running_word[62]_reg/D; 3 of 70960 endpoints miss, by 0.0563 ns in all
   PASS  corners      11 of 11 items passed, 3734 s
   PASS  power        4 of 4 items passed, 3943 s
   PASS  macros       15 of 15 items passed, 4070 s
   PASS  exceptions   3 of 3 items passed, 5773 s
   PASS  constrained  19 of 19 items passed, 5774 s
   PASS  clocks       16 of 16 items passed, 5774 s
   PASS  sdc          21 of 21 items passed, 5774 s
   PASS  ir           2 of 2 items passed, 6351 s

Electrical passes at every corner in both modes, which closes run 18's
slew failure on a whole run from a clean checkout. Slack fails on the
three endpoints of section 3 exactly as the flow read them, so the
verdict is SIGNOFF FAIL.

8. Not done or not checked
==========================

The routing group of sign-off had not ended when this record was
committed, and the power and IR figures were not read from the reports. The hand-off was not
rebuilt from run 19, because release 1.1 is not made. The pictures of the
new database were not drawn.
