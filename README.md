# Brisk-PKF

Brisk-PKF is the Bragg-peak finder slice of an XFEL imager's data-reduction die. One slice serves a
64 x 64-pixel tile. It takes 16 calibrated 16-bit pixels per cycle at 1.1 GHz, keeps five frames in
SRAM, estimates a per-ring background with a sigma-clipped second pass, reduces every connected group
of pixels above the signal-to-noise threshold to one peak with a fixed-iteration cellular automaton,
and sends a background-subtracted 5 x 5 record per peak and a summary per frame on a 64-bit
AXI4-Stream. It is one flat block, `brisk_pkf`, on ASAP7 with 14 SRAM macros, in a fixed outline of
325.134 x 271.080 um.

![units of run 16's final layout](runs/images/r16_regions.png)

The picture shows run 16's final database by unit, drawn by flow/scripts/region_image.py
(`make region-image`, generated). The SRAMs are dark grey, the via keep-out on the west edge is
hatched, and the legend names the units. The clock trunk on M6 and M7 is drawn in
runs/images/r16_trunk.png.

The specification is doc/plan.rst. The ports and registers are in doc/interface.rst, the review
findings in doc/design_review.rst and the die integration notes in doc/integration.rst. Every run is
listed in runs/runs.rst, with a record for each.

## Status

The block is signed off: run 16 (runs/r16_release.rst) gave `SIGNOFF PASS brisk_pkf: 27 passed`
(not applicable: lock, frozen, antenna, rebuilt, levels, faults, record). Run 16 is a whole flow
from a clean clone of 9b40537, brought to 7267432 for the ECO route stage (the record says why the
earlier stages' databases stand for it), with `make signoff SIGNOFF_ARGS=--record` at 0007b42 on
its final database. Setup is met at every corner (+6.3 ps at SS), hold at every corner (+2.4 ps at
FF), the static drop is 1.45% on each rail, and DRC, LVS and the routing check are clean. The lock
check had nothing to compare in that clone, which has no copy of the locked files beside it (nor has
CI's clean clone); the configuration includes the project's copy of the locked limits, so their bars
were applied.

Of the project's own scripts, scan shift, reset simulation and the gate-level bad inputs pass; the
rule report fails on its clock-trunk item (below). No release run (`signoff run --release`) has been
made, so release 1.0 is not tagged.

Closed:
- Size: 146,046 logic cells in sign-off's size check against 150,000 at automaton depth 5 (run 13).
- Specification, interface description and review table with the plan review (R1 to R9) and the
  second review (C1 to C6); the plan brought to the fixed outline, with the placed size by unit and
  the clock tree budget (doc/plan.rst, sections 1.1, 9.5 and 10).
- Bit-exact Python model with its own tests, and eleven generated cases in tests/cases.
- RTL of every unit, and the self-checking testbench with twelve runs. Sign-off's lock, design,
  bench, coverage and mutant checks pass. The detect front, which sign-off's mutant draw leaves out
  because of a tool fault (tried again under signoff 1.6d, same fault), is mutated by the project's
  own check: 29 of 30 caught.
- The rtl check, which run 13 failed on the queue entry's constant iteration bit, passes in runs 14
  and 16.
- Slew and capacitance (electrical), DRC and LVS pass in runs 14 and 16.
- Slack: setup and hold met in both modes at SS, TT and FF (run 16).
- Static IR drop: 1.45% on VDD and on VSS (run 16), with the rail ends tied to every strap.
- The outline fixed at RTL freeze at 325.134 x 271.080 um (88,137 um2), held by the floorplan check.
- Full scan with 16 chains, ordered by clock-gate branch and leaf; the clock tree balanced by branch
  and at the SRAM clock pins, with the trunk from the clock port to the last gate on M6 and M7.
- The hand-off to die integration built by `make handoff` (run 13's database; doc/integration.rst).

Open (signoff/pending holds the rule report's rows):
- Rule report: 209 clock-trunk shapes below M6 beyond pin access (run 16; 155 in run 14), all short:
  of the 200 listed, 164 under 0.2 um and the longest 1.872 um; its low-trunk-wire bad-input case
  cannot show a failure while the item fails.
- Release 1.0: the release run (`signoff run --release`) and the hand-off built from its database.

## Targets and results

Each row gives the latest measured result of a target, with the run and commit that made it.
Timing, slew and IR figures are sign-off's on run 16's extracted final database, the rule report's
figures the project's own script's on the same database, unless the row says otherwise;
runs/runs.rst lists every run. Commit 9b40537+3 stands for run 16's stages to the ECO swaps from
9b40537 and its ECO route and final stages from 7267432; its sign-off ran at 0007b42, whose
changes after 7267432 are documents and the pending list.

| target | specification | result | run | commit |
|---|---|---|---|---|
| frame rate | 256 cycles a frame | 256 | bench workload, sign-off's bench check | 813f4c7 |
| frame latency | at most 1,280 cycles | 1,156 | bench workload, sign-off's bench check | 813f4c7 |
| automaton depth | 5 to 9, nearest 50,000 cells | 5 | run 01 | 1538866 |
| synthesized logic cells | at most 150,000 | 146,046 (size check) | run 13 | 813f4c7 |
| outline | die area at most 88,200 um2 | 325.134 x 271.080 um, 88,137 um2 | run 13 | 813f4c7 |
| placed cells | about 50,000 planned | 156,483 (doc/plan.rst, section 1.1: 156,241 in run 13) | runs 14 and 16 | dfe7a35, 9b40537 |
| setup WNS at SS 0.63 V 100 C, func | slack at least 0 | +6.3 ps | run 16 | 9b40537+3 |
| setup WNS at TT, FF, func | slack at least 0 | +134.9, +196.1 ps | run 16 | 9b40537+3 |
| hold WNS at FF, TT, SS, func | slack at least 0 | +2.4, +7.2, +10.7 ps | run 16 | 9b40537+3 |
| hold WNS in shift | slack at least 0 | +2.4 ps at FF, +10.7 ps at SS | run 16 | 9b40537+3 |
| slew, capacitance | 0.32 ns, Liberty limits | none over (worst 0.314 ns at SS) | run 16 | 9b40537+3 |
| port skew from the mean arrival | at most 45.45 ps | 24.3 ps at SS | run 13 | 813f4c7+4 |
| clock pin transition | at most 60 ps | 53.4 ps at TT | run 13 | 813f4c7+4 |
| clk insertion at SS (min, mean, max) | mean at most 600 ps, spread at most 170 ps (doc/plan.rst, section 9.5) | 460.7, 543.9, 605.8 ps; spread 145.1 ps | run 16, rule report | 9b40537+3 |
| hold buffers | reported | 9,010 at the tree (repair's message), 4,567 in the route repair, 257 in the ECO route | run 16 | 9b40537+3 |
| global route overflow | none before detailed route | 1 (M2); run 14: 143 on M3 from a scan link through the keep-out | run 16 | 9b40537 |
| router violations | none | 0 after the first route and after the ECO route | run 16 | 9b40537+3 |
| DRC | no class beyond a stock block's | pass | run 16 | 9b40537+3 |
| LVS | clean | pass | run 16 | 9b40537+3 |
| routing check | clean | pass | run 16 | 9b40537+3 |
| static IR drop | at most 2% per rail | 1.45% VDD, 1.45% VSS | run 16 | 9b40537+3 |
| power on the workload | reported | 109.6 mW at TT | run 16 | 9b40537+3 |
| SLVT share | at most 35% | 8.9% | run 16, rule report | 9b40537+3 |
| utilization, final | reported | 51.7% | run 16, rule report | 9b40537+3 |
| clock trunk below M6 beyond pin access | none | 209 shapes on 2,677 trunk nets, all under 1.9 um | run 16, rule report | 9b40537+3 |
| padding, reserved tracks | no violation | none, none | run 16, rule report | 9b40537+3 |
| scan shift, reset simulation | pass | pass, pass | run 16 | 9b40537+3 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (27 passed) | run 16 | 9b40537+3 |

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
shows it failing on seven bad inputs, and ends with a line `N passed, N failed`. CI took 1,202 s at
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
