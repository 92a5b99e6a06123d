# ==============================================================================
# ahq_slice.toml   Sign-off configuration of the slice partition
# ==============================================================================

include = "signoff/ahq_slice.limits.toml"
design  = "designs/ahq_slice.json"

[files]
synth = "build/ahq_slice/synth.v"
def   = "build/ahq_slice/6_final.def"
gds   = "build/ahq_slice/ahq_slice.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ahq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ahq_slice_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit's models of both slice macros are wrong for this use, so the
# project's own stand in. The batch former's macro is named for the testbench.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every link is registered at both ends. The top keeps 600 ps of each cycle for
# its launch or capture register, the repeated link and the skew between the
# two trees, and the slice keeps the rest for its port register's path.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.020, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.020, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 5.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low until then"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
# An exclusion matches the whole line, so the line's other arm, which the
# bench reaches, is left out with it.
[[coverage.exclude]]
module = "ahq_list_update"
text   = ["note_dropped ? QUEUED : DISPATCHED"]
reason = "a dropped outcome reaches only a cancelled slot, because the batch former drops an entry only after a cancel of its ray that came after the entry's offer, and the slice marks the slot cancelled when it sends that cancel"
