# ==============================================================================
# ahq.toml   Sign-off configuration of the top level
# ==============================================================================

# The bump feed points are generated from the power grid by flow/top/bumps.tcl.
include  = ["signoff/ahq.limits.toml", "flow/top/power_sources.toml"]
design   = "design.json"
patience = 3

# The build folders can be moved for a trial run (-D top_build=...).
[vars]
top_build   = "build/ahq"
slice_build = "build/ahq_slice"

[files]
synth = "$top_build/synth.v"
def   = "$top_build/6_final.def"
gds   = "$top_build/ahq.gds"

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
lef  = "$slice_build/ahq_slice.lef"
gds  = "$slice_build/ahq_slice.gds"
lib  = { slow = "$slice_build/ahq_slice_slow.lib", typical = "$slice_build/ahq_slice_typical.lib", fast = "$slice_build/ahq_slice_fast.lib" }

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
scheme = "static"
from   = ["scan_in"]
to     = ["g_slice[*].u_slice.scan_in"]
modes  = ["func"]
reason = "in functional mode scan_en is held at 0, so every slice flop takes its functional input and a change on a slice's scan input reaches no register; the slice's timing view cannot show that selection"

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
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
          "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "an APB access starts on psel alone, so that one whose setup phase fell in a reset is still served, and only the CONFIG register takes write data, in its low 16 bits; the interface document lists both"

# ------------------------------------------------------------------------------
# Registers moved by synthesis
# ------------------------------------------------------------------------------
[[retimed]]
registers = ["u_counters.*"]
reason    = "synthesis moves state between the registered carry, the high half and the snapshot of each event counter, so the next states of 528 registers (count_carry, count_high, frozen) differ from the RTL's register by register, although registers keep their names; what is proved about them is sequential and at the outputs only: make equiv-top proves the final netlist's outputs, apb_prdata included, equal to the RTL's for every input sequence with registers not paired (each power-up state of the netlist acts as some power-up state of the RTL); the rtl check proves each output equal as a function of the paired registers and leaves these next states to its random runs; the bench's APB runs compare counter and snapshot values with the events seen at the ports, but no run was measured to carry a counter into its high half, so the high halves rest on the equivalence proof alone"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the spine's chains are stitched and the slice chains joined to their ports after global placement; the RTL ties scan_out low until then"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# Dispatch rate of the keys256 bench runs at three batch timeouts, per 1,000
# core cycles
[[goal]]
figure = "bench_dispatch_rate_keys256_t16"
min    = 950

[[goal]]
figure = "bench_dispatch_rate_keys256_t64"
min    = 950

[[goal]]
figure = "bench_dispatch_rate_keys256_t256"
min    = 950

# ------------------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------------------
# Runs beyond the bench's twelve, which count for coverage and mutants but not
# at a release
[[extra_bench]]
top      = "ahq_tb"
files    = ["tb/ahq_bench.sv", "tb/ahq_tb.sv"]
plusargs = ["+test=keys256_stress", "+test=keys256_reset", "+test=reopen_finish"]

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
# An exclusion matches the whole line, so the line's other arm, which the
# bench reaches, is left out with it.
[[coverage.exclude]]
module = "ahq_list_update"
text   = ["note_dropped ? QUEUED : DISPATCHED"]
reason = "a dropped outcome reaches only a cancelled slot, because the batch former drops an entry only after a cancel of its ray that came after the entry's offer, and the slice marks the slot cancelled when it sends that cancel"

[[coverage.exclude]]
module = "ahq_apb_regs"
text   = ["end else if (!acknowledge_apb) begin"]
reason = "at the specified clocks (core 847 ps, APB 5 ns) the core drops its acknowledge within three core cycles of the request, so the APB side leaves the wait state after one cycle, and staying in it needs a core clock slower than about 2.5 ns"
