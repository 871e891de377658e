===========================================
Run 05: global route of the clock-tree design
===========================================

The run-04 clock-tree database (197,440 instances) was global-routed by
flow/scripts/global_route.tcl (commit f85f4c3) on 8 threads, and detailed
routing (flow/scripts/detail_route.tcl, 10 threads) was started on the result.

Two passes
==========

OpenROAD's global router keeps every clock net that drives no register on the
clock layer range. Run with ``-clock M6-M7`` in one pass, that range took not
only the 47 trunk nets but also the inner nets of the 134 gated branches and
their delay chains, and the router ended with an overflow of 3,243, of which
1,579 on M6 and 1,312 on M7, at the via stacks of those nets.

The stage therefore routes the whole design first with every layer open to
the clock, and then the trunk nets alone (``set_nets_to_route``) on M6 and M7.
The trunk pass replaces only their guides; the script checks that no other
net lost its guides, and the trunk report finds no trunk guide below M6 longer
than 1.0 um.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1694897        651413           38.43%             1 /  0 /  2
   M3             2503348        883171           35.28%             0 /  4 / 280
   M4             1876101        472447           25.18%             5 /  0 / 22
   M5             2070718        297401           14.36%             0 /  3 / 73
   M6             1187609        176810           14.89%             2 /  0 / 57
   M7             1186361         66164            5.58%             0 /  2 / 50
   Total         10519034       2547406           24.22%             8 /  9 / 484

   trunk pass: 47 nets, 2,730 um, M6 0.18% and M7 0.20% of their capacity

The tree builder's double-spacing rule on the 279 branch root nets is taken
off before routing. With it, the router gave the rule up one net at a time
with ten congestion iterations for each and had not finished after half an
hour; without it the first pass took six minutes.

Timing on global-route parasitics
=================================

Timing after the first pass, with the trunks still on the first pass's
layers:

======================  ===========
figure                  value
======================  ===========
setup WNS at SS         -143.9 ps
setup TNS               -4,498 ps
hold WNS at FF          -151.4 ps
hold TNS                -169 ns
======================  ===========

The worst hold paths end at the frame buffers' data pins. The root-tree leaf
buffer clkbuf_leaf_7_clk, which feeds the north-row frame buffers' clock
gates, takes 250 ps at FF on its first-pass route, so those SRAMs are clocked
about 200 ps after the registers that feed them. The trunk pass puts that net
on M6 and M7 and changes its delay again, so repair on these parasitics would
mend a tree that is not the one to be built. Repair is left to the extracted
routed design.

A first attempt that repaired after the trunk pass crashed in
``repair_design`` (``Signal 11`` in ``grt::GlobalRouter::getPinGridPositions``):
after ``set_nets_to_route`` the router holds only the trunk nets.

Detailed route
==============

Detailed routing on 10 threads reached 61,580 violations after its first
iteration, which took 33 minutes and 46 GB. The machine's 48 GB were then
full, and the run went on with a swap file. Its outcome belongs to the next
record.
