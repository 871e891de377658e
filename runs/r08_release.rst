==================================================
Run 08: release run from a clean clone, first part
==================================================

``make signoff SIGNOFF_ARGS=--record`` (THREADS=14) started at 22:52 on a
clean clone of commit 1187c40, with build/ empty. The clone was brought
forward to commits 9a13d70, 5be62c6 and ea39ba5 before the stages that those
commits change had started (route repair, detailed route, ECO and global
route); the files that the finished stages read are unchanged in content
between 1187c40 and ea39ba5, apart from settings variables that only the
later stages read. The RTL is the frozen RTL of commit 73666c2.

The run did not reach sign-off in this session. The machine is slower than
the one of runs 01 to 07: synthesis took 8.5 minutes against 3, placement
73 against 38, so the whole flow takes 2.5 to 3 times as long. The record
gives the figures of the stages that ended, and the probes that changed the
flow on the way.

Placement
=========

.. image:: images/r08_place.png

The picture shows the placed cells (flow/scripts/image.tcl with
IMAGE_STAGE=4_place, scaled to 800 pixels and 16 grey levels with
ImageMagick).

=========================  ==============
figure                     value
=========================  ==============
synthesized cells          171,267 (41,096 um2)
scan flops, clock gates    36,903, 134
grid via stacks            26,539 VDD, 26,897 VSS
placed cells               172,987
SLVT share                 11.0%
utilization                48.9%
setup WNS, TNS at SS       -38.2 ps, -236.8 ps
=========================  ==============

The grid stage of commit 24c825b found a free track for every stack and no
unfed rail segment. The worst placed path runs in the ingest front's sum
tree (u_ingest_front.bank_2[13][0] to g_bank[3].square_partial[1][22]).

Probe: a second detailed route in one session
=============================================

The ECO stage of commit 24c825b repaired the routed design and routed it
again in a new session, which run 07 saw route every net from the guides.
OpenROAD's own flow calls the router a second time in the same session after
antenna repair, so the same was tried on the platform's small gcd design
(ORFS asap7/gcd, routed to 5_1_grt in /tmp): a first detailed route, 39 hold
buffers with repair_timing, the changed nets' wires destroyed, incremental
global route, and a second detailed route in the same session.

.. code-block:: text

   first route:   [INFO DRT-0078]   Complete 537 pins.
                  [INFO DRT-0184] Done with 1464 vertical wires in 1 frboxes and 917 horizontal wires
   second route:  [INFO DRT-0078]   Complete 553 pins.
                  [INFO DRT-0184] Done with 1601 vertical wires in 1 frboxes and 1017 horizontal wires

The second call ran pin access and track assignment on every net again. With
the guides of the unchanged nets cleared, it routed only the rest, but left
139 nets without any wire. A repair that adds cells after the detailed route
therefore costs a second full route (1 hour 41 minutes on the old machine).
Commit 9a13d70 moved that repair ahead of the route, onto the global-route
parasitics of the final trunk guides (flow/scripts/route_repair.tcl), and
left the ECO stage with threshold-voltage swaps only, which keep every wire:
the kit's LVT and SLVT abstracts differ only in their implant layers.

Probe: global-route layer adjustments
=====================================

The placed database of this run was global-routed twice in a probe
(flow/settings.tcl values, 10 congestion iterations), with 0.25 on every
layer and with more capacity held back on the pin-access layers:

=====  ================  ================  =====================================
layer  demand, 0.25      demand, layered   adjustment (layered)
=====  ================  ================  =====================================
M2     587,222           345,963           0.6
M3     803,620           638,250           0.45
M4     418,601           600,352           0.2
M5     220,661           381,440           0.15
M6     125,632           185,017           0.15
M7     47,056            60,557            0.15
=====  ================  ================  =====================================

The overflow fell from 714 to 528 (M3 from 327 to 451, M5 from 161 to 20)
for 0.5% more wire (1,606,371 against 1,599,112 um). Commit ea39ba5 takes the
layered values, ahead of this run's global route; whether they shorten the
detailed route is for this run's router to show.

Clock tree and global route
===========================

The clock tree stage (flow/scripts/cts.tcl) balanced 135 branches to a latest
mean of 622.1 ps at SS with 1,294 delay buffers behind the gates, and needed
13,429 hold buffers (2.1% of the cell area) at the placement estimate. Its
setup repair started from -242.3 ps at u_detect_front.g_held[7]'s gate
enable and ended at -115.3 ps at g_bank[0] side 1's ring-bank gate enable.
The global route used the layered adjustments of commit ea39ba5:

=========================  ===================  ===================
figure                     clock tree           global route
=========================  ===================  ===================
setup WNS at SS            -111.8 ps            -131.2 ps
setup TNS                  -967.2 ps            -3,615.9 ps
hold WNS at SS             -28.4 ps             -79.5 ps
hold WNS at FF             -22.1 ps             -66.2 ps
hold TNS                   -6,167.1 ps          -21,013.5 ps
instances                  200,718              200,718
overflow                   \-                   538 (M3 451)
=========================  ===================  ===================

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              828384        378458           45.69%             2 /  0 /  4
   M3             1697362        693941           40.88%             0 /  2 / 451
   M4             1873417        683984           36.51%             2 /  0 / 12
   M5             2303772        473849           20.57%             0 /  3 / 33
   M6             1305929        245815           18.82%             1 /  1 / 30
   M7             1287651         91673            7.12%             0 /  1 /  8

The trunk pass left 14 trunk guides below M6 longer than 1.0 um (first
clknet_leaf_6_clk on M2 and M3).

Route repair without setup
==========================

The first route repair (commit 5be62c6) repaired slew (162 buffers on 101
nets), then setup, then hold. Setup repair made the worst slack worse:

.. code-block:: text

       0* |   0 |    0 |   0 |  0 |   0 | +0.0% | -151.378 | -13718.1 | -4414.4 | 214 | g_bank\[0\]...u_clock_gate.u_cell/ENA
     603* |   7 |  332 | 138 | 10 |  65 | +0.0% | -336.909 | -12363.0 | -2176.3 | 214 | u_frame_store.u_buffer_4.u_macro/wd_in[202]
    final |   7 | 1469 | 138 | 10 | 110 | +0.0% | -261.967 | -11327.3 | -1360.5 |  39 | u_frame_store.u_buffer_4.u_macro/wd_in[202]

The frame buffers' data nets cross the crowded channels between the north
SRAMs, and each net that a move changed was routed again there. The stage was
stopped in its hold repair, and commit 17d3393 (3f42a38 on the frozen RTL,
the commit that this run went on with) leaves setup to the clock-tree and
ECO stages. The path was not traced further; the repaired nets' detours are
the likely cause, not a shown one.

Probe: balancing delay in front of the gates
============================================

The balancing chains of the clock-tree stage stood behind the clock gates,
so every gate was clocked 250 to 370 ps before the registers that drive its
enable, and gating checks were the worst setup paths. The clock-tree stage
ran again on this run's placed database with the chains in front of the
gates' clock inputs (commit 8d0ae49); nothing else changed:

=========================  ====================  ====================
figure at SS               chains behind gates   chains in front
=========================  ====================  ====================
setup WNS before repair    -242.3 ps             -160.3 ps
setup WNS after repair     -115.3 ps (36 ends)   -25.9 ps (8 ends)
setup WNS, stage end       -111.8 ps             -22.1 ps
setup TNS, stage end       -967.2 ps             -82.9 ps
hold WNS at FF, stage end  -22.1 ps              -22.9 ps
hold buffers               13,429                13,592
latest branch mean         622.1 ps              628.8 ps
=========================  ====================  ====================

The worst paths left in the probe are the core reset's paths into the ring-bank
gate enables, which commit 464ca93 takes off the reset tree. Neither change is
in run 08.

Probe: first detailed-route iteration on the layered global route
=================================================================

Run 08's global-route database (before any route repair) was detailed-routed
in a probe on 6 threads, beside run 09's placement, and stopped when the
machine's memory was full (43 GB for the router). Pin access and track
assignment took 9 minutes; the first iteration then reached:

.. code-block:: text

   [INFO DRT-0184] Done with 918723 vertical wires in 12 frboxes and 701844 horizontal wires in 10 frboxes.
       Completing 20% with 4421 violations.
       Completing 40% with 7422 violations.
       Completing 60% with 14531 violations.

60% of the first iteration took 37 minutes, so the whole iteration takes
about an hour on 6 threads. Run 06 ended its first iteration with 61,580
violations on the flat 0.25 adjustment; at the same rate this one ends near
24,000. The iteration was not finished, so the figure is an extrapolation,
and the later iterations were not reached.

Stop
====

The route repair of commit 3f42a38 ran from 01:54 and was stopped at 01:55 with
the whole run. Its detailed route would have taken an estimated 2.5 to 3.3
hours here (iteration 0 alone took 33 minutes on 10 threads of the old
machine) and the stages after it another 4 hours or more, while commits
464ca93 (clock-gate enables off the reset tree), 960dd70 (no stored constant
markers) and 8d0ae49 (balancing delay in front of the gates) make run 08's
clock-tree timing obsolete: its worst paths are the ones they remove. Run 09
starts the whole make signoff again from a clean clone of commit dbbd007,
which holds all of them. Run 08's figures above are the frozen RTL's; none of
them is a sign-off figure.
