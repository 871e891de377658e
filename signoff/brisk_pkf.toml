# ----------------------------------------------------------------------
# brisk_pkf.toml: sign-off configuration of the slice
# ----------------------------------------------------------------------

include = "signoff/brisk_pkf.limits.toml"
design  = "design.json"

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

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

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
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------

[[mutants.keep]]
module = "pkf_detect_front"
reason = "in the zero-delay simulation of Yosys's reading, its per-entry clock gates capture data launched in the same edge by the frame store and the ring map, which the RTL simulation orders correctly"
