kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power is at least the estimate of each macro (3.5 mW per 256x128,
# 2.5 mW per 128x64). The value below is added to the macro model's own power
# at the workload, which is 3.31 mW per 256x128 and 6.49 mW per 128x64, so
# only the 256x128 is raised.
[power]
macro_mw.fakeram_256x128 = 0.2

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.847
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"
max = 19903.5
