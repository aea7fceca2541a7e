kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 112,000 placed cells
cells = 224000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
# gray pointer bits to the first synchronizer stage
max_delay_ns = 6.0

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

# 135 MHz with 0.5% down-spread, so the shortest period is that of 135 MHz
[[timing.clock]]
name = "clk_lnka"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.2222]

[[timing.clock]]
name = "clk_lnkb"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.2222]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# link data, forwarded with its clock
[[timing.port]]
name = "lnka_data*"
modes = ["func"]
input_ns = [0.4, 3.3]
against = "pin"

[[timing.port]]
name = "lnkb_data*"
modes = ["func"]
input_ns = [0.4, 3.3]
against = "pin"

# pixel output
[[timing.port]]
name = "pix_ready"
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 2.8]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# ten two-port SRAMs: 8 x 256x32 and 2 x 256x16
[[goal]]
figure = "macro_area_um2"
min = 885000

# sustained 5K workload, output pixels per microsecond while lines are active
[[goal]]
figure = "bench_pixel_rate_mps"
min = 938.0

# outline at 62% utilization of the core less the keep-out, from the routed area at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5620000

# sustained workload power in the sign-off power check, from release 2.0 on: a quarter below release 1.1's 317.5 mW
[[goal]]
figure = "power_mw"
max = 240.0
