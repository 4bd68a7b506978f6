kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_128x64 = 1.0, fakeram7_256x32 = 1.0, fakeregfile_32x46 = 1.0 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 2.2222
uncertainty_ns = [0.010, 0.067]

[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 2.857
uncertainty_ns = [0.010, 0.086]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 1.14]
output_ns = [0.0, 1.14]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_egress_pixels_per_clock"
min = 2.0

[[goal]]
figure = "bench_issue_cycles_per_burst"
max = 4.0

# outline at RTL freeze (0e64094): 235.44 x 146.88 um at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 34600.0

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
