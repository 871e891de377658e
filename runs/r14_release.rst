=============================================
Run 14: make signoff with the ECO route stage
=============================================

1. The run
==========

Run 14 is a whole ``make signoff SIGNOFF_ARGS=--record`` with THREADS=14 in
a clean clone of commit dfe7a35 under /var/cache, with an empty build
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
