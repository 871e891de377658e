# Brisk-PKF

Brisk-PKF is the Bragg-peak finder slice of an XFEL imager's data-reduction die. One slice serves a
64 x 64-pixel tile. It takes 16 calibrated 16-bit pixels per cycle at 1.1 GHz, keeps five frames in
SRAM, estimates a per-ring background with a sigma-clipped second pass, reduces every connected group
of pixels above the signal-to-noise threshold to one peak with a fixed-iteration cellular automaton,
and sends a background-subtracted 5 x 5 record per peak and a summary per frame on a 64-bit
AXI4-Stream. It is one flat block, `brisk_pkf`, on ASAP7 with 14 SRAM macros, in a fixed outline of
325.134 x 271.080 um.

![units of run 13's final layout](runs/images/r13_regions.png)

The picture shows run 13's final database by unit, drawn by flow/scripts/region_image.py
(`make region-image`, generated). The SRAMs are dark grey, the via keep-out on the west edge is
hatched, and the legend names the units. The clock trunk on M6 and M7 is drawn in
runs/images/r13_trunk.png.

The specification is doc/plan.rst. The ports and registers are in doc/interface.rst, the review
findings in doc/design_review.rst and the die integration notes in doc/integration.rst. Every run is
listed in runs/runs.rst, with a record for each.

## Status

The block is not signed off. Run 13 is the latest whole `make signoff`, from a clean clone of commit
813f4c7 with the flow fixes of commits d45f520, 9b18f14, befe0b7 and 631b43d cherry-picked into the clone (its head, dc40021, is not on main)
(runs/r13_release.rst). It took the design at the fixed outline through synthesis, scan, placement,
the tree, global route, route repair, detailed route, the ECO swaps and the final database and GDS.
Its sign-off verdict is SIGNOFF FAIL: rtl fails on one random-run difference (m_axis_tdata[41] in cycle 0); slack, electrical and routing stay open; DRC, LVS, clocks and sdc failed only on pending rows that run 11 had called for and run 13 no longer needed, now removed. The other 20 checks pass. Setup is -2.0 ps at SS on one endpoint (ring decoder) and met at TT; hold misses by -15.3 ps at FF (237 endpoints), -11.0 ps at TT and -14.2 ps at SS, and the shift-mode reset hold is met. The causes and the fixes of commit dfe7a35 are in the record's section 6. Run 14, a whole `make signoff` from a clean clone of dfe7a35 brought to 63850fb for the ECO route stage (runs/r14_release.rst), had not ended at this commit: after the ECO swaps it stood at setup +5.4 ps at SS and hold -5.9 ps at SS and -2.8 ps at FF on the flow's extracted timing, with one router short, before the ECO route.

Closed:
- Size: 146,046 logic cells in sign-off's size check against 150,000 at automaton depth 5.
- Specification, interface description and review table with the plan review (R1 to R9) and the
  second review (C1 to C6); the plan brought to the fixed outline, with the placed size by unit and
  the clock tree budget (doc/plan.rst, sections 1.1, 9.5 and 10).
- Bit-exact Python model with its own tests, and eleven generated cases in tests/cases.
- RTL of every unit, and the self-checking testbench with twelve runs. Sign-off's lock, design,
  bench, coverage (100% of lines, 99.2% of branches) and mutant checks pass. The detect front, which
  sign-off's mutant draw leaves out because of a tool fault (below), is mutated by the project's own
  check: 29 of 30 caught.
- The outline fixed at RTL freeze at 325.134 x 271.080 um (88,137 um2), held by the floorplan check.
- Full scan with 16 chains, ordered by clock-gate branch and leaf; the clock tree balanced by branch
  and at the SRAM clock pins, with the trunk from the clock port to the last gate on M6 and M7.
- The hand-off to die integration built by `make handoff`: GDS, LEF abstract, Liberty at SS, TT and
  FF, netlist, SPEF per corner, SDC per mode, pin order, rule report, abstract check and manifest
  (doc/integration.rst).

Open (signoff/pending holds each with its figure):
- Hold at FF, TT and SS (-15.3, -11.0, -14.2 ps), at SRAM inputs, pixel and scan ports and register-to-register paths.
- Setup -2.0 ps at SS on one ring-decoder endpoint.
- Slew: 59 to 95 pins over 0.32 ns (frame-store clock gate outputs 0.489 ns at SS, peak-queue entry bit 59 at 0.364 ns at FF).
- rtl check: one random-run difference on m_axis_tdata[41] in cycle 0, from the queue entry's
  iteration bit 3, a register in the RTL and a tie in the netlist; fixed in the RTL at dfe7a35, not
  yet judged on a whole run.
- Routing: one M2 spacing violation at B4's east edge, left by the detailed route.
- Rule report: 1,424 clock-trunk shapes below M6 beyond pin access (5,499 in run 11); its low-trunk-wire bad-input case cannot show a failure while the item fails.
- Clock insertion 677.5 ps mean at SS, over the plan's 600 ps budget.
- Release 1.0 waits for the sign-off.

## Targets and results

Each row gives the latest measured result of a target, with the run and commit that made it.
Timing, slew and clock figures are sign-off's on run 13's extracted final database unless the row
says otherwise; runs/runs.rst lists every run.

| target | specification | result | run | commit |
|---|---|---|---|---|
| frame rate | 256 cycles a frame | 256 | bench workload, sign-off's bench check | 813f4c7 |
| frame latency | at most 1,280 cycles | 1,156 | bench workload, sign-off's bench check | 813f4c7 |
| automaton depth | 5 to 9, nearest 50,000 cells | 5 | run 01 | 1538866 |
| synthesized logic cells | at most 150,000 | 146,046 (size check) | run 13 | 813f4c7 |
| outline | die area at most 88,200 um2 | 325.134 x 271.080 um, 88,137 um2 | run 13 | 813f4c7 |
| placed cells | about 50,000 planned | 156,241 (doc/plan.rst, section 1.1) | run 13 | 813f4c7 |
| setup WNS at SS 0.63 V 100 C, func | slack at least 0 | -2.0 ps (1 endpoint) | run 13 | 813f4c7+4 |
| setup WNS at TT, func | slack at least 0 | met | run 13 | 813f4c7+4 |
| hold WNS at FF, TT, SS, func | slack at least 0 | -15.3, -11.0, -14.2 ps | run 13 | 813f4c7+4 |
| hold WNS in shift | slack at least 0 | -15.3 ps at FF (functional paths); reset inputs met | run 13 | 813f4c7+4 |
| slew, capacitance | 0.32 ns, Liberty limits | 59 pins over at SS, 95 at FF (worst 0.489 ns) | run 13 | 813f4c7+4 |
| port skew from the mean arrival | at most 45.45 ps | 24.3 ps at SS | run 13 | 813f4c7+4 |
| clock pin transition | at most 60 ps | 53.4 ps at TT | run 13 | 813f4c7+4 |
| clk insertion at SS (min, mean, max) | mean at most 600 ps, spread at most 170 ps (doc/plan.rst, section 9.5) | 632.3, 677.5, 752.6 ps; spread 120.3 ps | run 13, rule report | 813f4c7+4 |
| hold buffers | reported | 11,300 at the tree, 5,237 in the route repair | run 13 | 813f4c7+4 |
| global route overflow | none before detailed route | 144 (M3 143, M6 1) | run 13 | 813f4c7+4 |
| router violations | none | 1 (M2 spacing at B4's east edge) | run 13 | 813f4c7+4 |
| DRC | no class beyond a stock block's | no class beyond a stock block's | run 13 | 813f4c7+4 |
| LVS | clean | clean (its one failed item was the stale pending row) | run 13 | 813f4c7+4 |
| routing check | clean | 1 M2 spacing violation (B4's east edge) | run 13 | 813f4c7+4 |
| static IR drop | at most 2% per rail | 1.83% VDD, 1.99% VSS | run 13 | 813f4c7+4 |
| power on the workload | reported | 113.9 mW at TT | run 13 | 813f4c7+4 |
| SLVT share | at most 35% | 9.0% | run 13, rule report | 813f4c7+4 |
| utilization, final | reported | 52.1% | run 13, rule report | 813f4c7+4 |
| clock trunk below M6 beyond pin access | none | 1,424 shapes on 4,071 trunk nets | run 13, rule report | 813f4c7+4 |
| padding, reserved tracks | no violation | none, none | run 13, rule report | 813f4c7+4 |
| scan shift, reset simulation | pass | pass, pass | run 13 | 813f4c7+4 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (rtl; open: slack, electrical, routing) | run 13 | 813f4c7+4 |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only its verdict
SIGNOFF PASS counts as signed off), OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Build and test

The test command is `make test` (scripts/ci_test.sh), which CI runs through `.ci/run`. It runs the
model's own tests, checks that the generated cases are current, tests the DEF rewrite before
streaming, runs the detect front's own mutation check and shows it failing on a bench that checks
nothing, runs `signoff run --only lock,design,bench,coverage,mutants`, takes the flow through a quick
placement in build/ci_flow, runs `signoff run --early` on that database, runs the floorplan check and
shows it failing on seven bad inputs, and ends with a line `N passed, N failed`. CI took 1,002 s at
the landing before this one; the simulations and the quick placement run side by side and take
about 17 minutes between them, which is most of it. The quick placement leaves out the
timing-driven passes, so its timing is not the flow's.

| command | what it does |
|---|---|
| `make cases` | regenerates tests/cases from model/gen_cases.py |
| `make function` | sign-off's lock, design and bench checks |
| `make mutants` | sign-off's mutant check |
| `make coverage` | sign-off's coverage check |
| `make place` | synthesis, scan replacement, floorplan, power grid and placement under build/flow |
| `make cts` | clock tree, balancing, scan chains, port buffers and repair |
| `make route-global` | global route with the trunks on M6 and M7 |
| `make route-repair` | slew, capacitance and hold repair on the global-route parasitics |
| `make route` | detailed route of the repaired design |
| `make eco` | setup repair on the extracted routed database by threshold-voltage swaps |
| `make eco-route` | hold buffers and slew repair on the extracted routed database, routed again |
| `make final` | fill, final netlist, SPEF, SDC, GDS and the database's views |
| `make handoff` | the hand-off to die integration in build/flow/handoff (doc/integration.rst) |
| `make region-image` | pictures of the units, supply straps and clock trunk of the final database |
| `make unit-cells` | placed cells and area by unit |
| `make hold-classes` | hold buffers of the tree and the route repair by path class |
| `make grt` | global route of the placed design with the congestion by region |
| `make check` | the floorplan check on the placed database |
| `make early` | sign-off's early checks on the placed database |
| `make signoff` | scripts/signoff.sh: the flow to GDS, the whole sign-off run and the project's own scripts |

The project's own scripts run on the final database and netlist: scripts/scan_shift_sim.sh,
scripts/reset_xsim.sh and scripts/final_rules.sh, with scripts/gate_bad_inputs.sh and
scripts/final_rules_cases.sh for their bad inputs. Unit benches of the statistics and detection
units and the detect front's mutation check are in tests/unit (tests/unit/README.rst). build/ may be
a link to a folder outside the checkout. Every result can be rebuilt from committed files.

Each flow stage saves its database under build/flow, and make starts again from the first stage
whose database is missing or older than its inputs, so a stopped `make signoff` continues where it
stopped when it is run again in the same checkout. The detailed route needs about 48 GB of memory
on the whole design; with less, a swap file is needed.
