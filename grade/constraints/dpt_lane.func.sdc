# ==========================================================================
# dpt_lane.func.sdc  Lane constraints in functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------

create_clock -name clk -period 8.00 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan mode and shift enable are held low in functional mode, which keeps
# the clock gates under their functional enables and the flops on their data
# inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Every budget counts from the mean clock arrival at the lane's registers and
# holds the column's share of the path in all four placements, with 0.26 ns
# of unshared clock tree on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs  [all_inputs -no_clocks]

set_input_delay  {*}$outside -max  3.00 $inputs
set_input_delay  {*}$outside -min -0.15 $inputs
set_output_delay {*}$outside -max  3.00 [all_outputs]
set_output_delay {*}$outside -min -0.30 [all_outputs]
