kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "evt*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "err_irq"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_update_rate_ppm"
min = 937500

[[goal]]
figure = "die_area_um2"
max = 72672

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005
