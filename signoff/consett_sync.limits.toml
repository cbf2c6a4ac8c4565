kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.233
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.833
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tvalid", "s_axis_tready", "wake"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["corr_data*", "corr_valid", "corr_ready", "irq"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.4]
output_ns = [0.0, 9.4]

[[goal]]
figure = "cycles_per_pass"
value = "bench_search_cycles / bench_search_passes"
max = 90

[[goal]]
figure = "die_area_um2"
max = 1800611
