kind = "block"
kit = "asap7"
cells = 34000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["s_splat_*"]
modes = ["func"]
input_pct = [0.0, 39.98]
output_pct = [0.0, 39.98]

[[timing.port]]
name = ["m_pix_*"]
modes = ["func"]
input_pct = [0.0, 50.11]
output_pct = [0.0, 50.11]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_pct = [0.0, 54.90]
output_pct = [0.0, 54.90]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw.fakeram_256x128 = 6.76
macro_mw.fakeram7_64x256 = 4.51

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_updates_per_cycle"
min = 16.0

[[goal]]
figure = "die_area_um2"
max = 108640.0
