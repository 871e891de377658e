==========================================================
Run 07: probes on run 06 for the repair, the grid and names
==========================================================

Five short probes, each on run 06's databases or on the floorplan of commit
73666c2, decided the flow changes of commit 24c825b. None of them is a whole
run; their figures are not sign-off figures.

Repair on the extracted routed design
=====================================

flow/scripts/eco.tcl ran on run 06's routed database (5_3_route, before fill)
with ECO_PROBE=1, which stops before the detailed route. It extracts the design
with OpenRCX, reads the SPEF at SS and FF, repairs slew and capacitance, setup
with a 5 ps margin and hold with an 8 ps margin, then legalizes the new and
resized cells with every other cell locked. The tool's own lines:

.. code-block:: text

   setup WNS at SS                  -66.53 ps      (before, flow report)
   hold WNS at SS                   -37.18 ps
   hold WNS at FF                   -30.95 ps
   [INFO RSZ-0034] Found 94 slew violations.
   [INFO RSZ-0038] Inserted 42 buffers in 94 nets.
   [INFO RSZ-0094] Found 144 endpoints with setup violations.
       final |  0 | 456 |  4 |  3 | 69 | +0.0% | -26.319 | -8420.3 | -106.6 | 13 | ...u_clock_gate.u_cell/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3176 endpoints with hold violations.
       final |  0 | 4371 | 0 | +0.7% | 8.000 | 0.000 | ...
   [INFO RSZ-0032] Inserted 4371 hold buffers.
   eco: 4869 cells new, resized or moved; 9857 nets to route again
   setup WNS at SS                  -26.32 ps      (after, flow report)
   hold WNS at FF                     8.0 ps

The slew repair alone took the worst path (the frame store's clip data,
-66.5 ps, whose routed net had 0.758 ns of slew) off the top. The changed nets
have no parasitics until they are routed (EST-0027: the wire-load model
stands in), so the figures after the repair are optimistic for them.

The paths left after the repair:

=========  ======================================  ================================================
slack      start                                   end
=========  ======================================  ================================================
-26.32     u_core_reset.stable_reg                 g_bank[0] side 1 ring-bank clock gate, enable
-19.77     u_clip_front.counted_tree[1][4]_reg     u_clip_front.g_bank[3].square_partial[0][44]_reg
-12.97     u_core_reset.stable_reg                 g_bank[2] side 1 ring-bank clock gate, enable
-6.12      ingest_word_5[0]_reg                    ingest_ring_6[44]_reg
-5.87      u_core_reset.stable_reg                 u_background clock gate, enable
=========  ======================================  ================================================

The clock-gate paths start at the core reset register, which its leaf clocks
at 591 ps, and end at gates clocked at 225 ps (the branch delays stand behind
the gates). Between them the reset's buffer tree takes 280 ps (four buffers
to 33 loads) and the enable logic 95 ps. A register of the reset beside each
bank's gates, or the gates' enables taken one cycle earlier, is the RTL
change that these paths call for.

The detailed route that followed was stopped: it routed the whole design
again from the guides (track assignment of 864,910 vertical and 649,421
horizontal wires, the first iteration at the pace of run 06) and took 45 GB
of memory beside the placement of another run. The stage therefore costs a
second full detailed route, about 1 hour 40 minutes and 48 GB on this
machine; it has not been run to its end.

Static IR drop of run 06
========================

Sign-off's drop map of run 06 (ir/VDD.voltage.csv), read in 30 um bins and
then finer, has two kinds of hot spot:

* One rail pair just south of the via keep-out (y 96.38 and 96.92 um, x 0 to
  66 um) at 3.7 to 3.9%, while the rail below it reads 0.2%. The M9 straps
  stop at y 96.2 um, 1 um short of the keep-out, so these rails lay beyond
  every strap's end and were fed only from x 66 um on.
* The 64x64 register files of the ring banks: 3.9% on the files with 18
  VDD stacks, 2.2% on those with 36. A register file is 8.36 um wide, so one
  or two strap columns crossed it.

The grid stage (flow/scripts/pdn.tcl of commit 24c825b) on the floorplan of
commit 73666c2 now reports:

.. code-block:: text

   VDD     26432 stacks      0 places without a free track    0 rail segments unfed
   VSS     27053 stacks      0 places without a free track    0 rail segments unfed

against 15,256 and 15,305 before: 24 VDD and 18 VSS stacks on rails beyond the
straps' ends at the keep-out (6 and 0 before), and 54 to 144 VDD stacks on
each register file. The drop of the new grid has not been measured: that
needs the whole flow.

Register names in synthesis
===========================

Sign-off's rtl check on run 06 paired 2,956 registers whose next states
differ. Yosys had packed the words of register arrays that the RTL writes at
constant indices into wide memory words (for u_background.stage_mean_square,
2 words of 448 bits) and named the flops by packed word and bit, so that
stage_mean_square[1][10] of the netlist was a different bit from
stage_mean_square[1][10] of the RTL. A synthesis of pkf_finalizer alone with
the arrays mapped to flops before the coarse passes names them
stage_mean_square[16] to [24], bits 0 to 27, as the RTL does; an array
declared [3:1] keeps its indices 2 and 3. The full synthesis with the change
has 36,903 flops against 36,909 and 41,096 um2 of cells against 41,170.

Sign-off's rtl check on the synthesized and scan-replaced database of that
synthesis (1_scan, commit 24c825b), run alone:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 545 s
         fail registers: 8 of 39248 registers' next states differ from the RTL:
         u_record_out.record_memory[0][63], ... and 3 more
         note: 2 registers of the RTL have no partner: record_data[63], u_integrator.spare_data[63]
         note: every difference comes through those registers

So the naming accounted for all but eight of the 2,956. The eight are bit 63
of the record memory, fed by two registers that hold bit 63 of a record, the
constant 1 of the header's marker (beat_header is {2'b10, ...} in
pkf_integrator). Synthesis replaces both by a tie cell, so the netlist has
no partner for them, and the check's start states let the RTL's copies hold
0. Listing them under [[retimed]] does not serve: the check then stops with
"nothing behind [[retimed]] changed in the random cycles", since a constant
never changes (tried once, not kept). The remedy is either a synthesis that
keeps those two registers or an RTL that does not register the constant
marker; neither is done yet.

Scan shift with clock-to-output delay
=====================================

scripts/scan_shift_sim.sh with 10 ps of clock-to-output delay on every
flip-flop model, on run 06's final netlist:

.. code-block:: text

   scan flops 36943, on chains 36943
   TRACE PASS
   PASS chain 14: 2452 flops on clk, 2518 bits
   PASS chain 15: 135 flops on pclk, 2518 bits inverted
   SHIFT PASS
   shift run: 1505.36 s, 919428 KB
   SCAN SHIFT PASS

The six chains that failed in the delay-free model shift correctly, so those
failures were races of the zero-delay clock tree, not broken chains.
