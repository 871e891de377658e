=====================================================
Run 10: release run on the RTL after the size changes
=====================================================

``make signoff SIGNOFF_ARGS=--record`` (THREADS=14) started at 11:44 on a
clean clone of commit 5574e35, with build/ empty. Run 09's databases were
lost with the machine, so run 09 never reached its route. Run 10 holds
everything of run 09 and the size changes (3143aa4 to b59f0d8). The machine
ran at its earlier pace again: synthesis took 8 minutes, placement 42, the
clock-tree stage 29, global route 15 and the route repair 27. This record gives
the stages that have ended.

Synthesis to route repair
=========================

The size changes took 17,000 cells out of the placement. The sum-of-squares
trees of the clip front stay the worst placed paths, 35 ps better than in
run 09. Figures at SS, from the stage summaries:

=========================  ==============  ==============
figure                     run 09          run 10
=========================  ==============  ==============
synthesized cells          171,078         154,637
placed cells               173,371         156,424
SLVT share                 10.9%           11.2%
utilization                48.9%           48.8%
setup WNS, placed          -53.0 ps        -18.5 ps
setup TNS, placed          -946.3 ps       -57.8 ps
setup WNS, clock tree      -48.4 ps        -9.6 ps
hold WNS at FF, tree       not reached     +0.4 ps
=========================  ==============  ==============

The clock-tree stage balanced 298 branches in three passes with 2,291 delay
buffers in front of the gates (latest branch mean 584.8 ps) and added 12,442
hold buffers. The tree's clk latency runs from 285.3 to 624.7 ps. The scan
chains hold 2,277 or 2,278 flops each on clk and 135 on pclk.

Global route ended with 9 overflows (M6 8, M2 1), against 538 in run 08. Its
timing turned at once:

.. code-block:: text

   setup WNS at SS    -396.32 ps   (clock tree -9.57 ps)
   hold WNS at FF     -138.06 ps   (clock tree +0.36 ps)

   Startpoint: u_frame_store.u_buffer_2.u_macro
   Endpoint: u_frame_store.detect_data[213]_reg
     1   94.91   48.60  239.80  940.18 v u_frame_store.u_buffer_2.u_macro/rd_out[213]
     1    0.82   28.68  807.09 1747.27 v u_frame_store._2459_/Y (AO222x2_ASAP7_75t_L)
                               -396.32   slack (VIOLATED)

The route repair inserted 206 slew buffers and 4,735 hold buffers. Hold then
met at both corners (+15.1 ps at SS, +5.1 ps at FF), and setup stood at
-277.5 ps, on the same frame-buffer net.

Diagnosis of the frame-buffer read nets
=======================================

Net u_frame_store.u_buffer_2.rdata[213] leaves B2's pin at (276.0, 217.5) um,
on the east edge of the B1 and B2 pair, and its three loads, the read muxes of
the detect, integrate and clip readers, stand at x = 206.4 um in the channel
between B0 and B1. The placement estimate saw 70 um. The global route gave it
371 guide boxes and about 745 um of wire (95 fF), most of it on M5 and M6 in a
zigzag between y = 187 and 250 um. The congestion report shows the cause: its
horizontal overflows lie at y = 217 um over B1 and B2, where the read-data
nets of B1, B2 and B3 cross the macros. Over the SRAMs only M6 runs east to
west, so the three readers' 768 crossing nets compete for the M6 tracks
there, and a net that finds none snakes rather than going round the pair's
south end on M4.

This is the next flow item. The cure must keep the crossing off M6 over the
macros (a routing blockage or a smaller M6 share over the north row, so that
the router takes the M4 way south of the pair) or give each reader's mux its
own side. Setup repair on these parasitics, which run 08 tried, made it worse.

Detailed route
==============

The detailed route started at 13:51 with 14 threads and ended at 15:50 with
no violation, after 1 hour 54 minutes and a peak of 47.8 GB (14 GB of it in
the swap file):

.. code-block:: text

   iteration 0   44,330 violations   (run 06: 61,580)
   iteration 1    5,600
   iteration 2    3,420
   iteration 3       87
   later              1, then 0

Extraction and the ECO stage
============================

The ECO stage extracted the routed design and read it at SS and FF:

.. code-block:: text

   setup WNS at SS    -125.9 ps     (69 endpoints, TNS -1,548.1 ps)
   hold WNS at SS      -32.52 ps
   hold WNS at FF      -17.78 ps    (hold TNS -152.2 ps)

The worst setup path is the frame-buffer read net above
(u_frame_store.integrate_data[213]_reg/D). repair_timing then stopped at its
first threshold-voltage swap with a segmentation fault in the global
router's database callback (grt::GlobalRouter::addDirtyNet, called from
odb::dbInst::swapMaster). No 5_4_eco database was written, so the finish
stage, the views and the sign-off run had no final database. The sign-off
command ran on what there was and gave SIGNOFF FAIL, failing every check that
needs build/flow/6_final.odb; the project's own scripts failed on the missing
final netlist. This is not a verdict on the layout.

A swap loop with replace_cell in place of repair_timing was tried on the
route-repair database with placement parasitics (not on the routed one).
Its first round swapped 20 cells on the 3 failing paths and took the worst
slack from -9.8 to -5.4 ps, but the total negative slack went from -9.8 to
-30,610.8 ps. Only that one endpoint failed in report_checks, and after a full
timing update (sta::find_timing -full_update) the total was -5.4 ps, so the
figure was the timer's stale total. The loop, with the full update before its
summary, is commit c340bd8, and run 10 was resumed from its ECO stage on it at
18:24.

ECO stage, resumed
==================

On commit c340bd8 the ECO stage ran four rounds of swaps on the extracted
routed design:

.. code-block:: text

   eco round 1: 69 failing endpoints, 337 cells swapped
   eco round 2: 8 failing endpoints, 11 cells swapped
   eco round 3: 5 failing endpoints, 8 cells swapped
   eco round 4: 5 failing endpoints, 11 cells swapped

=========================  ==============  ==============
figure                     before          after
=========================  ==============  ==============
setup WNS at SS            -125.9 ps       -117.1 ps
setup TNS                  -1,548.1 ps     -294.3 ps
hold WNS at SS             -32.5 ps        -32.5 ps
hold WNS at FF             -17.8 ps        -17.8 ps
=========================  ==============  ==============

The five endpoints left are the frame-buffer read nets, whose wire delay no
swap can mend. Hold is not repaired in this stage.

Finish and the rule report
==========================

The finish stage wrote the final database, GDS, LEF, netlist, SPEF and SDC at
18:43, and the flow step of make signoff passed (1,168 s for ECO and finish).
The final report read setup -117.1 ps at SS and hold -17.6 ps at FF.

.. image:: images/r10_final.png

The project's rule report on the final database:

.. code-block:: text

   FAIL clock_trunk_layers 2380 trunk nets, 0 unrouted, 42268 shapes below M6 within 1.0 um of a pin, 2011 beyond, first clkdelay_587_net M3 wire 1.476 um at 224.532 153.576
   PASS padding            57242 padded cells of 230 masters, 0 with a neighbour within 1 site
   PASS reserved_tracks    2331 reserved tracks on M6 and M7, 0 without blockage, 0 of 91187 net and 0 of 313902 supply shapes on them
   PASS slvt_share         10.1% SLVT, 18143 of 180382 cells without taps, fill and decap, at most 35%
   PASS utilization        51.6% of 87625.9 um2 core, 28000.4 um2 cells and 17242.1 um2 macros, 48% set at the start
   PASS clock_skew         SS ... clk 34169 register pins 437.6/534.4/629.0 ps, 22 SRAM pins 475.4/496.0/537.4 ps, skew 191.4 ps

The trunk now includes the balancing chains in front of the clock gates
(commit 8d0ae49), whose short nets the router puts on M3 to M5, so the trunk
rule fails on 2,011 shapes. Those chains must be kept on M6 and M7 or taken
out of the trunk's definition with a written reason.

Not run
=======

At the time of this record the sign-off run had passed lock, design, size,
structure, bench, coverage, equiv, placement and mutants and was still
running; the scan shift and reset simulations had not ended.
