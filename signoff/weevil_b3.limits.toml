# weevil, revision B3: the specification's limits, equal to B2's
kind = "block"
kit = "asap7"
cells = 164000                      # twice the planned 82,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.952                   # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# port budgets by interface and mode
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["ahb_*", "irq", "fabric_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# macro power for analysis
[power.macro_mw]
fakeregfile_64x64 = 1.5
fakeregfile_128x64 = 1.5
fakeram_256x64 = 3.0
fakeram7_64x256 = 3.0

# sustained rate, stated at 16 lanes with the full pattern list
[[goal]]
figure = "frame_cycles_at_16_lanes"
value = "bench_cycles_per_frame * min(bench_lanes, 16) / 16"
max = 1024

# outline of B0, kept by B1, B2 and B3: 262.008 x 201.420 um, 58% utilization
[[goal]]
figure = "die_area_um2"
min = 52773
max = 52775
