# Brisk-PKF

Brisk-PKF is the Bragg-peak finder slice of an XFEL imager's data-reduction die. One slice serves a
64 x 64-pixel tile. It takes 16 calibrated 16-bit pixels per cycle at 1.1 GHz, keeps five frames in
SRAM, estimates a per-ring background with a sigma-clipped second pass, reduces every connected group
of pixels above the signal-to-noise threshold to one peak with a fixed-iteration cellular automaton,
and sends a background-subtracted 5 x 5 record per peak and a summary per frame on a 64-bit
AXI4-Stream. It is one flat block, `brisk_pkf`, on ASAP7 with 14 SRAM macros, in a fixed outline of
325.134 x 271.080 um.

![units of the final layout](runs/images/r20_regions.png)

The picture shows run 20's final database by unit, drawn by flow/scripts/region_image.py (`make
region-image`, generated). The SRAMs are dark grey, the via keep-out on the west edge is hatched, and
the legend names the units. The supply straps of run 20 are drawn in runs/images/r20_supply.png and
the clock trunk on M6 and M7 in runs/images/r20_trunk.png.

The specification is doc/plan.rst. The ports and registers are in doc/interface.rst, the review
findings in doc/design_review.rst and the die integration notes in doc/integration.rst. Every run is
listed in runs/runs.rst, with a record for each.

## Status

The mended RTL of a255627 is signed off in run 21 (runs/r21_drc_eco.rst): SIGNOFF PASS with the
release bars, 29 groups passed, on run 20's layout with the DRC ECO stage of ff5f981. Run 21 reuses
run 20's databases up to the PDN ECO, so it is not named a release. The figures below come from
runs 20 and 21 at those commits, unless a line names another run.

Release 1.0 (commit 4d84505) is not reproduced by a clean checkout. Its verdict, SIGNOFF PASS with
the release bars in run 17, came from run 16's databases, reused up to the ECO route. A whole `make
signoff` of 4d84505 from a clean clone (run 18, runs/r18_clean_checkout.rst) gave SIGNOFF FAIL on
slew. Commit 9e62dec fixed the slew (fanout limit, slew margins, final stage timed at three corners;
doc/plan.rst, section 11.2), and its whole run from a clean clone (run 19, runs/r19_release.rst)
missed setup at SS by 27.9 ps on one ring bank side's accumulator.

Run 20 (runs/r20_release.rst) is the whole `make signoff` of a255627 with the release bars, from a
clean clone with an empty build folder. a255627 carries two RTL mends (c207440): the held map banks
take a newly taken frame buffer's bank from the acceptance register until its gated field register
loads it, and the acknowledge's error flag and read data are kept through a core reset, with a
refusal after a core reset waiting 40 cycles. The bench's `map_switch` and `resets` runs test both
(doc/plan.rst, section 12), and both tests fail on the RTL before c207440. The ECO route's setup
round now takes each failing path's slowest stage that has a stronger master (2904783). The flow met
timing at every corner: its final stage reads setup +3.1 ps at SS and hold +3.6 ps at FF, with a
worst slew of 0.313 ns at SS.
Run 20's sign-off with the release bars gave SIGNOFF FAIL (runs/r20_release.rst, section 6): 27
groups passed, slack (36 of 36 items) and electrical (13 of 13) among them, with DRC, LVS, gatesim,
power and IR, and two failed. Routing found one M3 corner spacing between a signal net and a clock
leaf net, which the ECO route had left while its own count of violations was 0. Record found the
cell area and power of runs/signoff.csv still at run 17's figures; a `--record` run on run 20's
database renewed them (73c1274). Release 1.1 is not made, and release 1.0 stays the last release,
with the reservation above.

Run 21 (runs/r21_drc_eco.rst) takes run 20's databases up to the PDN ECO and adds the DRC ECO stage
of ff5f981 (`make drc-eco`), which routes again the nets of the router-rule markers listed in
flow/drc_eco_settings.tcl and checks each one with the router's checker, then the final stage and a
new sign-off run with the release bars. The stage routed the one listed net again, and the router's checker
finds no marker at that point (runs/r21_drc_eco.rst, section 2). The final netlist is run 20's, byte
for byte, and the final stage reads run 20's timing (setup +3.09 ps at SS, hold +3.61 ps at FF).
Run 21's sign-off with the release bars gave SIGNOFF PASS (runs/r21_drc_eco.rst, section 3), so
the mended RTL has a signed-off layout, and the hand-off of doc/integration.rst is built from it.

The scripted trunk repair of flow/scripts/trunk_repair*.tcl and trunk_repair_drc.py is a probe, not a
flow stage, and neither the build nor CI runs it. It runs on run 17's final database, which commit
72dcbc8 builds (runs/r17_trunk_probe.rst), and was not applied to runs 20 or 21.

Closed:
- Sign-off of the mended RTL: SIGNOFF PASS with the release bars in run 21 (29 groups passed, routing
  and record among them), after run 20's SIGNOFF FAIL on one routing marker and on record.
- Size: 146,046 logic cells in sign-off's size check against 150,000 at automaton depth 5 (run 13).
- Specification, interface description and review table with the plan review (R1 to R9) and the
  second review (C1 to C6); the plan brought to the fixed outline, with the placed size by unit,
  the clock tree budget against run 17, the layout margins and the grid's figures (doc/plan.rst,
  sections 1.1, 9.5, 10.4, 11.2 and 11.3).
- Slew at every corner on whole runs from a clean checkout (runs 19 and 20, flow's final stage, whose
  extraction and views give sign-off's figures exactly on run 17's database).
- Setup and hold at every corner in runs 20 and 21: the flow's final stage reads +3.1 ps setup at SS
  and +3.6 ps hold at FF, and sign-off's slack group passes all 36 items in both.
- Clock insertion spread of `clk` at SS: 139.3 ps in run 20 against the plan's 170 ps (run 19 had
  171.8 ps).
- Bit-exact Python model with its own tests, and eleven generated cases in tests/cases.
- RTL of every unit, and the self-checking testbench with twelve runs. Sign-off's lock, design,
  bench, coverage and mutant checks pass. The detect front, which sign-off's mutant draw leaves out
  because of a tool fault (tried again under signoff 1.6d, same fault), is mutated by the project's
  own check: 29 of 30 caught with each of draw seeds 1 and 2, and both survivors and two further
  hand-built mutants are shown equivalent (tests/unit/README.rst).
- Counters through a core reset: the `backpressure` run lowers `rst_n` in each of the 17 cycles from
  a first beat that reclaims a frame and drops its records (the 16 cycles in which a counter may
  still be taking a port event, doc/interface.rst, section 5.7), and reads every counter after each
  reset. `make bench-faults` (tests/bench_faults.py, also in CI) applies listed one-line RTL faults
  to a copy of the RTL and runs the named bench run on each: with the reset of the sequencer's
  dropped-record count removed, `backpressure` fails (DROPS reads 15 after a reset falling one cycle
  after the reclaiming beat), and it passes on the unmodified RTL.
- The outline fixed at RTL freeze at 325.134 x 271.080 um (88,137 um2), held by the floorplan check.
- Full scan with 16 chains, ordered by clock-gate branch and leaf; the clock tree balanced by branch
  and at the SRAM clock pins, with the trunk from the clock port to the last gate on M6 and M7.

Open (signoff/pending holds the rule report's rows):
- Three more one-line faults of the same kind pass all twelve bench runs: the resets of the
  sequencer's `count_malformed`, `count_no_room` and `count_beyond` removed, each tried alone on the
  RTL of a255627, which is unchanged since. Each count is loaded in the cycle after its event, so a core reset falling in
  that cycle would leave it to be added after the reset; no bench run places a reset there. (The
  same fault on `count_frame` fails `backpressure`.)
- The bench changed after run 21. Sign-off's bench, coverage and mutant checks pass with it, and
  its gatesim check passes every run on the synthesized netlist of this commit's RTL (from three
  random starts and from all ones), but gatesim has not been run with it on run 21's final netlist,
  which this machine does not hold; sign-off fails that item for the missing database.
  Sign-off's bench check notes that the twelve runs take about 53 s together, over the 40 s beyond
  which it warns that gatesim and mutants slow down (46 s before the reset sweep).
- Run 21 reuses run 20's databases up to the PDN ECO, so it is not a whole run from a clean checkout
  of its commit, and release 1.1 is not made from it. The DRC ECO stage's list names run 20's net and
  point; a whole run whose route differs leaves that entry alone, and its own markers would need a
  new list. The flow has no check of its own over the whole die that finds what sign-off's routing
  check finds (the router's checker over the whole die took over 40 GB, and in a window it also marks
  shapes that sign-off does not), so the list is filled from sign-off's report.
- Rule report: 206 clock-trunk shapes below M6 beyond pin access on 2,107 trunk nets in runs 20 and 21, 161
  in run 19 and 209 in run 17 (best 155 in run 14). Four attempts are behind it (signoff/pending).
  The fourth, a scripted M7 bridge for each M5 jog on the routed database, took run 17's 209 to 84
  with the router's checker clean on the edited windows (runs/r17_trunk_probe.rst). It is a probe,
  not a flow stage, and it leaves the low detours and the pin-access wires that link two to four
  sinks of one net. The low-trunk-wire bad-input case cannot show a failure while the item fails.
- `make handoff` ends with an error after writing every view, because the rule report fails. The
  hand-off described in doc/integration.rst was built from run 21's database.
- Known weaknesses of the mends in c207440. The refusal's 40 cycles cover three `pclk` periods only
  at the specified clocks (10 ns and 909 ps); a slower `pclk` or a faster `clk` would shorten the
  margin. The held banks reach the map port two cycles after the frame table; this is not visible at
  the ports, because two APB accesses reach the core at least three `pclk` periods apart. On the RTL
  before the mend, the swept map writes of `map_switch` hit the defect once (one write refused, and
  its row read back wrong), so that test's failure on the old RTL rests on a narrow window.

## Releases

Each release is named by its commit; the landed history carries no tag.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | 4d84505 (design at 72dcbc8) | 17 | SIGNOFF PASS with the release bars (29 passed), but on run 16's databases reused up to the ECO route. A clean checkout of 4d84505 (run 18) gave SIGNOFF FAIL on slew. |
| 1.1, not made | 9e62dec | 19 | Whole run from a clean clone with the release bars. Sign-off's electrical check passes at every corner; setup/func/SS fails by 27.9 ps on 3 endpoints, so SIGNOFF FAIL. |
| 1.1, not made | a255627 | 20 | Whole run from a clean clone with the release bars. SIGNOFF FAIL: 27 groups passed, slack and electrical among them; routing failed on one M3 corner spacing, and record on cell area and power still recorded from run 17. |
| not a release | ff5f981 (design at a255627) | 21 | SIGNOFF PASS with the release bars, on run 20's databases up to the PDN ECO with the DRC ECO stage; not a whole run from a clean checkout. |

## Targets and results

Each row gives the latest measured result of a target, with the run and commit that made it.
Timing, slew, IR and power figures are sign-off's on run 17's extracted final database, the rule
report's figures the project's own script's on the same database, unless the row says otherwise;
runs/runs.rst lists every run. Commit 72dcbc8 stands for run 17: run 16's stages to the ECO route
(9b40537 and 7267432), with the PDN ECO, final stage and sign-off of 72dcbc8. These are release
1.0's figures, which a clean checkout did not reproduce (run 18). Rows marked run 19 give that run's
figures from the flow's final stage and the rule report, on commit 9e62dec. Rows marked run 20 give
sign-off's figures of its release run for IR drop, power, port skew, clock pin transition, routing
and the verdict, and the flow's final stage's and the rule report's otherwise, on commit a255627;
sign-off's setup at SS and hold at every corner in run 20 equal the final stage's to 0.1 ps (setup
at TT and FF: +149.8 and +214.9 ps in sign-off).

| target | specification | result | run | commit |
|---|---|---|---|---|
| frame rate | 256 cycles a frame | 256 | bench workload, sign-off's bench check | 813f4c7 |
| frame latency | at most 1,280 cycles | 1,156 | bench workload, sign-off's bench check | 813f4c7 |
| automaton depth | 5 to 9, nearest 50,000 cells | 5 | run 01 | 1538866 |
| synthesized logic cells | at most 150,000 | 146,046 (size check) | run 13 | 813f4c7 |
| outline | die area at most 88,200 um2 | 325.134 x 271.080 um, 88,137 um2 | run 13 | 813f4c7 |
| placed cells | about 50,000 planned | 156,483 (doc/plan.rst, section 1.1: 156,241 in run 13); 155,655 in run 20 | runs 14, 16, 20 | dfe7a35, 9b40537, a255627 |
| setup WNS at SS 0.63 V 100 C, func | slack at least 0 | +6.3 ps; -27.9 ps in run 19; +3.1 ps in run 20 | runs 17, 19, 20 | 72dcbc8, 9e62dec, a255627 |
| setup WNS at TT, FF, func | slack at least 0 | +136.1, +196.4 ps; +147.6, +209.6 ps in run 20 | runs 17, 20 | 72dcbc8, a255627 |
| hold WNS at FF, TT, SS, func | slack at least 0 | +2.4, +7.2, +11.5 ps; +3.6, +4.3, +3.3 ps in run 20 | runs 17, 20 | 72dcbc8, a255627 |
| hold WNS in shift | slack at least 0 | +2.4, +7.2, +11.5 ps at FF, TT, SS; +3.6, +4.3, +3.3 ps in run 20 (sign-off) | runs 17, 20 | 72dcbc8, a255627 |
| slew, capacitance | 0.32 ns, Liberty limits | none over (worst 0.315 ns at SS); run 18: 26 pins over at SS, worst 0.349 ns at FF; run 19: 0.315 ns at SS, 0.230 ns at TT and FF; run 20: 0.313 ns at SS, 0.233 and 0.235 ns at TT and FF | runs 17, 18, 19, 20 | 72dcbc8, 4d84505, 9e62dec, a255627 |
| port skew from the mean arrival | at most 45.45 ps | 30.3 ps at SS; 20.3 ps in run 20 (sign-off) | runs 17, 20 | 72dcbc8, a255627 |
| clock pin transition | at most 60 ps | 57.0 ps at TT; 48.8 ps in run 20 (sign-off) | runs 17, 20 | 72dcbc8, a255627 |
| clk insertion at SS (min, mean, max) | mean at most 600 ps, spread at most 170 ps (doc/plan.rst, section 9.5) | 462.9, 546.1, 607.3 ps; spread 144.4 ps; run 19: 457.4, 544.6, 629.1 ps, spread 171.8 ps; run 20: 433.0, 506.3, 572.3 ps, spread 139.3 ps | runs 17, 19, 20, rule report | 72dcbc8, 9e62dec, a255627 |
| hold buffers | reported | 9,010 at the tree (repair's message), 4,567 in the route repair, 257 in the ECO route; run 20: 7,679, 4,198 and 148 | runs 16, 20 | 9b40537+3, a255627 |
| global route overflow | none before detailed route | 1 (M2); 0 in run 20 | runs 16, 20 | 9b40537, a255627 |
| router violations | none | 0 after the first route and after the ECO route, in runs 16 and 20 | runs 16, 20 | 9b40537+3, a255627 |
| DRC | no class beyond a stock block's | pass (0 markers beyond a stock block's), in runs 17 and 20 | runs 17, 20 | 72dcbc8, a255627 |
| LVS | clean | pass, in runs 17 and 20 | runs 17, 20 | 72dcbc8, a255627 |
| routing check | clean | pass; run 20: one M3 corner spacing (FAIL); run 21: pass | runs 17, 20, 21 | 72dcbc8, a255627, ff5f981 |
| static IR drop from the die's feed points | at most 2% per rail | 1.84% VDD, 1.82% VSS (52 and 54 feed points; whole straps fed: 1.45% in run 16); 1.57% VDD, 1.90% VSS in run 20 | runs 17, 20 | 72dcbc8, a255627 |
| power on the workload | reported, SRAMs at 26.8 mW | 55.97 mW at TT; 54.34 mW in run 20 | runs 17, 20 | 72dcbc8, a255627 |
| SLVT share | at most 35% | 8.9%; 10.5% in run 20 | runs 17, 20, rule report | 72dcbc8, a255627 |
| utilization, final | reported | 51.7%; 50.9% in run 20 | runs 17, 20, rule report | 72dcbc8, a255627 |
| clock trunk below M6 beyond pin access | none | 209 shapes on 2,677 trunk nets, all under 1.9 um; 161 on 2,645 in run 19; 206 on 2,107 in run 20 | runs 17, 19, 20, rule report | 72dcbc8, 9e62dec, a255627 |
| padding, reserved tracks | no violation | none, none, in runs 17 and 20 | runs 17, 20, rule report | 72dcbc8, a255627 |
| scan shift, reset simulation | pass | pass, pass, in runs 17 and 20 | runs 17, 20 | 72dcbc8, a255627 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with the release bars (29 passed) on reused databases; SIGNOFF FAIL on slew from a clean checkout (run 18); run 20: SIGNOFF FAIL on routing (one marker) and record, 27 groups passed; run 21: SIGNOFF PASS | runs 17, 18, 20, 21 | 72dcbc8, 4d84505, a255627, ff5f981 |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only its verdict
SIGNOFF PASS counts as signed off), OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Build and test

The test command is `make test` (scripts/ci_test.sh), which CI runs through `.ci/run`. It runs the
model's own tests, checks that the generated cases are current, tests the DEF rewrite before
streaming, runs the detect front's own mutation check and shows it failing on a bench that checks
nothing, writes the SRAM views that sign-off reads, runs `signoff run --only
lock,design,bench,coverage,mutants`, runs `make bench-faults`'s check and shows it failing on a list
whose line is left unchanged, takes the flow through a quick placement in build/ci_flow, runs
`signoff run --early` on that database, runs the floorplan check and shows it failing on seven bad
inputs, and ends with a line `N passed, N failed`. The pytest step also tests the feed-point and SRAM
view generators against bad inputs. A clean clone of 6f984ad took about 2,080 s with 4 threads (13
passed, 0 failed) with nothing else running; one of 73c1274, before the reset sweep and the fault
check, took about 1,060 s. The simulations (sign-off's function checks 978 s, the longest of them the
mutant check at 975 s, then the fault check and its bad input about 110 s each) and the quick placement
(1,468 s) run side by side and take most of it; the quick placement leaves out the timing-driven
passes, so its timing is not the flow's.

| command | what it does |
|---|---|
| `make cases` | regenerates tests/cases from model/gen_cases.py |
| `make macro-libs` | the SRAM views without the kit's placeholder power tables, which sign-off reads |
| `make function` | sign-off's lock, design and bench checks |
| `make mutants` | sign-off's mutant check |
| `make coverage` | sign-off's coverage check |
| `make bench-faults` | the one-line RTL faults of tests/cases/bench_faults.txt, each of which a bench run must catch |
| `make place` | synthesis, scan replacement, floorplan, power grid and placement under build/flow |
| `make cts` | clock tree, balancing, scan chains, port buffers and repair |
| `make route-global` | global route with the trunks on M6 and M7 |
| `make route-repair` | slew, capacitance and hold repair on the global-route parasitics |
| `make route` | detailed route of the repaired design |
| `make eco` | setup repair on the extracted routed database by threshold-voltage swaps |
| `make eco-route` | hold buffers and slew repair on the extracted routed database, routed again |
| `make pdn-eco` | more M8 straps of each rail on the routed database, for the die's feed points |
| `make drc-eco` | the nets of the router-rule markers listed in flow/drc_eco_settings.tcl routed again, checked by the router's checker |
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
