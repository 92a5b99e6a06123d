# ==============================================================================
# ahq.toml   Sign-off configuration of the top level
# ==============================================================================

# The bump feed points are generated from the power grid by flow/top/bumps.tcl.
include  = ["signoff/ahq.limits.toml", "flow/top/power_sources.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/ahq/synth.v"
def   = "build/ahq/6_final.def"
gds   = "build/ahq/ahq.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ahq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ahq_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The slice is hardened once and placed at every slice position. Its views come
# from the slice build.
[[macro]]
name = "ahq_slice"
lef  = "build/ahq_slice/ahq_slice.lef"
gds  = "build/ahq_slice/ahq_slice.gds"
lib  = { slow = "build/ahq_slice/ahq_slice_slow.lib", typical = "build/ahq_slice/ahq_slice_typical.lib", fast = "build/ahq_slice/ahq_slice_fast.lib" }

# The kit's models of these memories are wrong for this use, so the project's
# own stand in. The register file sits inside the slice.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func"]
reason = "both resets are asynchronous at the port and enter a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "in shift mode the synchronizer stages are links of their domain's scan chain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request$*", "u_apb_regs.acknowledge$*"]
reason = "level request from the APB side and level acknowledge from the core side, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.held_addr*", "u_apb_regs.held_write$*", "u_apb_regs.held_wdata*"]
reason = "held APB address and write data, captured in the core domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.response_data*", "u_apb_regs.response_error$*"]
reason = "response held in the core domain while the acknowledge is high, taken on the APB side after the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the spine's chains are stitched and the slice chains joined to their ports after global placement; the RTL ties scan_out low until then"
