kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeregfile_128x64 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
load_ff = 4.0

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
load_ff = 8.0

[[timing.port]]
name = ["cfg_*", "rsp_*", "evt_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"

[[goal]]
figure = "bench_dispatch_per_kcycle"
min = 950

[[goal]]
figure = "bench_frames_per_kcycle"
min = 760

[[goal]]
figure = "bench_beats_per_kcycle"
min = 950

[[goal]]
figure = "bench_first_beat_to_aw_cycles"
max = 11

[[goal]]
figure = "die_area_um2"
max = 90686
