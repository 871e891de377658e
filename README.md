# Brisk-PKF

Brisk-PKF is the Bragg-peak finder slice of an XFEL imager's data-reduction die. One slice serves a
64 x 64-pixel tile. It takes 16 calibrated 16-bit pixels per cycle at 1.1 GHz, keeps five frames in
SRAM, estimates a per-ring background with a sigma-clipped second pass, reduces every connected group
of pixels above the signal-to-noise threshold to one peak with a fixed-iteration cellular automaton,
and sends a background-subtracted 5 x 5 record per peak and a summary per frame on a 64-bit
AXI4-Stream. It is one flat block, `brisk_pkf`, on ASAP7 with 14 SRAM macros, in a fixed outline of
325.134 x 271.080 um.

![units of the final layout](runs/images/r16_regions.png)

The picture shows the final database by unit, drawn by flow/scripts/region_image.py
(`make region-image`, generated) from run 16's database; run 17's cells are the same, and its
picture is equal byte for byte. The SRAMs are dark grey, the via keep-out on the west edge is
hatched, and the legend names the units. The supply straps of run 17 are drawn in
runs/images/r17_supply.png and the clock trunk on M6 and M7 in runs/images/r16_trunk.png.

The specification is doc/plan.rst. The ports and registers are in doc/interface.rst, the review
findings in doc/design_review.rst and the die integration notes in doc/integration.rst. Every run is
listed in runs/runs.rst, with a record for each.

## Status

The block is signed off, and release 1.0 is tagged: run 17 (runs/r17_release.rst) gave `SIGNOFF
PASS brisk_pkf: 29 passed` with the release bars (`signoff run --release`; not applicable: frozen,
antenna, rebuilt, levels, faults), on the final database of run 16's layout with the PDN ECO stage,
at commit 72dcbc8. The lock check compared the locked files and passed. Setup and hold are met at
every corner in both modes, the static drop from the die's 40 um feed points is 1.84% on VDD and
1.82% on VSS, and DRC, LVS and the routing check are clean.

Run 16's sign-off fed the IR analysis over the whole M9 straps, which the plan rules out, and
counted the kit's placeholder SRAM power on top of the specification's estimates. With the feed
points its drop was 2.11% (SRAM power as specified); run 17 adds M8 straps after routing and reads
the SRAM views without their power tables (runs/r17_release.rst, sections 2 and 3).

Of the project's own scripts, scan shift, reset simulation and the gate-level bad inputs pass; the
rule report fails on its clock-trunk item (below).

Closed:
- Size: 146,046 logic cells in sign-off's size check against 150,000 at automaton depth 5 (run 13).
- Specification, interface description and review table with the plan review (R1 to R9) and the
  second review (C1 to C6); the plan brought to the fixed outline, with the placed size by unit,
  the clock tree budget against run 17 and the grid's figures (doc/plan.rst, sections 1.1, 9.5,
  10.4 and 11.2).
- Bit-exact Python model with its own tests, and eleven generated cases in tests/cases.
- RTL of every unit, and the self-checking testbench with twelve runs. Sign-off's lock, design,
  bench, coverage and mutant checks pass. The detect front, which sign-off's mutant draw leaves out
  because of a tool fault (tried again under signoff 1.6d, same fault), is mutated by the project's
  own check: 29 of 30 caught.
- Slack, slew and capacitance, clocks and port skew, DRC, LVS, routing, IR and power (run 17).
- The outline fixed at RTL freeze at 325.134 x 271.080 um (88,137 um2), held by the floorplan check.
- Full scan with 16 chains, ordered by clock-gate branch and leaf; the clock tree balanced by branch
  and at the SRAM clock pins, with the trunk from the clock port to the last gate on M6 and M7.
- The hand-off to die integration built by `make handoff` from run 17's final database
  (doc/integration.rst).

Open (signoff/pending holds the rule report's rows):
- Rule report: 209 clock-trunk shapes below M6 beyond pin access (runs 16 and 17; best 155 in run
  14), all short: of the 200 listed, 164 under 0.2 um (M5 jogs where the router moves an M6 trunk
  wire to another track) and the longest 1.872 um (a pin-access wire just past the report's 1.0
  um). Three attempts on the trunk layers are behind it (signoff/pending). Its low-trunk-wire
  bad-input case cannot show a failure while the item fails.

## Release 1.0

Release 1.0 is the commit tagged v1.0. Its figures come from run 17: the layout of run 16 (a whole
flow from a clean clone of 9b40537, with the ECO route of 7267432) carried through the PDN ECO and
final stages of 72dcbc8, its record run (`signoff run --record --only power,ir`) and its release run
(`signoff run --release`, SIGNOFF PASS, 29 passed) at 72dcbc8. The commits after 72dcbc8 up to the
tag change documents, the pending list and runs/signoff.csv only.

Signed off: function (bench, coverage, mutants, equivalence, gate-level simulation), structure and
crossings, timing in both modes at SS, TT and FF with extracted parasitics, electrical rules,
clocks and port skew, the grid, IR drop from the die's feed points, power (55.97 mW at TT on the
workload with the specification's SRAM estimates), placement, DRC, LVS and routing.

Open: the rule report's 209 clock-trunk shapes below M6 beyond pin access, above. The die's router
sees only the LEF abstract, which obstructs M1 to M5, so they do not change what the die may
route over the block.

The hand-off (GDS, LEF abstract, Liberty abstract per corner, netlist, SPEF per corner, SDC per
mode, pin order, rule report, abstract check and manifest) is built by `make handoff` from the
final database; doc/integration.rst describes it, and doc/brisk_pkf_pins.csv is run 17's pin
order.

## Targets and results

Each row gives the latest measured result of a target, with the run and commit that made it.
Timing, slew, IR and power figures are sign-off's on run 17's extracted final database, the rule
report's figures the project's own script's on the same database, unless the row says otherwise;
runs/runs.rst lists every run. Commit 72dcbc8 stands for run 17: run 16's stages to the ECO route
(9b40537 and 7267432), with the PDN ECO, final stage and sign-off of 72dcbc8.

| target | specification | result | run | commit |
|---|---|---|---|---|
| frame rate | 256 cycles a frame | 256 | bench workload, sign-off's bench check | 813f4c7 |
| frame latency | at most 1,280 cycles | 1,156 | bench workload, sign-off's bench check | 813f4c7 |
| automaton depth | 5 to 9, nearest 50,000 cells | 5 | run 01 | 1538866 |
| synthesized logic cells | at most 150,000 | 146,046 (size check) | run 13 | 813f4c7 |
| outline | die area at most 88,200 um2 | 325.134 x 271.080 um, 88,137 um2 | run 13 | 813f4c7 |
| placed cells | about 50,000 planned | 156,483 (doc/plan.rst, section 1.1: 156,241 in run 13) | runs 14 and 16 | dfe7a35, 9b40537 |
| setup WNS at SS 0.63 V 100 C, func | slack at least 0 | +6.3 ps | run 17 | 72dcbc8 |
| setup WNS at TT, FF, func | slack at least 0 | +136.1, +196.4 ps | run 17 | 72dcbc8 |
| hold WNS at FF, TT, SS, func | slack at least 0 | +2.4, +7.2, +11.5 ps | run 17 | 72dcbc8 |
| hold WNS in shift | slack at least 0 | +2.4, +7.2, +11.5 ps_SHIFT | run 17 | 72dcbc8 |
| slew, capacitance | 0.32 ns, Liberty limits | none over (worst 0.315 ns at SS) | run 17 | 72dcbc8 |
| port skew from the mean arrival | at most 45.45 ps | 30.3 ps at SS | run 17 | 72dcbc8 |
| clock pin transition | at most 60 ps | 57.0 ps at TT | run 17 | 72dcbc8 |
| clk insertion at SS (min, mean, max) | mean at most 600 ps, spread at most 170 ps (doc/plan.rst, section 9.5) | 462.9, 546.1, 607.3 ps; spread 144.4 ps | run 17, rule report | 72dcbc8 |
| hold buffers | reported | 9,010 at the tree (repair's message), 4,567 in the route repair, 257 in the ECO route | run 16 | 9b40537+3 |
| global route overflow | none before detailed route | 1 (M2) | run 16 | 9b40537 |
| router violations | none | 0 after the first route and after the ECO route | run 16 | 9b40537+3 |
| DRC | no class beyond a stock block's | pass (0 markers beyond a stock block's) | run 17 | 72dcbc8 |
| LVS | clean | pass | run 17 | 72dcbc8 |
| routing check | clean | pass | run 17 | 72dcbc8 |
| static IR drop from the die's feed points | at most 2% per rail | 1.84% VDD, 1.82% VSS (52 and 54 feed points; whole straps fed: 1.45% in run 16) | run 17 | 72dcbc8 |
| power on the workload | reported, SRAMs at 26.8 mW | 55.97 mW at TT | run 17 | 72dcbc8 |
| SLVT share | at most 35% | 8.9% | run 17, rule report | 72dcbc8 |
| utilization, final | reported | 51.7% | run 17, rule report | 72dcbc8 |
| clock trunk below M6 beyond pin access | none | 209 shapes on 2,677 trunk nets, all under 1.9 um | run 17, rule report | 72dcbc8 |
| padding, reserved tracks | no violation | none, none | run 17, rule report | 72dcbc8 |
| scan shift, reset simulation | pass | pass, pass | run 17 | 72dcbc8 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with the release bars (29 passed) | run 17 | 72dcbc8 |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only its verdict
SIGNOFF PASS counts as signed off), OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Build and test

The test command is `make test` (scripts/ci_test.sh), which CI runs through `.ci/run`. It runs the
model's own tests, checks that the generated cases are current, tests the DEF rewrite before
streaming, runs the detect front's own mutation check and shows it failing on a bench that checks
nothing, writes the SRAM views that sign-off reads, runs `signoff run --only
lock,design,bench,coverage,mutants`, takes the flow through a quick placement in build/ci_flow, runs
`signoff run --early` on that database, runs the floorplan check and shows it failing on seven bad
inputs, and ends with a line `N passed, N failed`. The pytest step also tests the feed-point and SRAM
view generators against bad inputs. CI aims at 20 minutes: a clean clone of af9d397 took 1,276 s
with 4 threads while a flow stage ran beside it, and one of cef6f5a 1,083 s on an idle machine. The
simulations (about 9 minutes) and the quick placement (about 14) run side by side and take most of
it; the quick placement leaves out the timing-driven passes, so its timing is not the flow's.

| command | what it does |
|---|---|
| `make cases` | regenerates tests/cases from model/gen_cases.py |
| `make macro-libs` | the SRAM views without the kit's placeholder power tables, which sign-off reads |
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
| `make pdn-eco` | more M8 straps of each rail on the routed database, for the die's feed points |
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
