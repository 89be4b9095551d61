# ==============================================================
# smp_func.sdc  functional mode of both speed grades
# ==============================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------
# Clock
# --------------------------------------------------------------
# The 1.6 GHz grade sets PERIOD_PS to 625.0. Every other line is shared by
# the two grades, so that their constraints cannot drift apart.
set period [expr {[info exists ::env(PERIOD_PS)] ? $::env(PERIOD_PS) : 666.6}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]
set_max_transition 65.0 -clock_path [get_clocks clk]

# Scan enable is tied low on the tester card in functional and capture
# operation, so the scan muxes and clock-gate test pins are timed with
# their functional inputs only. Mode shift times the enable itself.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------
# Environment
# --------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set outside [at_mean_arrival clk]

# --------------------------------------------------------------
# Sample and command stream (west)
# --------------------------------------------------------------
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tid[*] s_axis_tuser[*]}]
set_input_delay  {*}$outside -max 300.0 $sample_inputs
set_input_delay  {*}$outside -min   0.0 $sample_inputs
set_output_delay {*}$outside -max 300.0 [get_ports s_axis_tready]
set_output_delay {*}$outside -min   0.0 [get_ports s_axis_tready]

# --------------------------------------------------------------
# Result stream (east)
# --------------------------------------------------------------
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid[*] m_axis_tuser[*]}]
set_input_delay  {*}$outside -max 360.0 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min   0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 360.0 $result_outputs
set_output_delay {*}$outside -min   0.0 $result_outputs

# --------------------------------------------------------------
# Scan data (south)
# --------------------------------------------------------------
set_input_delay  {*}$outside -max 300.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min   0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 360.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min   0.0 [get_ports {scan_out[*]}]

# --------------------------------------------------------------
# Reset (south)
# --------------------------------------------------------------
# rst_n is asynchronous to clk and only enters the two-flop synchronizer,
# so its wire to the first stage is bounded rather than timed to a clock
# edge, and it has no hold check.
set_max_delay 500.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
