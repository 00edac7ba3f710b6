# Sign-off limits of the spectral kurtosis RFI flagger, from its specification.
kind = "block"
kit = "ihp-sg13g2"

# The specification's estimate was about 31,000 instances. Synthesis gives 21,511 at five
# scales, the top of the sizing range, so the planned size is corrected to that; the ceiling
# is about twice it.
cells = 43000

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5; the grid on Metal5 and TopMetal1; TopMetal2 is the chip's.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 33/32 of the digitizer rate
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.658
uncertainty_ns = [0.05, 0.26]

# Scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# Channelizer, adjacent on the west edge
[[timing.port]]
name = ["west_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"

# Dedispersion engine, adjacent on the east edge
[[timing.port]]
name = ["east_*"]
modes = ["func"]
output_ns = [0.0, 4.3]
load_ff = 20

# Reset, scan and test pins in both modes, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# One input slot a cycle, sustained
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# 64 frames from an integral's last input sample to its output, plus at most 12 cycles
[[goal]]
figure = "bench_latency_cycles"
min = 33792
max = 33804

# Outline, frozen with the RTL: 1.6:1 at 53% utilization of the placed cells and the macros,
# a die of 2394.72 x 1496.88 um
[[goal]]
figure = "die_area_um2"
min = 3566000
max = 3603000
