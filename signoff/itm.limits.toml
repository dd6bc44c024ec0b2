# itm: inverse tone-mapping reconstructor, one flat level

kind = "block"
kit = "asap7"

# the requirements estimate about 50,000 placed cells; the plan, corrected at RTL freeze, is about 80,000
# at LANES = 2 (hold and clock cells, QN inverters, repair buffers); the ceiling stays at twice the estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# 2 mW for each line-buffer SRAM at 1 GHz, for the drop analysis
[power]
macro_mw.fakeram_256x128 = 2.0

# compute clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# register ring clock, asynchronous to clk; 3% for setup and hold in every mode
[[timing.clock]]
name = ["ring_clk"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# pixel input from the abutting scaler
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# pixel output to the compositor
[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# fabric write bus, south to north
[[timing.port]]
name = ["fab_in_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["fab_out_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# register ring, on ring_clk
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# every port in scan shift, against the 10 ns shift clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at the block's edge, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput: 2 Gpixel/s at the compute clock
[[goal]]
figure = "throughput_gpixel_per_s"
value = "bench_pixels_per_cycle / period_ns"
min = 2.0

# latency beyond one input line period, in compute cycles
[[goal]]
figure = "bench_latency_extra_cycles"
max = 32

# outline fixed at RTL freeze: 3:2, sized for 54% starting utilization with the SRAMs (215.5 x 143.6 um)
[[goal]]
figure = "die_area_um2"
max = 31000
