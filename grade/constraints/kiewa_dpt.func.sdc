# ==========================================================================
# kiewa_dpt.func.sdc  Top-level constraints in functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------

create_clock -name clk -period 8.00 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# --------------------------------------------------------------------------
# Ring clock
# --------------------------------------------------------------------------

create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_clock_uncertainty 0.60 [get_clocks ring_clk]

# The ring domain is clocked from the output of the clock mux. A
# combinational generated clock there keeps the ring registers on a clock of
# their own, so their latency is traced through the mux and not through its
# select.
set ring_mux [get_pins u_ring_clock.u_mux/X]
create_generated_clock -name ring_core -combinational \
    -source [get_ports ring_clk] -master_clock ring_clk $ring_mux
set_clock_uncertainty 0.60 [get_clocks ring_core]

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

# Scan mode and shift enable are held low in functional mode. Scan mode low
# also selects ring_clk at the clock mux.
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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_core]

# RF input from the abutting frame-buffer controller
set_input_delay  {*}$core -max 3.50 [get_ports {rf_valid rf_first rf_data[*]}]
set_input_delay  {*}$core -min 0.00 [get_ports {rf_valid rf_first rf_data[*]}]
set_output_delay {*}$core -max 3.50 [get_ports rf_ready]
set_output_delay {*}$core -min 0.00 [get_ports rf_ready]

# Output to the scan converter
set_input_delay  {*}$core -max 4.30 [get_ports out_ready]
set_input_delay  {*}$core -min 0.00 [get_ports out_ready]
set_output_delay {*}$core -max 4.30 [get_ports {out_valid out_first out_data[*]}]
set_output_delay {*}$core -min 0.00 [get_ports {out_valid out_first out_data[*]}]

# Register ring
set_input_delay  {*}$ring -max 9.00 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring -min 0.00 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 9.00 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.00 [get_ports {ring_out_valid ring_out_data[*]}]

# Test ports
set_input_delay  {*}$core -max 4.00 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$core -min 0.00 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core -max 4.00 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.00 [get_ports {scan_out[*]}]

# --------------------------------------------------------------------------
# Crossings and asynchronous inputs
# --------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through a
# synchronizer in their own domain, and the core reset also reaches a
# synchronizer of its own in the ring domain. Their ports are bounded to one
# core period and take no hold check.
set_max_delay 8.00 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The configuration handshake holds its data steady until the core has
# synchronized the request, so the path needs only a bound.
set_max_delay 8.00 -ignore_clock_latency -from [get_clocks ring_core] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_core] -to [get_clocks clk]

# The status handshake holds its data the same way into the ring domain.
set_max_delay 8.00 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_core]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_core]
