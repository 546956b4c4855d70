# Lobelia-VIO limits from the specification: flat block, ASAP7, corners SS, TT and FF
kind = "block"
kit = "asap7"

# planned size of about 52,000 instances, with room for synthesis settings
cells = 104000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

# clocks by mode
[[timing.clock]]
name = ["pclk"]
modes = ["func", "capture"]
period_ns = 0.986
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fclk"]
modes = ["func", "capture"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["rclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["sclk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# the same clocks wherever else they run, and any clock derived from them
[[timing.clock]]
name = ["pclk"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fclk"]
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["rclk", "sclk"]
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.033]

# port budgets by interface and mode
[[timing.port]]
name = ["pix_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.395]

[[timing.port]]
name = ["imu_*", "pose_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every other port and mode, and the drivers and loads of all ports
[[timing.port]]
name = ["*"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# static IR drop at the slow corner; SRAM powers are estimates
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 1.8, fakeram_256x64 = 1.0, fakeram7_64x256 = 1.0, fakeram7_128x64 = 1.0 }

[routing]
top_layer = "M7"

# one scalar update within 3,000 fclk cycles (FIGURE update_cycles from the workload run)
[[goal]]
figure = "bench_update_cycles"
max = 3000

# the 21 SRAMs at full size
[[goal]]
figure = "macro_area_um2"
min = 18580

# the outline fixed at RTL freeze: the L-shaped core that 53% starting utilization gives, in a bounding box of
# 284.04 x 284.04 um
[[goal]]
figure = "die_area_um2"
max = 80680
