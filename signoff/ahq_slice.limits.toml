kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x128 = 3.5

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
