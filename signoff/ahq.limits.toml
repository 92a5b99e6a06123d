kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power is at least the estimate of each macro (3.5 mW per 256x128,
# 1.5 mW per 256x32). The value below is added to the macro model's own power
# at the workload, which is 3.32 mW per 256x128 and 3.31 mW per 256x32, so
# only the 256x128 is raised.
[power]
macro_mw.fakeram_256x128 = 0.2

[timing]
max_delay_ns = 0.847

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.847
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["ingress0_*", "ingress1_*", "ray_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["commit0_*", "commit1_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["dispatch_*", "result0_*", "result1_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_ingress_rate"
min = 1900

[[goal]]
figure = "bench_dispatch_rate"
min = 950

[[goal]]
figure = "bench_result_rate"
min = 1900
