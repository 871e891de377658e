=============================================
Run 14: make signoff with the ECO route stage
=============================================

1. The run
==========

Run 14 is a whole ``make signoff SIGNOFF_ARGS=--record`` with THREADS=14 in
a clean clone of commit dfe7a35, with an empty build
folder. It carries the fixes that run 13's sign-off called for (the record
of run 13, section 6):

=================================================  =======  ==============================
fix                                                commit   miss it addresses
=================================================  =======  ==============================
queue entry's iteration bit 3 tied, not stored     dfe7a35  rtl random-run difference
SRAM clock gates placed beside their clock pins    dfe7a35  0.489 ns slew on gate outputs
second hold round in the route repair              dfe7a35  hold drift after legalization
load-slew split at 35% margin (was 15%)            dfe7a35  slew on wide placement nets
ECO route stage (hold buffers, slew, reroute)      0203d82  last hold and slew misses
nets with router violations routed again           63850fb  the first route's one short
=================================================  =======  ==============================

The flow ran to the views of its first final database. The ECO stage's
extracted timing then showed a few hold misses left and the router's
report one short, so the run was stopped there, the clone was brought to
commit 63850fb, which adds the ECO route stage between the ECO stage and
the final stage, and ``make signoff`` was started again in the same clone.
The commits since dfe7a35 change the inputs of the earlier stages only in
comments (eco.tcl, route_repair.tcl) and in settings that only the ECO
route reads (settings.tcl), so those stages' databases were kept: their
dates were set in stage order, and make went on from the ECO route stage.

2. Placement to the first detailed route
========================================

The following table compares the stages' figures with run 13's (flow's
STA, SS for setup, FF for hold; placement and the tree on the placement
estimate, the global route and its repair on the global-route estimate).

=========================================  =====================  =====================
figure                                     run 13                 run 14
=========================================  =====================  =====================
placed cells, utilization                  156,241, 52.1% final   156,483, 49.1% placed
setup WNS at placement                     -29.7 ps               -17.3 ps
setup, hold WNS after the tree             -0.7 ps, -3.7 ps       +5.3 ps, -11.4 ps
hold buffers of the tree (RSZ message)     5,042                  7,746
instances after the tree                   184,824                179,630
global-route overflow                      144 (M3 143, M6 1)     143 (M3)
setup, hold WNS at global route            -64.6 ps, -88.2 ps     -47.3 ps, -31.9 ps
hold buffers of the route repair           5,237                  5,578 and 13
cells moved by the repair's legalization   66,869                 5,858
hold WNS at FF after the first round       -10.9 ps               +8.7 ps
hold WNS at FF after the repair            -10.9 ps               +10.0 ps
nets split for load slew                   1                      35
detailed route                             1 h 4 min, 47.7 GB     57 min, 47.7 GB
router violations                          1 (M2 spacing at B4)   1 (M3 short)
=========================================  =====================  =====================

The tree stage moved the four frame-buffer clock gates that global
placement had put in the north row beside their SRAM clock pins, by 83.9,
174.0, 69.2 and 9.5 um (build/flow/reports/cts_macro_gates.txt); the fifth
already lay within 5 um of its pin.

The route repair's first round left hold at +8.7 ps at FF on its own
estimate after legalization and the incremental route, where run 13's
first round had fallen to -10.9 ps. The legalization moved 5,858 cells
here against 66,869 in run 13; why run 13's moved so many more was not
found. The second round added 13 buffers and took hold at FF to +10.0 ps.

The detailed route ended with one violation, a short of ``_127732_`` on
M3 against the via keep-out's obstructions, from (5.076, 94.770) to
(5.094, 176.310) um: an 81.5 um wire along the keep-out's west side.

3. ECO stage
============

The threshold-voltage swaps on the extracted route (flow's STA):

==============================  ==============  =============
figure                          before the ECO  after the ECO
==============================  ==============  =============
setup WNS at SS                 -73.4 ps        +5.4 ps
setup TNS at SS                 -3,020.7 ps     0.0 ps
hold WNS at SS                  -5.9 ps         -5.9 ps
hold WNS at FF                  -2.8 ps         -2.8 ps
hold TNS                        -10.5 ps        -10.5 ps
==============================  ==============  =============

799 cells were swapped in three rounds. Hold after the route was within
6 ps of zero on a few endpoints, where run 13 had missed by 15.3 ps on 237.

4. ECO route
============

The ECO route stage (flow/scripts/eco_route.tcl) read the swapped database
with the ECO stage's parasitics. Before the route its edits were:

=============================================  ==============================
edit                                           count
=============================================  ==============================
hold buffers (BUFx2) in front of endpoints     24 in three rounds (21, 2, 1)
endpoints under the 2 ps margin afterwards     0
nets split into groups of 16 loads for slew    3
drivers given a stronger master for slew       28
slew pins left (driver has no stronger one)    1 (BUFx24 ``wire28315``)
nets with router violations taken again        1 (``_127732_``)
cells new, resized or moved                    80
nets changed, wires removed                    153, 101
=============================================  ==============================

The detailed route of the ECO route stage took 51.6 minutes at 14 threads
and peaked at 46.7 GB: it ran pin access and its first pass over the whole
die again (57 violations after the first pass, one after the second). The
short of ``_127732_`` came back at x = 5.868 um, again along the keep-out
from y = 94.770 to 176.310 um. ``_127732_`` is the output of the pixel
input register ``u_pixel_in.pin_data[127]``, the last pixel bit whose pin
lies south of the keep-out; which of its loads north of the keep-out pulls
the wire along it was not found in this run.

The flow's timing of the ECO-routed database, extracted in a session of its
own:

==============================  ===================  ==================
figure (flow's STA, extracted)  after the ECO swaps  after the ECO route
==============================  ===================  ==================
setup WNS at SS                 +5.4 ps              +5.4 ps
hold WNS at SS                  -5.9 ps              +3.3 ps
hold WNS at FF                  -2.8 ps              +2.1 ps
hold TNS                        -10.5 ps             0.0 ps
slew and capacitance violators  not reported         none
instances                       185,500              185,552
==============================  ===================  ==================

5. The short's cause, and the probe to global route
===================================================

The net ``_127732_`` on the ECO-routed database joins three pins: the QN of
``u_pixel_in.pin_data[127]_reg`` at (16.632, 91.800) um, south of the
keep-out, the inverter ``u_pixel_in._386_`` beside it, and the SI of
``u_pixel_in.pin_data[129]_reg`` at (4.266, 178.470) um, north of it. It is
a scan link: chain 0 takes the west strip of flops, and its order steps
from one side of the keep-out to the other. The global route gave the link
a guide on M3 from (5.70, 94.05) to (6.27, 177.84) um, through the
keep-out's obstruction on every layer from (0, 94.77) to (65.016, 176.31)
um, about 146 gcells of 0.57 um: these are the 143 M3 overflows of runs 13
and 14, which run 12, with the chains ordered by leaf, did not have. The
detailed router followed the guide twice.

Commit beb4652 gives every scan link that spans the keep-out from south
to north, or back, within its x range two buffers beside the keep-out's
east corners, 2 um outside it, so that each of the three nets stays clear
of it (flow/scripts/scan_chains.tcl). On run 14's placement the tree stage
and the global route were run again with it (probe in its own clone, 8
threads):

=====================================  ==================  ==================
figure (global route)                  run 14              probe, beb4652
=====================================  ==================  ==================
scan links around the keep-out         0                   4 (all in chain 0)
overflow on M3                         143                 0
total overflow                         143                 0
setup WNS at SS (estimate)             -47.3 ps            -82.7 ps
hold WNS at FF before the repair       -31.9 ps            -29.3 ps
=====================================  ==================  ==================

The setup figure moved to another path: the probe's worst is the frame
buffers' write data into B4 (``u_frame_store.macro_wdata[208]_reg``), the
plan's named risk, where run 14's was in the integrator. Run 14's route
repair, route and ECO swaps took -47.3 ps at global route to +5.4 ps; the
probe was not taken further in this run.

6. Sign-off
===========

The sign-off command started on the final database at about 16:22. The
checks that had ended by this record's commit (the tool's lines)::

   PASS  rtl          7 of 7 items passed, 1122 s
   PASS  gatesim      24 of 24 items passed, 1297 s
   PASS  drc          3 of 3 items passed, 1514 s
   PASS  lvs          7 of 7 items passed, 2080 s
   PASS  electrical   13 of 13 items passed, 3170 s
   FAIL  slack        34 of 36 items passed, 3179 s
           fail hold/func/SS: -0.00219 ns (at least 0), scan_in[3] to u_detect_front.u_array.out_iteration[117]_reg/SI; 1 of 70953 endpoints miss, by 0.00219 ns in all
           fail hold/shift/SS: -0.00219 ns (at least 0), scan_in[3] to u_detect_front.u_array.out_iteration[117]_reg/SI; 1 of 70955 endpoints miss, by 0.00219 ns in all

Lock, size, design, structure, bench, coverage, equivalence, mutants, grid,
placement, macros, crossings, parasitics, corners and power passed as well.
Sign-off's worst slacks by corner, from its timing tables:

======  ===================  ==========================================
corner  setup WNS            hold WNS
======  ===================  ==========================================
SS      +5.4 ps              -2.2 ps (scan_in[3] into a scan input)
TT      +163.3 ps            +1.4 ps (the same endpoint)
FF      +223.1 ps            +2.1 ps
======  ===================  ==========================================

The one hold miss is a port path that the flow's timing of the same
database gave +3.3 ps at SS, so the ECO route's 2 ps margin was too small
for port paths by about 5.5 ps. The worst slew is 0.312 ns at SS on the
output of the fifth frame-buffer clock gate, the one already within 5 um
of its SRAM and not moved.

Later the IR check failed (its own lines)::

   FAIL  ir           1 of 2 items passed, 5227 s
           fail drop/VDD: 2.3434 % (at most 2), 16.4 mV at u_sequencer.g_frame[3].u_detect_gate.u_cell (257.472, 85.05)

Run 13 had 1.83% on VDD and 1.99% on VSS on the same grid; the cause of
the rise was not looked into in this run. The project's rule report
(scripts/final_rules.sh) on the final database gives 155 clock-trunk shapes
below M6 beyond pin access (run 13: 1,424), the first on
``clknet_leaf_29_clk``, and clock insertion at SS of 459.3, 519.0 and 605.7
ps (minimum, mean, maximum) with a spread of 146.4 ps, within the plan's
budget of a 600 ps mean and a 170 ps spread (run 13: 677.5 ps mean).

The verdict came after 7,877 s::

   OPEN  routing      5 of 6 items passed, 7853 s
           fail rules/Short/M3: 1 in build/signoff/brisk_pkf/routing/violations.txt: _127732_ and obstruction: ...
   SIGNOFF FAIL brisk_pkf (not signed off): 25 passed; failed: ir, slack; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clocks, sdc, exceptions, constrained and goals passed. The project's own
scripts: scan shift, reset simulation and the gate-level bad inputs pass;
the rule report fails on the 155 trunk shapes, and its bad-input run on
the low-trunk-wire case that cannot show while that item fails. The power
check gave 108.5 mW on the workload at TT (run 13: 113.9 mW), and
runs/signoff.csv holds the run's figures (written by signoff --record).
