===========================================
Run 04: clock tree, scan chains and repair
===========================================

The clock stage (flow/scripts/cts.tcl) was built on the run-02 placement
(commit 1cf27e7) in four attempts, each judged on its clock latencies and on
the hold repair that followed. Figures are at SS with placement parasitics,
and hold at FF, with the functional constraints read again after the tree so
that the port budgets count from the mean clock arrival.

Stock tree
==========

OpenROAD's tree builder, with sink clusters of 20 within 40 um and BUFx12f
at the root, built the root tree, an ungated register tree and one tree
behind each of the 134 clock gates. It then delayed the shallow branches
with chains of buffers at their roots (95 buffers). The register clock
pins of clk came out between 248 and 642 ps, and the report gave

.. code-block:: text

   Clock clk
    637.41 source latency u_core_reset.stable_reg/CLK ^
   -274.58 target latency u_background.u_clock_gate.u_cell/CLK ^
   ...
    372.41 setup skew

The delay chains overshot: the ungated tree got eight buffers (136 ps) in
front of an eight-level tree of its own, which put the pixel input
registers, far west beside the via keep-out, last. Setup repair reached
-22 ps, but hold repair found 17,150 endpoints, inserted 18,612 buffers and
stopped at -122 ps with 77 ns of negative slack left.

Branch balancing
================

flow/scripts/clock_balance.tcl takes the builder's chains out, measures the
mean latency of the registers behind each branch root (a clock gate or the
ungated tree's root buffer) and delays each early branch by whole buffers
(BUFx4f, about 15 ps at SS) to the latest mean, in three passes. 35,791 of
the 36,808 register clock pins of clk then lay between 575 and 625 ps. The
tail up to 672 ps is the ungated tree's far west end, the pixel input
registers, which a branch delay cannot reach.

Hold repair still found 18,370 endpoints. 13,287 of them were SI pins: the
chains had been stitched before the tree by place alone, so that every
second shift path crossed between two gated branches with their skew.

Chains by clock leaf
====================

The chains are now stitched after the tree (flow/scripts/scan_chains.tcl).
Each chain passes the flops of one leaf net in a row, the leaf groups in a
serpentine by their centres, so that a shift path meets a leaf's skew only
once a group (143 to 525 leaf changes a chain of 2,454 flops, at the price of
a chain length of 6.8 to 16.0 mm in place of 3.4 to 4.2 mm). Hold repair then
found 4,952 endpoints and mended all of them with 10,965 buffers (slack
+5.0 ps at the 5 ps margin), most of them on the 258 pixel inputs, whose
registers sit about 70 ps after the mean.

SRAM clock pins
===============

The 22 SRAM clock pins sat between 156 and 349 ps, far ahead of the
registers. Each is now delayed in front of the pin, half the gap a pass
since a chain there delays about twice as much per buffer as at a branch
root. They end between 555 and 606 ps against a register mean of 585 ps.

Trunk and routing layers
========================

With the branch delays in front of the gates, 1,121 nets lay on the way from
the clock port to a gate, and global routing of them on M6 and M7 (run 05)
overflowed by 1,524 on M6 and 1,369 on M7 at the chain stacks. The delays
now sit behind each gate's output, where they are leaf side, and the trunk
holds 47 nets. The price is the gate's own clock pin, which stays early, so
that the enable paths into eight ring-bank gates lose the delay of their
branch: setup after repair is -72.5 ps on 34 endpoints, against -20.6 ps
with the delays in front.

Figures of the final attempt
============================

=============================  ====================
figure                         value
=============================  ====================
instances                      197,440
branch means                   578 to 606 ps
SRAM clock pins                555 to 606 ps
delay buffers (branches)       1,065
delay buffers (SRAM pins)      165
hold buffers                   11,671
setup WNS, TNS at SS           -65.0 ps, -286 ps
hold WNS at FF                 -24.0 ps (after legalizing)
=============================  ====================

The worst setup paths end at the enable pins of the ring-bank clock gates
and in the ingest ring decoder (ingest_ring_6, -20 ps), as in run 02.

Tool lines met
==============

* ``report_clock_skew -clocks clk`` stops with ``can't read "clks"``: the
  release's Tcl procedure prints a variable it never set. The flow reports
  every clock instead.
* ``clock_tree_synthesis`` without ``-dont_use_dummy_load`` stopped with
  ``CTS-0118 No phyiscal master cell found for dummy cell
  INVx3_ASAP7_75t_SL``.
* A tree buffer at the centre of its sinks landed inside the via keep-out,
  beyond the legalizer's default reach (``DPL-0036``); the stage legalizes
  with a reach of 70 um.
