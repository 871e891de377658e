.. ----------------------------------------------------------------------
.. r13_release.rst: run 13, whole make signoff with the closure fixes
.. ----------------------------------------------------------------------

=======================================
Run 13: make signoff with closure fixes
=======================================

1. Run
======

Run 13 is a whole ``make signoff SIGNOFF_ARGS=--record`` with THREADS=14 in a
clean clone of commit 813f4c7, with an empty build folder.
Two faults stopped it at the clock tree and one at the GDS, and it was
continued in the same clone with four later commits of main applied
(d45f520, 9b18f14, befe0b7 and 631b43d, as b6c7107, ebdc5d1, 7cc87e4 and
dc40021 in the clone). They change only flow/scripts/cts.tcl,
scan_chains.tcl, route_repair.tcl and def_paths.py, so every stage before
the one a commit touches is that of 813f4c7:

* the tree stage's repair_design stopped with EST-0104 (inconsistent
  parasitics) once registers had been moved off branch nets by database
  edits. The parasitics are now estimated again after the move (d45f520),
* the scan chains were reordered by clock-gate branch after a probe on run
  11's placement (9b18f14), and the tree stage was run again,
* the load-slew split of the route repair would have stopped the same way
  before the hold repair, and runs after it since (befe0b7),
* the DEF rewrite before streaming stopped on the router's patches (RECT),
  which the final DEF now holds since the ECO stage keeps them, and keeps
  them with their point since (631b43d). The GDS was then streamed again
  and the sign-off run started at 08:38.

The fixes since run 11 that the run carries are listed in the following
table.

==============================================  =======  ======================================
fix                                             commit   class it addresses
==============================================  =======  ======================================
north pin channels blocked in global placement  820cd27  setup on the frame-buffer read nets
trunk delay chains packed beside their gates    98faa65  clock-trunk layers
38 ps hold uncertainty at SRAM clock pins       4ec03f7  hold at the SRAM input pins
ECO extraction in a session of its own          932c3d7  routing and DRC markers (lost patches)
outline fixed at 325.134 x 271.080 um           813f4c7  outline goal
reset ports' hold timed as in shift mode        813f4c7  shift-mode hold into the synchronizers
load-slew split of resistive nets               813f4c7  slew in u_record_out
registers moved off branch nets                 813f4c7  clock-pin slew
DEF paths split before streaming                813f4c7  M2 shapes missing from the GDS, LVS
scan chains by clock-gate branch                9b18f14  hold buffers on shift paths
==============================================  =======  ======================================

2. Placement, tree and global route
===================================

Synthesis, floorplan and placement repeat run 12 exactly at the fixed outline
(48.0% starting utilization, 156,241 placed cells, setup -29.7 ps and TNS
-305.5 ps on the placement estimate at SS). The tree stage moved 5 registers
off branch nets and packed all 297 trunk delay chains (largest move 5.67 um).

The scan order decided the tree stage's hold repair, on the same placement.
The tree stage was first run with the chains ordered by leaf alone, then
again with them ordered by branch:

================================  ===================  =================
figure after the tree stage       chains by leaf       chains by branch
================================  ===================  =================
scan links between gate branches  not counted          1,289
hold endpoints before repair      8,250                5,240
hold buffers, repair's message    17,006               5,042
hold buffers in the database      not counted          11,300
instances                         190,481              184,824
hold WNS, TNS at FF               -32.1 ps, -1,071 ps  -3.7 ps, -19.0 ps
setup WNS at SS                   +2.9 ps              -0.7 ps
================================  ===================  =================

The repair's closing message and the database disagree on the second run:
the database holds 11,300 cells named by the hold repair, which the hold
classes of ``make hold-classes`` count, where the message gives 5,042. The
instance count fell by 5,657 between the two runs, so the branch order saved
about a third of the tree stage's hold buffers. On run 11's placement the
same change had taken the instances after the tree from 183,922 to 179,092.

The longer chains cost routing: global route overflowed 143 times on M3 and
once on M6, where run 12's global route of the same placement had 1. Setup
at global route was -64.6 ps (TNS -1,247.8 ps), worst from
``g_bank[3].u_ring_bank.lim_data_valid_reg`` into a bank's clock-gate enable,
and hold -88.2 ps at FF before the route repair. No clock-trunk guide lies
below M6.

3. Setup probe: registers beside the frame buffers
==================================================

The frame-buffer paths are the plan's named risk: run 11 failed setup at SS
from B0's read data across the north row into the detect register, and run
12's global route from the shared write-data register into B0. An RTL variant
gave each buffer its own write-data register, loaded only for a write to it,
and a 256-bit read-capture register clocked only in the cycle its data
returns, with every read port at three cycles as before. It passed the
function bench (16 of 16 items, frame latency 1,156 cycles in the workload
run) and the size check (147,780 logic cells), and was taken to global route
beside run 13 in a build folder of its own:

==============  ====================  =======================  ======================================
stage           run 12                register variant         worst path of the variant
==============  ====================  =======================  ======================================
placed          -29.7 ps              -12.6 ps                 statistics front, not the frame store
after the tree  +3.8 ps               -2.8 ps                  automaton output into the detect front
global route    -60.0 ps, overflow 1  -115.5 ps, overflow 154  read capture into the detect compare
==============  ====================  =======================  ======================================

Every SRAM pin path had slack at global route (write data pins +79 to +470
ps, read data into the captures +284 to +466 ps), but the long wire moved
behind the new registers and stayed too long. The placer did not keep the
registers beside their buffers: B4's read captures lay in the hub near y 167
um, 80 um from B4, and the write registers of B1 and B2 were spread over
the die. The capture-to-detect path then held the long wire, the AND-OR and
the threshold compare in one cycle (-133 ps), and the ingest register to the
write registers of B3 and B4 missed by about 100 ps, 130 ps of it clock skew
between the ungated ingest register and the new gated branches. A variant
that also registers the detect port synthesized to 148,310 cells and passed
the bench, but was not taken through the flow. Registering all three ports
(four-cycle reads) came to 150,340 cells, over the size limit of 150,000.

The variants are not kept: at global route they are worse than the flow
without them. A register stage helps only with placement rules that hold each
register beside its buffer's pin channel and with the new gated branches
balanced against the ingest register, and neither has been written.

4. Incremental detailed route on a routed database
==================================================

A post-route ECO that sizes or adds cells needs the router to take the
changed nets alone. On run 11's final database, with 20 hold buffers added
and one driver upsized, global_route -start_incremental and -end_incremental
rerouted 41 nets with no overflow, and the whole round to the end of the
global route took 4 minutes and 7.7 GB (flow/scripts/eco_route.tcl). The
detailed route that followed, at 6 threads, ran pin access on every
instance (2 minutes, 8.9 GB), track assignment of all 1.5 million wires and
then its first pass over every box of the die: 10% of that pass after 2
minutes at 32 GB. It was stopped there, because run 13's route repair was
losing its memory to it. The installed router therefore does not route a
few nets alone on a routed database. An ECO round with new cells costs one
whole first pass, about 20 to 25 minutes and most of the machine's memory by
this measure, and the ECO stage still swaps threshold voltages only.

5. Route repair, detailed route and ECO
=======================================

The route repair added 5,237 hold buffers, split one net of 85 loads into 8
groups behind their own buffers for load slew, and left hold at -10.9 ps at
FF on the global-route estimate (RSZ-0064). The detailed route ended after 1
hour 4 minutes at 47.7 GB with one violation, an M2 spacing between
``net13975`` and B4's east edge at (292.374, 78.174) um, which 33 further
iterations did not remove. The ECO stage then swapped 734 cells to faster
threshold flavours in four rounds on the extracted design:

==============================  ==============  =============  ===============================
figure (flow's STA, extracted)  before the ECO  after the ECO  run 11 after the ECO
==============================  ==============  =============  ===============================
setup WNS at SS                 -81.0 ps        -2.0 ps        -76.0 ps before, -68.0 ps after
setup TNS at SS                 -1,285.3 ps     -2.0 ps        -123.7 ps
hold WNS at SS                  -14.0 ps        -14.0 ps       -6.2 ps
hold WNS at FF                  -15.3 ps        -15.3 ps       -28.5 ps
hold TNS                        -998.2 ps       -998.9 ps      \-
==============================  ==============  =============  ===============================

The worst setup path after the ECO is in the ring decoder of the detect
front (``u_detect_front.buf_address[0]_reg`` to ``pixel_ring[39]_reg``, -2.0
ps). No frame-buffer path is among the worst 20. Hold misses stay at SRAM
input pins, scan links and pixel input registers, the classes that the hold
repair left at the route repair. The hold buffers of the tree and the route
repair by class, at FF, are given in the following table (``make
hold-classes`` on run 13's databases).

====================  ==========  ============  ======================
class                 tree stage  route repair  run 11, tree and route
====================  ==========  ============  ======================
scan shift            2,214       851           6,312 and 3,062
SRAM input            2,849       1,744         2,456 and 130
port                  1,878       546           1,871 and 556
register to register  4,350       2,095         2,418 and 2,145
total                 11,300      5,237         13,057 and 5,893
====================  ==========  ============  ======================

Scan shift fell from 9,374 buffers to 3,065 with the chains ordered by
branch. The SRAM inputs took more: the 38 ps of extra hold uncertainty at
the SRAM clock pins in the route repair asked for 1,744 buffers there, and
the register-to-register class grew with the gated-to-gated paths of the
balanced tree. The clock tree at FF on the placement estimate spans 394 to
472 ps over the gated registers and 409 to 454 ps over the ungated ones, and
the SRAM clock pins 408 to 440 ps.

6. Sign-off
===========

The sign-off command ran on the final database from 08:38 and ended after
6,904 s (its own lines)::

   FAIL  rtl          6 of 7 items passed, 1447 s
           fail random: 1 differences from the RTL in 64 random runs of 20000 cycles: m_axis_tdata[41] in cycle 0
   FAIL  drc          3 of 4 items passed, 1467 s
           fail pending/*: nothing fails under the pending row brisk_pkf:drc: remove the row
   OPEN  electrical   7 of 13 items passed, 2949 s
           fail slew/func/SS: 59 pins over; worst u_frame_store.g_gate[0].u_gate.u_cell/GCLK 0.4894 ns (at most 0.32)
           fail slew/func/FF: 95 pins over; worst u_peak_queue.g_entry[22].entry[59]_reg/D 0.3638 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 2958 s
           fail setup/func/SS: -0.002023 ns (at least 0), u_detect_front.buf_address[0]_reg/QN to u_detect_front.pixel_ring[39]_reg/D; 1 of 70960 endpoints miss
           fail hold/func/SS: -0.014183 ns (at least 0), scan_in[9] to u_detect_front.g_history[16].entry[79]_reg/SI; 4 of 70953 endpoints miss
           fail hold/func/TT: -0.011021 ns (at least 0), u_ingest_front.acc_square[15]_reg/QN to g_bank[0].u_ring_bank.g_side[0].square_1[15]_reg/D; 69 of 70953 endpoints miss
           fail hold/func/FF: -0.015298 ns (at least 0), clip_ring[52]_reg/QN to u_clip_front.ring_1[10][2]_reg/D; 237 of 70953 endpoints miss
   PASS  macros       15 of 15 items passed, 4054 s
   PASS  ir           2 of 2 items passed, 4370 s
   FAIL  clocks       16 of 17 items passed, 5376 s
           fail pending/*: nothing fails under the pending row brisk_pkf:clocks: remove the row
   FAIL  sdc          21 of 22 items passed, 5377 s
           fail pending/*: nothing fails under the pending row brisk_pkf:sdc: remove the row
   OPEN  routing      5 of 6 items passed, 6879 s
           fail rules/Metal_Spacing/M2: 1 in build/signoff/brisk_pkf/routing/violations.txt: inst:u_frame_store.u_buffer_4.u_macro and net13975 at 292.380 78.183 um
   SIGNOFF FAIL brisk_pkf (not signed off): 20 passed; failed: rtl, drc, lvs, clocks, sdc; open: routing, slack, electrical

DRC, LVS, clocks and sdc failed only on their pending rows, which run 11's
misses had called for and which run 13 no longer needed. The clocks check
gives port skew of 24.3 ps at SS against 45.45 ps and a clock-pin slew of
53.4 ps at TT against 60 ps; the IR check 1.83% on VDD and 1.99% on VSS
against 2%; the power check 113.9 mW on the workload at TT.

Each remaining miss and its cause, as read from the reports:

=====================  ==================================================================  ==============================================================
miss                   cause                                                               fix for the next run (commit dfe7a35)
=====================  ==================================================================  ==============================================================
rtl random run         the queue entry's iteration field is four bits, the automaton       the RTL stores the three counted bits only and ties the
                       counts three; bit 47 of the push register had a constant input,     fourth
                       so synthesis tied it, while the RTL's register could start at 1
hold at FF, TT, SS     the route repair's margin held on its own estimate, but the         a second hold round on the legal placement and its routes
                       legalization of its 5,237 buffers moved 66,869 cells (up to
                       17.1 um) and the incremental route gave other wires: FF hold
                       went from the +10 ps margin to -10.87 ps on the same estimate.
                       All 237 FF endpoints had 150 ps or more of setup slack at SS
slew on gate outputs   global placement put four frame-buffer clock gates in the die's     the SRAM clock gates are placed beside their SRAM clock pins
                       north row, 8 to 177 um from their SRAM clock pin; 85 um of wire      before the tree; the enables had 288 ps or more of setup
                       behind an ICGx1 gave 0.489 ns                                        slack
slew on wide nets      two placement buffers each drive 56 and 92 loads; the split         the split's margin from 15% to 35%
                       passed them at under 272 ps on the estimate, extracted 0.33 to
                       0.36 ns
setup -2.0 ps          ring decoder path, left by the ECO's last round                      none specific
router violation       one M2 spacing at B4's east edge that 33 iterations kept            none specific
=====================  ==================================================================  ==============================================================
