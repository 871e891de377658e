====================================================================
Run 16: make signoff with the keep-out detours and the rail-end grid
====================================================================

1. The run
==========

Run 16 is a whole flow (``make -C flow final`` with THREADS=14) in a clean
clone of commit 9b40537, with an empty build folder, on a
new machine of the same kind. It carries the fixes that run 14's sign-off
called for (the record of run 14, sections 5 and 6):

=================================================  =======  ==================================
fix                                                commit   miss it addresses
=================================================  =======  ==================================
scan links around the via keep-out's corners       beb4652  run 14's M3 short and 143 overflows
rails tied to every strap near their ends          9b40537  run 14's 2.34% static drop on VDD
port-path hold margin in the ECO route (8, 10 ps)  9b40537  run 14's -2.2 ps at SS from scan_in[3]
setup round in the ECO route                       6e56a11  run 16's -3.8 ps at SS after the ECO
every net routed again in the ECO route            7267432  DRT-1231 in the first ECO route
=================================================  =======  ==================================

Run 16 was run 15's probe (section 5 of run 14's record) carried to the
end. The flow ran from synthesis to the ECO route's detailed route on
9b40537. The ECO stage's extracted timing then showed setup missed by
3.8 ps at SS (section 3), which the ECO route's edits could not mend, so
the ECO route was stopped in its detailed route, the clone was brought to
commit 6e56a11, which adds a setup round to the ECO route stage, and the
flow was started again from the ECO route. Commit 6e56a11 changes the
inputs of the earlier stages only in settings that the ECO route alone
reads (settings.tcl), so their databases were kept: their dates were set
in stage order, and make went on from the ECO route stage. That ECO route
stopped in its detailed route (section 5); the clone was brought to commit
7267432 in the same way, and make went on from the ECO route stage again.
The commits between 9b40537 and 7267432 change only the ECO route stage,
its settings and documents.

The placement is the same as run 14's (utilization 49.1%, setup WNS at
SS -17.3 ps on the placement estimate): synthesis, the floorplan and
placement repeat exactly at 14 threads, and the grid's new stacks do not
move cells.

2. Grid
=======

The grid stage now ties each rail to every strap of its net within
16.2 um of either end, where a rail is fed from one side only; run 14's
drop peak (2.34% on VDD at (257.472, 85.05) um) lay 1.3 um from the end
of a rail at B4's halo. The stage's report
(build/flow/reports/pdn_stacks.txt)::

   VDD     27067 stacks      0 places without a free track    0 rail segments unfed
   VSS     27764 stacks      0 places without a free track    0 rail segments unfed

3. Placement to the first detailed route
========================================

The following table compares the stages' figures with run 14's (flow's
STA, SS for setup, FF for hold; the tree on the placement estimate, the
global route and its repair on the global-route estimate).

=========================================  =====================  =====================
figure                                     run 14                 run 16
=========================================  =====================  =====================
placed cells, utilization                  156,483, 49.1% placed  the same
setup WNS at placement                     -17.3 ps               -17.3 ps
setup, hold WNS after the tree             +5.3 ps, -11.4 ps      +5.3 ps, -2.2 ps
hold buffers of the tree (RSZ message)     7,746                  9,010
instances after the tree                   179,630                181,308
scan links around the keep-out             0                      4 (chain 0)
global-route overflow                      143 (M3)               1 (M2)
setup, hold WNS at global route            -47.3 ps, -31.9 ps     -83.9 ps, -30.1 ps
hold buffers of the route repair           5,578 and 13           4,558 and 9
cells new, resized or moved by the repair  5,858 moved            4,842
setup WNS after the repair                 not recorded           -65.0 ps
hold WNS at FF after the repair            +10.0 ps               +10.0 ps
nets split for load slew                   35                     40
detailed route                             57 min, 47.7 GB        54.7 min, 47.8 GB
router violations                          1 (M3 short)           0
=========================================  =====================  =====================

The route repair's worst setup path after the repair is a ring bank's
accumulate path, from ``g_bank[0].u_ring_bank.g_side[0].select_read_2_reg``
through a BUFx5 of 37 loads (``place16103``) into ``running_word[62]``.

4. ECO stage
============

The threshold-voltage swaps on the extracted route (flow's STA,
build/flow/reports/5_4_eco_before.txt and 5_4_eco_after.txt):

==============================  ==============  =============
figure                          before the ECO  after the ECO
==============================  ==============  =============
setup WNS at SS                 -78.9 ps        -3.8 ps
setup TNS at SS                 -2,786.5 ps     -5.5 ps
hold WNS at SS                  -3.3 ps         -3.3 ps
hold WNS at FF                  -8.6 ps         -8.6 ps
hold TNS                        -61.2 ps        -61.2 ps
==============================  ==============  =============

474 cells were swapped. The worst path left, from the same
``select_read_2_reg`` through ``place16103`` into ``running_word[31]``, is
SLVT from its launch flop to its last gate, so no swap was left on it; its
largest stage delays are the BUFx5 of 37 loads (77.5 ps) and the OA222
behind it (89.7 ps). Commit 6e56a11 gives the ECO route a setup round for
such paths: the slowest stage of each path under 5 ps at SS gets the next
stronger master of its function, and the endpoint flop, if LVT, its SLVT
twin where its hold slack allows.

5. ECO route
============

First attempt (commit 6e56a11). The stage's edits before its route
(build/flow/reports/5_5_eco_route_changes.txt)::

   setup round 1: 3 endpoints under 5.0 ps at SS, 1 cells resized or swapped
   setup round 2: 0 endpoints under 5.0 ps at SS, 0 cells resized or swapped
   setup: 1 cells given a stronger master, 0 endpoint flops to SLVT; endpoints still under the margin: 0
   hold round 1: 75 endpoints under 2.0 ps (8.0 ps from ports), 75 buffers added, 0 left for setup
   hold round 2: 15 endpoints under 2.0 ps (8.0 ps from ports), 15 buffers added, 0 left for setup
   hold round 3: 9 endpoints under 2.0 ps (8.0 ps from ports), 9 buffers added, 0 left for setup
   hold round 4: 2 endpoints under 2.0 ps (8.0 ps from ports), 2 buffers added, 0 left for setup
   hold round 5: 0 endpoints under 2.0 ps (8.0 ps from ports), 0 buffers added, 0 left for setup
   hold buffers: 101; endpoints still under the margin: 0
   slew: 1 nets split into groups of 16 loads
   slew: 22 drivers given a stronger master
   cells new, resized or moved: 136
   nets changed: 255, wires removed: 142

Its detailed route stopped in the second optimization pass, about 50
minutes in, with 32 violations left::

   [ERROR DRT-1231] Pin u_peak_queue.g_entry\[8\].entry\[7\]_reg/SI does not have access point

The pin's net ``_121089_`` (a scan link from ``g_entry[8].entry[39]_reg``)
had kept its wire: no edit touched it. Commit d6cbf40 took the nets of
every cell within 3 um east or west and one row north or south of a
changed cell as well; a probe of the stage up to its route
(ECO_ROUTE_DRY=1, with the net's wire printed) showed 3,933 such cells and
7,177 nets, but ``_121089_`` still with its wire, so its flop lies beyond
every changed cell's neighbours and the cause is not a neighbour's edit.
Commit 7267432 therefore removes every net's wire and keeps the guides, so
that the router finds access points for every pin again, at about the
first route's time. Since a new route of every net moves the slack by a
few ps against the first route, the same commit sets the stage's margins
to 10 ps for setup, 5 ps for hold and 10 ps for hold from ports (first
attempt: 5, 2 and 8 ps).

Second attempt (commit 7267432)::

   setup round 1: 7 endpoints under 10.0 ps at SS, 2 cells resized or swapped
   setup round 2: 5 endpoints under 10.0 ps at SS, 3 cells resized or swapped
   setup round 3: 2 endpoints under 10.0 ps at SS, 1 cells resized or swapped
   setup round 4: 1 endpoints under 10.0 ps at SS, 0 cells resized or swapped
   setup: 6 cells given a stronger master, 0 endpoint flops to SLVT; endpoints still under the margin: 1
   hold round 1: 201 endpoints under 5.0 ps (10.0 ps from ports), 201 buffers added, 0 left for setup
   hold round 2: 30 endpoints under 5.0 ps (10.0 ps from ports), 30 buffers added, 0 left for setup
   hold round 3: 16 endpoints under 5.0 ps (10.0 ps from ports), 16 buffers added, 0 left for setup
   hold round 4: 10 endpoints under 5.0 ps (10.0 ps from ports), 10 buffers added, 0 left for setup
   hold round 5: 0 endpoints under 5.0 ps (10.0 ps from ports), 0 buffers added, 0 left for setup
   hold buffers: 257; endpoints still under the margin: 0
   slew: 1 nets split into groups of 16 loads
   slew: 22 drivers given a stronger master
   cells beside the changed cells: 7503, their nets: 12753
   every net is routed again from its guide: 179746 nets
   cells new, resized or moved: 295
   nets changed: 179746, wires removed: 179473

The route of every net took 50.2 minutes at 14 threads and peaked at
46.7 GB; it ended with no violation (42,208, 5,236, 3,178, 51 and 0 after
its five passes).
The flow's timing of the ECO-routed database, extracted in a session of its
own (build/flow/reports/5_5_eco_route_after.txt), against the ECO stage's:

==============================  ===================  ==================
figure (flow's STA, extracted)  after the ECO swaps  after the ECO route
==============================  ===================  ==================
setup WNS at SS                 -3.8 ps              +6.3 ps
setup TNS at SS                 -5.5 ps              0.0 ps
hold WNS at SS                  -3.3 ps              +10.7 ps
hold WNS at FF                  -8.6 ps              +2.4 ps
hold TNS                        -61.2 ps             0.0 ps
instances                       186,157              186,426
==============================  ===================  ==================

6. Final database
=================

The final stage (fill, netlist, SPEF, SDC, GDS and the database's views)
ran on the ECO-routed database; the final database holds 1,426,057
instances with fill. The units of the final layout, drawn by
flow/scripts/region_image.py (``make region-image``, generated):

.. image:: images/r16_regions.png

The clock trunk on M6 and M7 is drawn in images/r16_trunk.png by the same
script.

7. Own scripts
==============

The rule report (scripts/final_rules.sh) on the final database, its own
lines::

   FAIL clock_trunk_layers 2677 trunk nets, 0 unrouted, 20530 shapes below M6 within 1.0 um of a pin, 209 beyond, first clknet_leaf_31_clk M5 wire 0.128 um at 212.688 148.420
   PASS padding            56821 padded cells of 230 masters, 0 with a neighbour within 1 site
   PASS reserved_tracks    2329 reserved tracks on M6 and M7, 0 without blockage, 0 of 70488 net and 0 of 328986 supply shapes on them
   PASS slvt_share         8.9% SLVT, 15852 of 177496 cells without taps, fill and decap, at most 35%
   PASS utilization        51.7% of 87494.6 um2 core, 28009.3 um2 cells and 17242.1 um2 macros, 48% set at the start

Clock insertion at SS (min, mean, max) is 460.7, 543.9 and 605.8 ps at
the 34,201 register pins (spread 145.1 ps), and 502.0, 515.7 and 543.1 ps
at the 22 SRAM clock pins; the mean is within the plan's 600 ps budget and
the spread within its 170 ps (run 14: 519.0 ps mean, 146.4 ps spread).

The 209 trunk shapes below M6 beyond pin access (run 14: 155) were read
from the report's list, which holds the first 200 (build/final_rules/
final_rules_SS.txt); the 9 others were not read. The 200 lie on 36 of the
2,677 trunk nets, 42 of them on ``clknet_leaf_24_clk``. By layer: 158 on
M5 (101 vias, 52 wires, 5 patches), 20 on M3, 18 on M4 and 4 on M2; by
length, 164 under 0.2 um (vias, patches and M5 jogs between M6 segments),
7 from 0.2 to 0.5 um and 29 from 1.0 to 1.9 um (M2 to M4 wires just beyond
the 1.0 um pin reach, longest 1.872 um on M4 of ``clknet_leaf_49_clk``).
None of the 200 is a trunk run on a low layer; the detailed router makes
them where it changes track or reaches a pin. The item stays open in
signoff/pending.

8. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` (THREADS=14) started at about
00:26 on the final database, at commit 0007b42, which takes run 14's
slack, ir and routing rows off signoff/pending, since a row whose check
passes fails the verdict; the flow step found every stage current. The
verdict came after about 6,400 s. The lock check was not applicable,
because no locked copy of the limits stood beside the run's checkout, so
nothing was compared (its line is left out below). The tool's lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 48 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    7 of 7 items passed, 94 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  placement    4 of 4 items passed, 275 s
   PASS  crossings    8 of 8 items passed, 429 s
   PASS  mutants      3 of 3 items passed, 504 s
   PASS  grid         7 of 7 items passed, 899 s
   PASS  lvs          7 of 7 items passed, 1106 s
   PASS  gatesim      24 of 24 items passed, 1261 s
   PASS  rtl          7 of 7 items passed, 1300 s
   PASS  drc          3 of 3 items passed, 1504 s
   PASS  power        4 of 4 items passed, 2711 s
   PASS  electrical   13 of 13 items passed, 3339 s
   PASS  parasitics   3 of 3 items passed, 3342 s
   PASS  slack        36 of 36 items passed, 3348 s
   PASS  corners      11 of 11 items passed, 3348 s
   PASS  exceptions   3 of 3 items passed, 5414 s
   PASS  constrained  19 of 19 items passed, 5414 s
   PASS  clocks       16 of 16 items passed, 5415 s
   PASS  sdc          21 of 21 items passed, 5415 s
   PASS  ir           2 of 2 items passed, 5709 s
   PASS  macros       15 of 15 items passed, 5976 s
   PASS  routing      6 of 6 items passed, 6398 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS brisk_pkf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run's figures are in runs/signoff.csv (written by signoff --record):
power on the workload 109.6 mW at TT (run 14: 108.5 mW), wire length
1,490,400 um, 142,150 timed endpoints, setup slack 6.3 ps and hold slack
2.4 ps.

The lock check had nothing to compare in this clone, which has no copy of
the locked files beside it; the configuration includes the project's copy
of the locked limits, so their bars were applied.

Sign-off's worst slacks by mode and corner (its timing reports,
build/signoff/brisk_pkf/timing):

======  ======  ============  =========
mode    corner  setup WNS     hold WNS
======  ======  ============  =========
func    SS      +6.3 ps       +10.7 ps
func    TT      +134.9 ps     +7.2 ps
func    FF      +196.1 ps     +2.4 ps
shift   SS      +5,155.6 ps   +10.7 ps
shift   TT      +5,349.6 ps   +7.2 ps
shift   FF      +5,459.8 ps   +2.4 ps
======  ======  ============  =========

Setup at SS and hold at FF equal the flow's extracted timing of the ECO
route (+6.3 and +2.4 ps). The worst slew is 0.314 ns at SS against 0.32
ns (``g_bank[3].u_ring_bank._1388_/A``). The static drop is 1.45% on VDD
and 1.45% on VSS (worst 10.1 mV; run 14: 2.34% on VDD), so the rail-end
stacks took the peak under the 2% limit.

Beside the sign-off, the project's own scripts on the final database and
netlist: scan shift (scripts/scan_shift_sim.sh), the reset simulation and
the gate-level bad inputs pass; the rule report fails on the trunk shapes
(section 7), and its bad-input run shows six of its seven cases failing
as they should, while the low-trunk-wire case cannot show a failure as
long as the item already fails on the database.
