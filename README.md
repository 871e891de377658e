# Brisk-PKF

Brisk-PKF is the Bragg-peak finder slice of an XFEL imager's data-reduction die. One slice serves a
64 x 64-pixel tile. It takes 16 calibrated 16-bit pixels per cycle at 1.1 GHz, keeps five frames in
SRAM, estimates a per-ring background with a sigma-clipped second pass, reduces every connected group
of pixels above the signal-to-noise threshold to one peak with a fixed-iteration cellular automaton,
and sends a background-subtracted 5 x 5 record per peak and a summary per frame on a 64-bit
AXI4-Stream. It is one flat block, `brisk_pkf`, on ASAP7 with 14 SRAM macros.

![final layout of run 11](runs/images/r11_final.png)

The specification is doc/plan.rst. The ports and registers are in doc/interface.rst, the review
findings in doc/design_review.rst and the die integration notes in doc/integration.rst.

## Status

The block is not signed off. Run 11, a whole `make signoff` on a clean clone of commit f609b70,
took the design through synthesis, scan, the clock tree, global route, route repair, a detailed route
with no router violation, the ECO swaps and the final database, GDS and views (flow step passed after
3 h 31 min), and then ran the sign-off command and the project's own scripts on it
(runs/r11_release.rst). After the ECO, setup misses by -68.0 ps at SS on three frame-buffer read
endpoints, hold by -28.5 ps at FF on SRAM input pins and by -69.6 ps in shift mode on the reset
inputs; the DRC deck finds corner-spacing and V1-enclosure markers and 24 M2 shapes missing from the
GDS; the rule report still fails the clock-trunk layers on the balancing chains. The scan shift
simulation passes all 16 chains and the four-state reset simulation passes on the final netlist.
The sign-off verdict of run 11 and every open item are listed below and in signoff/pending. The
flow changes made after f609b70 (north-channel placement blockage, packed trunk delay chains, SRAM
hold uncertainty in the route repair, scan port budgets) have been judged on run 11's databases and
on run 12's global route, and have not yet been through a whole run.

RTL freeze: the RTL was frozen at commit 73666c2, whose last change gave the sequencer's acceptance
order a reset. Later RTL changes need a reason from a report, a review or a failing test. Run 08
contains none of those below, run 09 the first two:

| commit | change | reason |
|---|---|---|
| 464ca93 | clock-gate enables of 13 gates from a local register of the core reset | worst setup paths of runs 06 and 07 and of run 08's clock tree, from the core reset register through its tree into the gates' enables |
| 960dd70 | constant record and summary markers added at the output instead of stored | sign-off's rtl check (run 07 probe): record_memory[0..7][63] has no netlist partner, as synthesis ties the constant bit |
| 3143aa4 to b59f0d8 | finalizer tables written through a clock gate per row, dividers and square root with two result bits per stage, row clock gates on the output FIFO, summary slots, frame table and running sums, a narrower ingest delay line, one shared rotation for the integrator's window | sign-off's size check: 160,920 logic cells against 150,000; now 146,046 |
| 396ec67 | bank selection of the statistics fronts registered one stage ahead as a mask per bank and pixel, so the bank compare and the limits compare leave the cycle of the bank sums | reports of run 09's placement and clock tree: worst setup paths in the statistics fronts' sum-of-squares trees (-53.0 ps placed, -48.4 ps after the clock tree's repair at SS) |

The first two keep every port cycle-exact against the frozen RTL on all bench runs and 35 runs with
short core resets in a side-by-side simulation (not committed), except m_axis_tdata[63] while
m_axis_tvalid is low; the size changes keep the AXI-Stream and APB outputs cycle-exact on all
twelve bench runs in the same kind of comparison. Sign-off's lock, design, bench, coverage and
mutant checks pass on them. The size changes raise the clock gates from 134 to 297 and have not
been through the flow yet.

Flow changes after the freeze: the flops of register arrays keep the RTL's element names in
synthesis (flow/scripts/synth.tcl); the power grid ties the rails beyond the straps' ends at the via
keep-out and puts more via stacks on the SRAMs' supply stripes (flow/scripts/pdn.tcl); global
routing holds back more of M2 and M3 (flow/settings.tcl); a stage of its own repairs slew,
capacitance and hold on the global-route parasitics before the detailed route
(flow/scripts/route_repair.tcl); and an ECO stage on the extracted routed database
(flow/scripts/eco.tcl, 5_4_eco) repairs setup by threshold-voltage swaps that keep every cell's
place and every wire. The router routes the whole design again whenever it is called, so a repair
that adds cells after the route would cost a second full route. The branch balancing delays a
gated branch in front of its gate (flow/scripts/clock_balance.tcl, commit 8d0ae49), which took the
clock-tree stage's setup from -111.8 to -22.1 ps in a probe on run 08's placement. Run 09 contains
all of these.

Closed:
- Size: sign-off's size check counts 146,046 logic cells on the flow's synthesis of commit b59f0d8,
  against 150,000 allowed at automaton depth 5.
- Specification, interface description and review table with the plan review (R1 to R9) and the
  second review (C1 to C6).
- Bit-exact Python model with its own tests, and eleven generated cases in tests/cases.
- RTL of every unit, and the self-checking testbench with twelve runs. Sign-off's lock, design,
  bench, coverage (100% of lines, 99.2% of branches) and mutant checks pass.
- Constraints for the functional and scan-shift modes; the flow from synthesis to GDS, LEF, Liberty
  per corner, netlist, SPEF and SDC.
- Full scan with 16 chains stitched by place and clock leaf after the tree; the clock tree balanced
  by branch and at the SRAM clock pins, with the trunk from the clock port to the last gate on M6
  and M7 only.
- On the final database and netlist of run 11 (commit f609b70), sign-off's lock, size, structure,
  design, bench, placement, coverage, equivalence, mutants, rtl, gate simulation, crossings, grid,
  power, IR drop, parasitics, corners, macros, constrained and exceptions checks pass. Power and IR
  figures rest on the SRAMs' estimated power, and are estimates.
- The project's own scripts on run 11's final netlist: the scan shift simulation passes all 16
  chains and the four-state reset simulation passes. The rule report's padding, reserved tracks,
  SLVT share (9.1%), utilization (51.8%) and skew items pass. Each own script has been seen to fail
  on its bad inputs.

Open (signoff/pending holds each with its figure):
- Timing of run 11 after the ECO swaps: setup -68.0 ps at SS (3 endpoints, frame-buffer read nets
  across the north SRAM pair) and -15.2 ps at TT; hold -28.5 ps at FF (786 endpoints), mostly at
  SRAM input pins; hold in shift mode -69.6 ps at SS from rst_n into the core reset synchronizer.
  The north-channel placement blockage (commit 820cd27) took run 12's global-route setup from
  -248.3 to -60.0 ps and its overflow from 177 to 1; the SRAM hold uncertainty of the route repair
  (commit 4ec03f7) is not yet routed.
- Slew over 0.32 ns on 50 pins in u_record_out (0.445 ns at SS), one clock pin at 80 ps against
  60 ps at TT and one port register 47.4 ps from the mean against 45.45 ps (run 11).
- DRC on run 11: V1.M2.EN.2, M3.S.6, M2.S.6 and V1.S.3 markers (about 61,000 in 185 of 924
  windows, against one in run 06), and 24 M2 shapes of the database missing from the GDS, which
  also fails LVS's trace. The cause is not found yet.
- The rule report fails the clock-trunk layers on run 11: 5,499 shapes of the balancing chains in
  front of the gates lie below M6. Commit 98faa65 packs each chain beside its gate; run 12's global
  route has no trunk guide below M6, and no route has been made with it yet. Its bad-input case for
  a low trunk wire cannot show a failure while the item already fails.
- The scan ports' budgets in the functional mode are now stated in signoff/brisk_pkf.toml; the sdc
  check has not run on them in a whole run.
- The ring decoder (ingest_word_5 to ingest_ring_6, 19 cells) is the worst placed path (-77.7 ps in
  run 11, met after the tree's repair). A balanced sum of its boundary counts was proved equal and
  gave no gain, so it was not kept.
- Run 12 (commit 98faa65) reached the route repair; its detailed route was stopped by the machine's
  memory while run 11's sign-off ran.
- Five mutant survivors, which change nothing visible at the ports, and the detect front, which is
  kept out of the mutant draw (signoff/brisk_pkf.toml gives the reason).

## Targets and results

The figures come from the runs named in the table. runs/runs.rst lists every run.

| target | specification | result | run | commit |
|---|---|---|---|---|
| frame rate | 256 cycles a frame | 256 | bench workload | 1cf27e7 |
| frame latency | at most 1,280 cycles | 1,156 | bench workload | 1cf27e7 |
| automaton depth | 5 to 9, nearest 50,000 cells | 5 | run 01 | 1538866 |
| synthesized cells | 100,000 planned, 150,000 logic cells at most | 172,008 (161,200 logic) | run 01 | 1538866 |
| synthesized cells | 100,000 planned, 150,000 logic cells at most | 154,623 (146,046 logic), sign-off's size check on the flow's synthesis, not yet in a flow run | size check | b59f0d8 |
| placed cells | about 50,000 planned | 171,678 | run 02 | 1cf27e7 |
| setup WNS, TNS at SS 0.63 V 100 C, placed | slack at least 0 | -21.1 ps, -205.0 ps | run 02 | 1cf27e7 |
| setup WNS at SS, clock tree | slack at least 0 | -65.0 ps | run 04 | 92b3cd9 |
| hold WNS at FF, clock tree | slack at least 0 | -24.0 ps | run 04 | 92b3cd9 |
| SLVT share | at most 35% | 11.4% | run 06 | 329c0d7 |
| static IR drop | 2% per rail | 3.93% VDD, 4.05% VSS (estimate, SRAM power estimated) | run 06 | 329c0d7 |
| power on the workload | reported | 107.4 mW, of it 80.6 mW SRAM estimate | run 06 | 329c0d7 |
| utilization at placement | 48% at the start | 48.7% | run 02 | 1cf27e7 |
| utilization, routed | reported | 50.6% | run 06 | 329c0d7 |
| clk insertion at SS (min, mean, max) | reported | 429.8, 512.2, 612.1 ps; SRAM pins 464.2 to 511.1 ps | run 06 | 329c0d7 |
| clock trunk below M6 beyond pin access | none | 128 shapes on the 47 trunk nets | run 06 | 329c0d7 |
| padding, reserved tracks | no violation | none, none | run 06 | 329c0d7 |
| global route overflow | none before detailed route | 484, trunks none below M6 | run 05 | f85f4c3 |
| router violations | none | 1 (short through the keep-out) | run 06 | 329c0d7 |
| setup WNS, TNS at SS, extracted | slack at least 0 | -66.5 ps, -1,818 ps | run 06 | 329c0d7 |
| hold WNS at FF, extracted | slack at least 0 | -30.9 ps | run 06 | 329c0d7 |
| layout | signed off | routed, not signed off | run 06 | 329c0d7 |
| placed cells, frozen RTL | about 50,000 planned | 172,987 (SLVT 11.0%, utilization 48.9%) | run 08 | 3f42a38 |
| setup WNS, TNS at SS, placed | slack at least 0 | -38.2 ps, -236.8 ps | run 08 | 3f42a38 |
| setup WNS, TNS at SS, clock tree | slack at least 0 | -111.8 ps, -967.2 ps | run 08 | 3f42a38 |
| hold WNS at FF, clock tree | slack at least 0 | -22.1 ps (13,429 hold buffers) | run 08 | 3f42a38 |
| global route overflow | none before detailed route | 538 (M3 451) | run 08 | 3f42a38 |
| placed cells | about 50,000 planned | 173,371 (SLVT 10.9%, utilization 48.9%) | run 09 | dbbd007 |
| setup WNS, TNS at SS, placed | slack at least 0 | -53.0 ps, -946.3 ps | run 09 | dbbd007 |
| placed cells | about 50,000 planned | 156,424 (SLVT 11.2%, utilization 48.8%) | run 10 | 5574e35 |
| setup WNS, TNS at SS, placed | slack at least 0 | -18.5 ps, -57.8 ps | run 10 | 5574e35 |
| setup WNS at SS, clock tree | slack at least 0 | -9.6 ps | run 10 | 5574e35 |
| global route overflow | none before detailed route | 9 (M6 8, M2 1) | run 10 | 5574e35 |
| router violations | none | 0 | run 10 | 5574e35 |
| setup WNS, TNS at SS, extracted | slack at least 0 | -125.9 ps, -1,548.1 ps | run 10 | 5574e35 |
| hold WNS at SS, FF, extracted | slack at least 0 | -32.5 ps, -17.8 ps | run 10 | 5574e35 |
| setup WNS, TNS at SS, after the ECO swaps | slack at least 0 | -117.1 ps, -294.3 ps (5 endpoints) | run 10 | c340bd8 |
| placed cells | about 50,000 planned | 155,041 (SLVT 9.9%, utilization 48.8%) | run 11 | f609b70 |
| setup WNS, TNS at SS, placed | slack at least 0 | -77.7 ps, -1,849.1 ps | run 11 | f609b70 |
| global route overflow | none before detailed route | 177 (M3 143) | run 11 | f609b70 |
| router violations | none | 0 | run 11 | f609b70 |
| setup WNS at SS, TT, signed-off timing | slack at least 0 | -68.0 ps (3 endpoints), -15.2 ps | run 11 | f609b70 |
| hold WNS at FF, TT, SS, func | slack at least 0 | -28.5 ps (786 endpoints), -19.8 ps, -5.6 ps | run 11 | f609b70 |
| hold WNS in shift at SS | slack at least 0 | -69.6 ps (rst_n) | run 11 | f609b70 |
| SLVT share, final | at most 35% | 9.1% | run 11 | f609b70 |
| utilization, final | reported | 51.8% | run 11 | f609b70 |
| clk insertion at SS (min, mean, max), skew | reported | 493.8, 572.8, 656.4 ps; skew 162.6 ps | run 11 | f609b70 |
| clock trunk below M6 beyond pin access | none | 5,499 shapes | run 11 | f609b70 |
| padding, reserved tracks | no violation | none, none | run 11 | f609b70 |
| scan shift, reset simulation | pass | pass, pass | run 11 | f609b70 |
| global route overflow, setup WNS at SS | none, slack at least 0 | 1, -60.0 ps | run 12 | 98faa65 |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only its verdict
SIGNOFF PASS counts as signed off), OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Build and test

The test command is `make test` (scripts/ci_test.sh), which CI runs through `.ci/run`. It runs the
model's own tests, checks that the generated cases are current, runs `signoff run --only
lock,design,bench,coverage,mutants`, takes the flow through a quick placement in build/ci_flow, runs
`signoff run --early` on that database, runs the floorplan check and shows it failing on six bad
inputs, and ends with a line `N passed, N failed`. It takes about 35 minutes. The quick placement
leaves out the timing-driven passes, so its timing is not the flow's.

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
| `make final` | fill, final netlist, SPEF, SDC, LEF, GDS and Liberty at SS, TT and FF |
| `make grt` | global route of the placed design with the congestion by region |
| `make check` | the floorplan check on the placed database |
| `make early` | sign-off's early checks on the placed database |
| `make signoff` | scripts/signoff.sh: the flow to GDS, the whole sign-off run and the project's own scripts |

The project's own scripts run on the final database and netlist: scripts/scan_shift_sim.sh,
scripts/reset_xsim.sh and scripts/final_rules.sh, with scripts/gate_bad_inputs.sh and
scripts/final_rules_cases.sh for their bad inputs. Unit benches of the statistics and detection
units are in tests/unit (tests/unit/README.rst). build/ may be a link to a folder outside the
checkout. Every result can be rebuilt from committed files.

Each flow stage saves its database under build/flow, and make starts again from the first stage
whose database is missing or older than its inputs, so a stopped `make signoff` continues where it
stopped when it is run again in the same checkout. The detailed route needs about 48 GB of memory
on the whole design; with less, a swap file is needed.
