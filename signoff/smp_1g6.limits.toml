# smp at the 1.6 GHz speed grade: limits from the specification
#
# The same macro, outline and pins as the 1.5 GHz grade, closed at 1.6 GHz so
# that one layout serves 6.4 GSa/s digitizer channels (the clock is a quarter
# of the sample rate). Every other limit is that of the 1.5 GHz grade.

kind = "block"
kit  = "asap7"

# Planned size is about 85,000 cells; the bar is twice that, because
# synthesis settings alone move the count by half.
cells = 170000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# 6 mW per SRAM at 1.5 GHz, scaled with the access rate to 1.6 GHz
[power]
macro_mw.fakeram_256x64 = 6.4

# Clocks: 1.6 GHz functional, 100 MHz scan shift
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Port budgets are those of the 1.5 GHz grade in absolute time: the capture
# logic and the host bridge outside the macro are the same circuits, so the
# whole 41.6 ps of the shorter period comes out of the macro's own share.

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

# Throughput in cycles is unchanged: a 4,096-sample record within
# N/4 + (log2 N - 1) N/(4L) + N/4 + 150 cycles, from the workload's
# FIGURE record_cycles and FIGURE lanes
[[goal]]
figure = "record_cycles_over_bound"
value  = "bench_record_cycles - (1024 + 11 * 4096 / (4 * bench_lanes) + 1024 + 150)"
max    = 0

# The outline of the 1.5 GHz grade, frozen with its RTL: 220.05 x 176.04 um
[[goal]]
figure = "die_area_um2"
max    = 38738
