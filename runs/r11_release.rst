=====================================================
Run 11: release run on the RTL after the stats change
=====================================================

``make signoff SIGNOFF_ARGS=--record`` (THREADS=14) started at 20:24 on a
clean clone of commit f609b70, with build/ empty. It holds everything of
run 10, the ECO stage's own swap loop (c340bd8) and the statistics fronts'
registered bank mask (9356def). Run 10's databases were lost with the
machine. Synthesis took 3 minutes, placement 27, the clock-tree stage 12,
global route 8 and the route repair 83.

Synthesis to route repair
=========================

Figures at SS, from the stage summaries:

=========================  ==============  ==============
figure                     run 10          run 11
=========================  ==============  ==============
synthesized cells          154,637         154,138
placed cells               156,424         155,041
SLVT share, placed         11.2%           9.9%
utilization, placed        48.8%           48.8%
setup WNS, placed          -18.5 ps        -77.7 ps
setup TNS, placed          -57.8 ps        -1,849.1 ps
setup WNS, clock tree      -9.6 ps         +1.4 ps
hold WNS at FF, tree       +0.4 ps         -0.02 ps
hold buffers, tree         12,442          13,057
global-route overflow      9               177 (M3 143)
setup WNS, global route    -396.3 ps       -248.3 ps
hold WNS at FF, g. route   -138.1 ps       -89.5 ps
hold buffers, route rep.   4,735           5,893
setup WNS after repair     -277.5 ps       -124.6 ps
hold WNS at FF after rep.  +5.1 ps         -16.8 ps
=========================  ==============  ==============

The worst placed paths run from the ingest row word (ingest_word_5) through
the ring decoder to ingest_ring_6, 19 cells deep (-77.7 ps). The tree stage's
repair met setup. The clock-tree stage balanced 298 branches in three passes
with 2,654 delay buffers in front of the gates (latest branch mean 609.2 ps)
and 165 in front of the SRAM clock pins.

From the global route on, the worst paths are again the frame-buffer read
nets, this time from B0 and B1 to read muxes that the placer put in the B2
and B3 channel:

.. code-block:: text

   Startpoint: u_frame_store.u_buffer_0.u_macro
   Endpoint: u_frame_store.detect_data[189]_reg
     3   89.30   46.12  239.80  846.47 v u_frame_store.u_buffer_0.u_macro/rd_out[189]
     1    0.70   22.74  629.54 1476.01 v u_frame_store._2518_/Y (AO222x2_ASAP7_75t_L)
                               -124.62   slack (VIOLATED)

The global route's trunk check found 256 guides of balancing-chain nets
below M6 longer than 1 um, which the rule report will count again after
the detailed route.

Probes on run 11's databases
============================

Two flow changes for the next run were judged on run 11's databases while
the run went on. Neither is in run 11 itself.

North pin channels (commit 820cd27). A read mux of the frame store takes
one bit from each of the five buffers, and wirelength alone puts it level
with the north row's pins, which only the pin channels offer. Run 11's
placer put all three readers' muxes in the B2 and B3 channel, run 10's in
the B0 and B1 channel, and either way the other pair's read nets cross the
B1 and B2 bodies on M6. A hard placement blockage over both north channels
during global placement only, taken off before repair and legalization,
moves the muxes and the reader registers into the hub band. Global route
from run 11's power-grid database, ten congestion iterations, SS, ideal
clocks:

=====================================  ==============  ==============
figure                                 run 11 placed   with blockage
=====================================  ==============  ==============
read-net loads in north channels       2,042           0
read-net length, mean                  106.7 um        89.1 um
read-net length, worst                 538.1 um        208.6 um
worst slack through a read net         -179.0 ps       +346.3 ps
overflow (M4, M5, M6)                  1, 1, 10        0, 0, 0
setup WNS at SS                        -179.0 ps       -52.0 ps
setup TNS at SS                        -2,630.1 ps     -765.4 ps
setup WNS, placement estimate          -77.7 ps        -29.7 ps
=====================================  ==============  ==============

Total wirelength rose by 1.7% and placed HPWL by 7.7%. The worst paths left
are the ring decoder's. Keeping the blockage through legalization failed:
479 repair buffers could not be placed (DPL-0036), and with a larger
displacement 1,248 end caps in the channel rows failed the placement check.

Trunk delay chains (commit 98faa65). The balancing chains in front of the
gates are trunk nets, but the legalizer scatters their buffers over several
rows, so the router joins them on M3 to M5. The clock stage now packs each
trunk chain and its gate into one row segment clear of fixed cells and of
the supply stacks that a gate's M2 pins may not cover (the legalizer's
blocked-layer check), makes them FIRM and lets the legalizer move the other
cells off them. On run 11's placement after the tree and the balancing:

=========================================  ==============  ==============
figure                                     legalizer only  packed
=========================================  ==============  ==============
trunk chains packed                        \-              297 of 297
chain nets with pins over 0.9 um apart     1,900           0
widest pin gap on a chain net              19.3 um         0.3 um
largest move of a gate                     \-              2.7 um
legalizer's largest displacement           \-              7.9 um
=========================================  ==============  ==============

A first version that packed into free space only reached 98 of 297 chains
within 25 um, and one that ignored the supply stacks failed the placement
check on 49 gates. Whether the router then keeps every chain net within pin
access is known only after a detailed route.

Ring decoder. The decoder's eight conditional increments per pixel were
rewritten as a balanced sum and proved equal to the RTL (ABC's cec on both
AIGs; a deliberately wrong copy failed it). Mapped alone at SS on the LVT
cells, the longest path went from 869.3 to 877.7 ps, so the change was not
kept.

Detailed route, ECO and finish
==============================

The detailed route started at 22:41 and ended with no violation after 1 hour
1 minute (peak 47.1 GB). The ECO stage read the extracted design at SS and FF
and swapped 716 cells in four rounds:

=========================  ==============  ==============
figure                     before ECO      after ECO
=========================  ==============  ==============
setup WNS at SS            -76.0 ps        -68.0 ps
setup TNS                  -1,689.4 ps     -123.7 ps
hold WNS at SS             -6.2 ps         -6.2 ps
hold WNS at FF             -28.5 ps        -28.5 ps
=========================  ==============  ==============

The flow step of make signoff passed after 12,641 s.

.. image:: images/r11_final.png

Sign-off and the own scripts
============================

Sign-off's lines, as printed (items shortened):

.. code-block:: text

   PASS  lock, size, structure, design, bench, placement, coverage, equiv,
         mutants, gatesim, crossings, grid, power, parasitics, corners
   OPEN  electrical   slew/*/*: 50 pins over; worst u_record_out.g_slot[2].slot_error_reg/D 0.4452 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.06804 ns, u_buffer_0.u_macro/rd_out[189] to detect_data[189]_reg/D; 3 endpoints
                      hold/func/FF: -0.028486 ns, macro_write[1]_reg/QN to u_buffer_1.u_macro/we_in; 786 endpoints
                      hold/shift/SS: -0.069634 ns, rst_n to u_core_reset.capture_reg/D; 8 endpoints
   OPEN  clocks       port_skew/func/SS/clk: 0.047416 ns (at most 0.04545), u_pixel_in.pin_sof_reg/CLK
                      slew/func/TT: 79.992 ps (at most 60), u_detect_front.thr_set_reg/CLK
   OPEN  sdc          input_delay/func, output_delay/func: scan ports, no [[timing.port]] gives a budget
   OPEN  drc          V1.M2.EN.2 56973, M3.S.6 3479, M2.S.6 543, V1.S.3 27; gds/wires: 24 shapes missing
   FAIL  lvs          gds/wires: 24 wires, vias or pins of the database are missing from the GDS
   FAIL  rtl, exceptions, constrained, ir, macros: only "nothing fails under the pending row"

The rtl, exceptions, constrained, IR and macros checks pass on the layout;
they failed only on pending rows that had nothing left under them, which are
removed now. The rtl check compared with scan_en at 0 and left 217 of 107,954
compare points to 20,000 random cycles.

The own scripts:

.. code-block:: text

   FAIL clock_trunk_layers 2741 trunk nets, 0 unrouted, 42459 shapes below M6 within 1.0 um of a pin, 5499 beyond
   PASS padding, reserved_tracks, slvt_share (9.1%), utilization (51.8%), clock_skew (SS skew 162.6 ps)
   PASS scan_shift (1776 s)
   PASS reset_xsim (42 s)
   MISS final_rules_trunk_low_wire: clock_trunk_layers already fails on this database

The make process of this run was terminated by mistake at 01:18, during the
sign-off step, by a command meant for run 12. scripts/signoff.sh, the
sign-off command and the own scripts kept running to their end, and their
output is the one above.

The DRC markers are new since run 06, which had one. They lie all over the
core in the windows the deck ran on, and the 24 missing M2 shapes fail LVS's
trace too. Neither cause has been found. The worst hold misses are SRAM
input pins at FF, which the route repair had met on the global-route
estimate; commit 4ec03f7 gives their clock pins a larger hold uncertainty in
that repair. The shift-mode hold misses are the reset inputs into their
synchronizers, which the flow's functional-mode repair does not see.

Run 12
======

Run 12 is a clean clone of commit 98faa65 (north-channel blockage and packed
trunk chains) taken to the route repair beside run 11. Its detailed route was
started while run 11's sign-off ran and was ended by the machine's memory
limit (the kernel's out-of-memory killer, as set up for it), so it has no
route.

=========================  ==============  ==============
figure                     run 11          run 12
=========================  ==============  ==============
setup WNS, placed          -77.7 ps        -29.7 ps
setup TNS, placed          -1,849.1 ps     -305.5 ps
setup WNS, clock tree      +1.4 ps         +3.8 ps
hold WNS at FF, tree       -0.02 ps        -34.2 ps
hold buffers, tree         13,057          16,993
trunk chains packed        \-              297 of 297 (largest move 5.7 um)
global-route overflow      177             1 (M6)
trunk guides below M6      256             0
setup WNS, global route    -248.3 ps       -60.0 ps
setup TNS, global route    -4,526.9 ps     -1,700.9 ps
setup WNS after repair     -124.6 ps       -72.4 ps
hold WNS at FF after rep.  -16.8 ps        +9.3 ps
hold buffers, route rep.   5,893           5,635
=========================  ==============  ==============

Run 12's worst setup paths at global route are the write data into B0
(macro_wdata to u_buffer_0, -60.0 ps) and the detect front's extraction
counters. Its tree-stage hold repair stopped at -36.0 ps (RSZ-0064, on a
scan path from a gated bank branch into the ungated tree); the route repair
then met hold on the estimate.

Verdict
=======

.. code-block:: text

   SIGNOFF FAIL brisk_pkf (not signed off): 15 passed; failed: rtl, macros, ir,
   lvs, constrained, exceptions, goals, record; open: routing, drc, slack,
   clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels,
   faults

IR drop passed at 1.45% on VDD and 1.31% on VSS (static, SRAM power
estimated), and power on the workload was 110.5 mW at TT. The routing check
found Min_Area markers on M2 to M6 (45,969 on M2) and Corner_Spacing markers
on M2 to M7 (11,332 on M3), with the note that no wire has a patch because
extract_parasitics drops them. The ECO stage extracts and then saves its
database in one session, so the router's patches were lost there; they are
the likely cause of the deck's V1 enclosure and corner markers as well.
The ECO stage now extracts in a session of its own.

The script's own closing line was not written, since the shell around it
ended with the make process. From the step logs: flow PASS, signoff FAIL,
final_rules FAIL, final_rules_bad_inputs FAIL, scan_shift PASS, reset_xsim
PASS, gate_bad_inputs PASS, which is 4 passed, 3 failed.
