===============================================================
Run 18: release 1.0 from a clean checkout, SIGNOFF FAIL on slew
===============================================================

1. The run
==========

Run 18 is a whole ``make signoff THREADS=14`` in a fresh clone of
4d84505 (release 1.0, design at 72dcbc8), with an empty build folder, on
another machine of the same kind. Release 1.0's verdict came from run 17,
whose stages up to the ECO route were run 16's databases, so this is the
first whole run of that commit. It ended as follows (the tool's and the
script's own lines)::

   PASS flow (11474 s)
   FAIL  electrical   7 of 13 items passed, 3659 s
           fail slew/func/SS: 26 pins over; worst u_background._8683_/C 0.3374 ns (at most 0.32), u_background._8667_/B 0.3374 ns (at most 0.32)
           fail slew/func/TT: 18 pins over; worst u_background._8683_/C 0.3343 ns (at most 0.32), ...
           fail slew/func/FF: 42 pins over; worst u_background._8683_/C 0.3492 ns (at most 0.32), u_background._8667_/B 0.3491 ns (at most 0.32)
           (the same three in shift)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed  (drop/VDD 1.8396 %, drop/VSS 1.8213 %)
   SIGNOFF FAIL brisk_pkf (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL clock_trunk_layers 2677 trunk nets, 0 unrouted, 20503 shapes below M6 within 1.0 um of a pin, 221 beyond, first clknet_leaf_31_clk M5 wire 0.128 um at 214.080 148.420
   5 passed, 3 failed

Placement repeated run 16's exactly: 156,483 placed cells, setup -17.3 ps,
181,308 instances after the tree, and -65.0 ps setup and +10.0 ps hold
after the route repair. The first detailed route did not repeat. The ECO
route started from -77.25 ps setup at SS and -7.18 ps hold at FF, where
run 16 had -78.9 ps and -8.6 ps, and the flow's final figures were +7.58
ps setup at SS and +2.9 ps hold at FF.

2. Cause
========

All 26 pins over the slew limit at SS sit in ``u_background``, on nets
that fan the ring select bits out to the threshold muxes.
``\threshold_ring[3]`` reaches 105 loads through one BUFx10
(``place11776``, net ``net11776``), and ``net11903`` reaches 67 loads
through a chain of BUFx5 placement buffers. Run 17's worst slew was 0.315
ns, so the margin left by the layout was smaller than the difference
between two routes of the same placement.

Probes on run 17's databases show where the flow's check lost sight of
these nets. On the final database, the flow's own extraction and Liberty
views give sign-off's figures exactly: 0.3141 ns at FF on
``u_background._8526_/B`` and 0.3146 ns at SS on
``g_bank[3].u_ring_bank._1388_/A``, in both analyses. Parasitics, the FF
tables and corner coverage are therefore not the cause. The same FF pin
read 0.2518 ns on the first route, which the ECO route's slew check
judges against its derated limit of 0.288 ns. The ECO route then routes
every net again, and its new wire on that net gave 0.314 ns. The flow
judged slew on wires that the same stage replaced, and on 100-load nets
that change is up to a fifth of the limit. Sign-off's FF slew is above
its SS slew on these pins because the loads' input capacitance is larger
in the FF views (0.458 fF on the B pin of OA211x2_ASAP7_75t_L, against
0.379 fF at SS), and on a long net the wire's delay into that load sets
the slew. The flow loads the FF views in the ECO route, so this shows in
its check too.

3. Fix
======

Run 19 carries the fix (commit dbba23d):

* The placement repair holds every signal net to 32 loads
  (``max_fanout``), so that a select is fanned out through a tree of
  buffers where it is made.
* The slew margin is 20% of the limit before the first route and 25% in
  the ECO route, which covers the 62 ps change measured above.
* The final stage times the design at SS, TT and FF and writes the worst
  slew at each corner into its summary.
