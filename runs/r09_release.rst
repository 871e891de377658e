==========================================
Run 09: release run on the new RTL, begun
==========================================

``make signoff SIGNOFF_ARGS=--record`` (THREADS=14) started at 01:55 on a
clean clone of commit dbbd007, with build/ empty. It holds the two RTL changes
after the freeze (464ca93, 960dd70), the balancing delay in front of the clock
gates (8d0ae49), the route repair without setup (17d3393) and the layered
global-route adjustments (ea39ba5). The run continues from its saved stage
databases; this record gives the stages that have ended.

Synthesis and placement
=======================

Synthesis ended at 02:05 and placement at 03:40; the placement stage took 87
minutes beside a detailed-route probe and a size study on the same machine.

=========================  ==============  ==============
figure                     run 08          run 09
=========================  ==============  ==============
synthesized cells          171,267         171,078
scan flops                 36,903          36,880
grid via stacks, VDD       26,539          26,575
placed cells               172,987         173,371
SLVT share                 11.0%           10.9%
utilization                48.9%           48.9%
setup WNS at SS            -38.2 ps        -53.0 ps
setup TNS at SS            -236.8 ps       -946.3 ps
=========================  ==============  ==============

The stored markers that are gone account for 23 fewer flops. The worst placed paths end in the
clip front's sum-of-squares trees, where run 08's ended in the ingest front's:

.. code-block:: text

   Startpoint: u_clip_front.bank_tree[13][1]_reg
   Endpoint: u_clip_front.g_bank[2].square_partial[1][22]_reg
                                   -53.02   slack (VIOLATED)
   Startpoint: u_clip_front.counted_tree[14]_reg
   Endpoint: u_clip_front.g_bank[0].square_partial[1][21]_reg
                                   -51.81   slack (VIOLATED)

These trees missed by 14.5 ps at the end of the clock-tree probe on run 08's
placement, after the gate paths. They are the next RTL timing item; the
placement difference between the two runs was not traced.

Clock tree
==========

Branch balancing, with its delays now in front of the gates, added 1,277
delay buffers in three passes (latest branch mean 643.2 ps at SS). Setup
before the stage's repair:

.. code-block:: text

       0* |   0 |   0 |   0 |   0 |   0 | +0.0% | -84.802 | -12108.7 | -8393.8 | 304 | u_clip_front.g_bank\[0\].sum_partial\[1\]\[12\]_reg/D

Run 08 started this repair at -242.3 ps on a clock-gate enable. No gate
enable is among the worst paths now; the largest setup skew left is from
u_background.local_reset_n (clocked at 715.1 ps) to its gate (363.0 ps),
whose RTL logic is the enable's OR alone.

The repair ended at -48.4 ps on 23 endpoints, all in the statistics fronts'
sum-of-squares trees (first u_clip_front.g_bank[3].square_partial[1][22]),
against -115.3 ps on 36 endpoints in run 08. Hold repair followed and had not
ended when this record was written.
