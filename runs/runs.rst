====
Runs
====

Every run that decided something is listed in the following table. Figures
are at SS 0.63 V 100 C with the functional constraints, 5% derates and 27 ps
of setup uncertainty, with ideal clocks before the clock tree. Hold is at FF. A dash marks a
figure that the stage does not give. The DRC column counts the markers that sign-off judges;
run 13's commit is 813f4c7 with four later flow commits applied in its clone, and run 14's is
dfe7a35 to the ECO swaps with the ECO route and final stages of 63850fb. Run 14's hold column is
at FF; at SS it missed by 2.2 ps on one endpoint. Run 16's is 9b40537 to the ECO swaps with the ECO
route of 7267432, with its sign-off at 0007b42; its figures are sign-off's, and its verdict is
SIGNOFF PASS. Run 17 is run 16's layout to the ECO route with the PDN ECO, final stage and
sign-off of 72dcbc8, with the die's feed points in the IR analysis. Run 18 is a whole make signoff
of 4d84505 from a clean clone, whose figures are the flow's final ones and whose verdict is SIGNOFF
FAIL on slew. Run 19 is a whole make signoff of 9e62dec from a clean clone with the release bars,
and run 20 one of a255627, whose flow read 2904783's files; the figures of both are the flow's final
ones, and run 20's verdict is SIGNOFF FAIL on routing and record. Run 21 is run 20's layout to the PDN
ECO with the DRC ECO stage, final stage and sign-off of ff5f981, and its verdict with the release
bars is SIGNOFF PASS; its figures are sign-off's.

===  =============  =========  =============  ========  ========  ======  ========  =======  ========================  ========================
run  commit         depth      stage reached  WNS (ps)  TNS (ps)  hold    overflow  DRC      cells, area               hold buffers
===  =============  =========  =============  ========  ========  ======  ========  =======  ========================  ========================
01   uncommitted    7          synthesis      \-        \-        \-      \-        \-       197,712                   \-
01   1538866        5          synthesis      \-        \-        \-      \-        \-       172,008                   \-
02   1cf27e7        5          placement      -21.1     -205.0    \-      open      \-       171,678, 91,924 um2 core  \-
03   1cf27e7        5          global route   \-        \-        \-      443       \-       run 02's placement        \-
04   92b3cd9        5          clock tree     -65.0     -286      -24.0   \-        \-       197,440 instances         \-
05   f85f4c3        5          global route   -143.9    -4,498    -151.4  484       \-       197,440 instances         \-
06   329c0d7        5          routed, GDS    -66.5     -1,818    -30.9   \-        1        197,440 instances         \-
08   3f42a38        5          global route   -131.2    -3,616    -66.2   538       \-       200,718 instances         13,429 tree
09   dbbd007        5          placement      -53.0     -946.3    \-      \-        \-       173,371, 91,744 um2 core  \-
10   c340bd8        5          routed, GDS    -117.1    -294.3    -17.8   9         0        156,424 placed            \-
11   f609b70        5          sign-off run   -68.0     -123.7    -28.5   177       61022    155,041 placed            13,057 tree, 5,893 route
12   98faa65        5          route repair   -72.4     -2,160.3  +9.3    1         \-       190,463 instances         16,993 tree, 5,635 route
13   813f4c7+4      5          sign-off run   -2.0      -2.0      -15.3   144       0        156,241 placed            11,300 tree, 5,237 route
14   dfe7a35+3      5          sign-off run   +5.4      0.0       +2.1    143       0        156,483 placed            7,746 tree, 5,591 route, 24 ECO
16   9b40537+3      5          sign-off run   +6.3      0.0       +2.4    1         0        156,483 placed            9,010 tree, 4,567 route, 257 ECO
17   72dcbc8        5          release run    +6.3      0.0       +2.4    1         0        156,483 placed            run 16's, no new buffer
18   4d84505        5          sign-off run   +7.6      \-        +2.9    \-        0        156,483 placed            \-
19   9e62dec        5          routed, GDS    -27.9     -56.3     +2.7    3         0        156,327 placed            8,967 tree, 5,934 route, 282 ECO
20   a255627        5          sign-off run   +3.1      0.0       +3.6    0         0        155,655 placed            7,679 tree, 4,198 route, 148 ECO
21   ff5f981        5          release run    +3.1      0.0       +3.6    \-        0        run 20's layout           run 20's, no new buffer
===  =============  =========  =============  ========  ========  ======  ========  =======  ========================  ========================

Records:

* r01_first_synthesis.rst: the cell count and the automaton depth.
* r02_first_placement.rst: the first placement of the full design, from the CI
  run of a clean clone.
* r03_placement_congestion.rst: global-route congestion of the run-02
  placement, by region (review finding R9).
* r04_clock_tree.rst: the clock tree, its branch and SRAM balancing, scan
  chains by clock leaf and the repair after the tree.
* r05_global_route.rst: global route in two passes with the trunks alone on M6
  and M7, and the start of detailed routing.
* r06_route.rst: detailed route, fill, extraction, GDS and the timing of the
  routed design.
* r07_probes.rst: probes on run 06 that decided commit 24c825b: the repair on
  the extracted design, the IR drop map and the new grid's via stacks, flop
  names in synthesis and sign-off's rtl check, the scan shift with
  clock-to-output delay.
* r08_release.rst: the whole make signoff from a clean clone on the frozen
  RTL, as far as it came, with the probes on its databases: a second detailed
  route in one session, the global-route layer adjustments, the route repair
  without setup, and the balancing delay in front of the clock gates.
* r09_release.rst: the whole make signoff from a clean clone on the RTL after
  the freeze, with the balancing delay in front of the gates; the stages that
  have ended.
* r10_release.rst: the whole make signoff from a clean clone on the RTL after
  the size changes: routed with no violation, stopped in the ECO stage; the
  frame-buffer read nets' detours over the north SRAM pair.
* r11_release.rst: the whole make signoff from a clean clone of f609b70 with
  the sign-off verdict; probes on its databases (north-channel blockage,
  packed trunk chains, ring decoder) and run 12 to the route repair.
* r13_release.rst: the whole make signoff with the fixed outline and the
  closure fixes: scan chains by clock-gate branch, the load-slew split, the
  reset ports' hold in shift mode, the DEF rewrite before streaming; the
  register-stage probe on the frame buffers.
* r14_release.rst: the whole make signoff with run 13's fixes (the queue
  entry's tied bit, clock gates beside their SRAMs, the second hold round,
  the wider load-slew split) and the new ECO route stage.
* r16_release.rst: the whole flow with run 14's fixes (scan links around
  the keep-out, rail ends tied to every strap, the port-path hold margin)
  and the ECO route's setup round and full new route after DRT-1231.
* r17_release.rst: the IR drop from the die's feed points, the SRAM power
  as specified, the PDN ECO stage's M8 straps and the release run.
* r17_trunk_probe.rst: the classes of run 17's trunk shapes below M6 and a
  scripted M7 bridge for each M5 jog on its routed database.
* r18_clean_checkout.rst: release 1.0 from a clean checkout, SIGNOFF FAIL on
  slew, and its cause.
* r19_release.rst: release 1.1, the whole make signoff from a clean clone
  with the fanout limit and the slew margins.
* r20_release.rst: the whole make signoff of the mended RTL from a clean
  clone, with the ECO route's setup round taking the slowest stage that has
  a stronger master; SIGNOFF FAIL on one routing marker and on record.
* r21_drc_eco.rst: run 20's layout with the DRC ECO stage, which routes
  again the net of run 20's routing marker, and sign-off again: SIGNOFF
  PASS with the release bars.

RTL changes after the freeze
============================

The RTL was frozen at commit 73666c2, whose last change gave the sequencer's
acceptance order a reset. The later RTL changes, each with the report that
called for it, are listed in the following table. Run 08 contains none of
them, run 09 the first two, runs 10 to 19 the first four, and run 20 all of them.

==================  ===================================================================================================================  ===============================================================================
commit              change                                                                                                               reason
==================  ===================================================================================================================  ===============================================================================
464ca93             clock-gate enables of 13 gates from a local register of the core reset                                               worst setup paths of runs 06 to 08, from the core reset into the gates' enables
960dd70             constant record and summary markers added at the output                                                              sign-off's rtl check: a constant bit had no netlist partner
3143aa4 to b59f0d8  row clock gates on register files, two result bits per divider and root stage, narrower delay line, shared rotation  sign-off's size check: 160,920 logic cells against 150,000, then 146,046
396ec67             bank selection of the statistics fronts registered one stage ahead                                                   worst placed and tree-stage setup paths of run 09 in the sum-of-squares trees
c207440             held banks from the acceptance register for a newly taken buffer; acknowledge values kept through a core reset       a free map bank refused for a cycle; a read cut by rst_n ended OKAY with 0
==================  ===================================================================================================================  ===============================================================================

The first two keep every port cycle-exact against the frozen RTL on all
bench runs, except m_axis_tdata[63] while m_axis_tvalid is low, and the size
changes keep the AXI-Stream and APB outputs cycle-exact on all twelve bench
runs, in side-by-side simulations that are not committed.
