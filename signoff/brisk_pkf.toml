# ----------------------------------------------------------------------
# brisk_pkf.toml: sign-off configuration of the slice
# ----------------------------------------------------------------------

# The die feeds each rail at points on the M9 straps, never over whole
# straps (flow/scripts/feed_points.py writes them)
include  = ["signoff/brisk_pkf.limits.toml", "signoff/brisk_pkf.feed.toml"]
design   = "design.json"

# About 200,000 cells after the tree and repair: every tool's time-out is
# stretched accordingly.
patience = 4

# ----------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------

# The final stage by default; an earlier database may be judged with
# -D final=5_1_cts while the layout is under way.
[vars]
final = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/$final.odb"
gds   = "build/flow/$final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/brisk_pkf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brisk_pkf_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit's SRAM views without their placeholder power tables, so that
# power.macro_mw, the specification's estimate, is each SRAM's whole power
# (flow/scripts/macro_libs.py, make macro-libs)
[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]
lib   = { typical = "build/macro_libs/fakeram7_256x256.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]
lib   = { typical = "build/macro_libs/fakeram_256x128.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lib   = { typical = "build/macro_libs/fakeregfile_64x64.lib" }

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words at byte addresses, so the two lowest address bits are not decoded"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request_reg", "u_regs.acknowledge_reg"]
reason = "request and acknowledge levels of the APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.capture_reg"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and reaches only its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.capture_reg"]
modes  = ["func"]
reason = "the APB reset pin is asynchronous and reaches only its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stable_reg"]
modes  = ["func"]
reason = "the synchronized core reset enters the APB domain through the bridge's synchronizer, which ends a pending access"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.request_write_reg", "u_apb_bridge.request_wdata[*]_reg", "u_apb_bridge.request_address[*]_reg"]
to     = ["u_regs.command_write_reg", "u_regs.command_wdata[*]_reg", "u_regs.command_address[*]_reg"]
reason = "held while the request level is high; the core takes them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.acknowledge_error_reg", "u_regs.acknowledge_rdata[*]_reg"]
to     = ["u_apb_bridge.apb_prdata[*]_reg", "u_apb_bridge.apb_pslverr_reg"]
reason = "loaded only at the clk edge that raises the acknowledge, while the bridge's synchronized acknowledge is low, and held until the next such edge: a core reset leaves them, and a refusal after a core reset waits 40 clk cycles, longer than the three pclk periods in which the bridge can still take an acknowledge that the reset cut; the bridge takes them when its synchronized acknowledge is high"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

# ----------------------------------------------------------------------
# Port budgets in scan shift
# ----------------------------------------------------------------------

# The specification gives port budgets for the functional mode only. In
# shift both clocks run at 10 ns from the tester, and every port gets 40% of
# that period on each side.

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "pix_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "presetn"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

# ----------------------------------------------------------------------
# Scan port budgets in the functional mode
# ----------------------------------------------------------------------

# The scan ports are idle in the functional mode (scan_en held at 0), and
# the specification states no budget for them. The SDC gives chains 0 to
# 14 the stream ports' 450 ps against clk and chain 15 4 ns against pclk.
# A budget is the least delay that the SDC must assume, so chain 15 meets
# the same entries.

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.45]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------

# The row assembly writes row_bits[16*word +: 16]. Yosys writes that as a
# part-select with a negative start, active[$signed(-16*word) +: 64], which
# Verilator 5.046 evaluates as if the start were 0, so only word 0 of every
# row reaches the automaton and the unmutated bench fails. Icarus gives the
# right result for the same construct. tests/unit/run_detect_mutants.py
# mutates the unit and its automaton instead. Tried again without this keep
# under signoff 1.6d: the unmutated workload run still fails on Yosys's
# reading (FOUND 3, expected 18 in frame 0), on the same part-select.
[[mutants.keep]]
module = "pkf_detect_front"
reason = "tool: Verilator misreads Yosys's part-select with a negative start in the row assembly, so the unmutated bench fails on the netlist though the RTL passes; the unit is mutated by tests/unit/run_detect_mutants.py"
