===================================
Run 06: detailed route and finishing
===================================

The run-05 global route was detailed-routed by flow/scripts/detail_route.tcl
(commit f85f4c3, 10 threads, at most 40 iterations) and finished by
flow/scripts/finish.tcl (commit 329c0d7, which adds the SLVT fillers): fill,
final netlist, DEF, SDC, SPEF from OpenRCX
with the kit's rules, LEF abstract and the GDS by KLayout. This is the first
routed database of the full design. No repair has run on its extracted
parasitics.

.. image:: images/r06_route.png

The picture shows the signal wiring on M2 to M7 (flow/scripts/image.tcl with
IMAGE_STAGE=6_final, scaled to 800 pixels with ImageMagick). The via keep-out
is the empty field on the west edge; M6 and M7 (blue and pink) carry the frame
buses between the north-row buffers and the hub.

Router
======

The router took 1 hour 41 minutes and peaked at 47.7 GB, so the machine ran it
with a swap file. Its violations fell from 61,580 after the first iteration
to 8,334, then 1,563 after the fourth and one from the fifteenth on, which
stayed to the fortieth:

.. code-block:: text

   violation type: Short
     srcs: obstruction: ... net:net17864
     bbox = (47.1240, 97.2000) - (47.1420, 180.6300) on Layer M3

net17864 joins a repair buffer south of the via keep-out to a flop of the
ingest statistics front north of it, both near the west edge. Its global
route crossed the keep-out, whose obstructions block every layer, and the
detailed router kept that straight M3 run through it. The fix is to route the
net around the keep-out's east side, by an ECO on this database or by keeping
the front's cells on one side of the keep-out.

=========  ===========  ===========
layer      wire (um)    up vias
=========  ===========  ===========
M1         0            568,817
M2         308,584      1,208,770
M3         519,109      251,893
M4         336,212      44,333
M5         173,596      24,256
M6         104,371      4,052
M7         39,176       0
total      1,481,052    2,102,121
=========  ===========  ===========

Timing after extraction
=======================

The flow's own report, on the SPEF of the routed design at SS and FF:

======================  ============
figure                  value
======================  ============
setup WNS at SS         -66.5 ps
setup TNS               -1,818 ps
hold WNS at SS          -37.2 ps
hold WNS at FF          -30.9 ps
hold TNS                -10,266 ps
instances               197,440 and 1,341,670 fill cells
======================  ============

The worst setup paths:

=========  ======================================  ================================================
slack      start                                   end
=========  ======================================  ================================================
-66.53     u_frame_store.route_clip[0][7]_reg      u_frame_store.clip_data[241]_reg
-63.84     u_ring_map.stage[1][2]_reg              scan_out[14]
-47.12     u_clip_front.bank_tree[1][11]_reg       u_clip_front.g_bank[0].square_partial[0][45]
-46.04     u_core_reset.stable_reg                 ring-bank clock gate g_bank[0] side 1, enable
-42.99     u_clip_front.counted_tree[1][6]_reg     u_clip_front.g_bank[3].square_partial[0][44]
-37.00     u_detect_front.buf_address[1]_reg       u_detect_front.pixel_ring[29]_reg
=========  ======================================  ================================================

The worst hold paths are shift paths inside the peak queue (-37.2 ps at SS)
and paths into the frame store at FF (-30.9 ps). Global-route parasitics had
put both much further out (run 05: -143.9 and -151.4 ps), since the trunk
nets were then still on their first-pass layers.

Rule report
===========

scripts/final_rules.sh on the final database and its SPEF:

.. code-block:: text

   FAIL clock_trunk_layers 47 trunk nets, 0 unrouted, 2571 shapes below M6 within 1.0 um of a pin,
        128 beyond, first clknet_leaf_25_clk M4 wire 1.080 um at 223.845 117.984
   PASS padding            59848 padded cells of 230 masters, 0 with a neighbour within 1 site
   PASS reserved_tracks    2388 reserved tracks on M6 and M7, 0 without blockage,
        0 of 49017 net and 0 of 183366 supply shapes on them
   PASS slvt_share         11.4% SLVT, 21375 of 188271 cells without taps, fill and decap
   PASS utilization        50.6% of 91923.6 um2 core, 29279.7 um2 cells and 17242.1 um2 macros
   PASS clock_skew         SS: clk 36808 register pins 429.8/512.2/612.1 ps,
        22 SRAM pins 464.2/484.8/511.1 ps, skew 182.3 ps; pclk skew 5.5 ps

The global route put every trunk guide on M6 and M7 (run 05), but the
detailed router still left them in 128 places; the first listed is an M4 wire
of 1.080 um, just over the 1.0 um of pin access. The other 127 were not read
one by one. The trunk's guides and the router's layer range for those 47 nets
are the next thing to hold tighter.

Diagnosis
=========

What is left is of three kinds. The frame store's clip routing and the
statistics sum trees are RTL paths that placement already showed (run 02),
now with the wire of the routed buses. The scan output of chain 14 ends far
from its pin in the south-west corner. The core reset reaches the ring-bank
clock gates' enables, whose clock pins stand before their branch delays. All
are within reach of a repair on the extracted design, which is the next stage
(an ECO on this database), together with the keep-out short.
