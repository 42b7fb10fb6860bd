# ==========================================================================
# kiewa_dpt.shift.sdc  Top-level constraints in scan shift
# ==========================================================================

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# --------------------------------------------------------------------------
# Ring domain from the core clock
# --------------------------------------------------------------------------

# Scan mode selects clk at the clock mux, so the ring domain shifts from the
# core pin. A combinational generated clock on the mux output keeps the ring
# registers' latency traced through the mux and not through its select.
set ring_mux [get_pins u_ring_clock.u_mux/X]
create_generated_clock -name ring_shift -combinational \
    -source [get_ports clk] -master_clock clk $ring_mux
set_clock_uncertainty -setup 0.26 [get_clocks ring_shift]
set_clock_uncertainty -hold  0.05 [get_clocks ring_shift]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan mode and shift enable are held high while shifting, which opens every
# clock gate, bypasses the reset synchronizers and puts each flop on its
# scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Every port but the clocks and the resets gets 16 ns of the 40 ns period
# outside, counted from the core clock.
source /opt/signoff/sdc.tcl
set core    [at_mean_arrival clk]
set inputs  [get_ports {rf_valid rf_first rf_data[*] out_ready ring_in_valid ring_in_data[*] scan_en scan_mode scan_in[*]}]
set outputs [all_outputs]

set_input_delay  {*}$core -max 16.00 $inputs
set_input_delay  {*}$core -min  0.00 $inputs
set_output_delay {*}$core -max 16.00 $outputs
set_output_delay {*}$core -min  0.00 $outputs

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------

# Both resets are asserted asynchronously and reach the flops directly while
# the synchronizers are bypassed, so their ports are bounded to one core
# period and take no hold check.
set_max_delay 8.00 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
