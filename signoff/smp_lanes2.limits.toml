# smp_lanes2: limits from the specification, two-lane derivative

kind = "block"
kit  = "asap7"

# Two lanes leave about 45,000 of the four-lane block's 56,000 synthesized
# cells; the bar is twice that, because synthesis settings alone move the
# count by half.
cells = 90000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 6.0

# Clocks: 1.5 GHz functional, 100 MHz scan shift
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.6666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Sample and command stream: capture logic abuts the west edge
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Result stream: host bridge across the die
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

# Any other timed port in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.360]

# Every timed port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads outside the block
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Two lanes, read from the identity word by the workload's FIGURE lanes
[[goal]]
figure = "lanes_built"
value  = "bench_lanes"
min    = 2
max    = 2

# Throughput: a 4,096-sample record with two lanes within
# N/4 + (log2 N - 1) N/(4L) + N/4 + 150 = 1,024 + 5,632 + 1,024 + 150 cycles,
# from the workload's FIGURE record_cycles
[[goal]]
figure = "record_cycles_over_bound"
value  = "bench_record_cycles - 7830"
max    = 0

# Outline frozen with the RTL: 203.850 x 163.080 um, 1.25:1, from 63% starting
# utilization of standard cells and SRAMs
[[goal]]
figure = "die_area_um2"
max    = 33244
