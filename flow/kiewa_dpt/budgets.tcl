# ==========================================================================
# budgets.tcl  Lane port budgets as bounds for setup repair
# ==========================================================================

# The lane's timing view tells what the lane takes today, not what it
# promises, so repair against the view leaves the top's side of a lane path
# as long as the slack allows. These bounds hold the top's side to its share
# of the published budgets. Flat timing measures the shares from the lane's
# mean clock arrival, with which the port registers are balanced, so the
# bounds ignore clock latency.
set lane_outside  3.00
set budget_margin 0.35

# Setup of the lane's reset pin and the lane's own clock insertion, first
# entries of their tables in the lane's slow view
set lane_view_text ""
if {[file exists $lane_lib]} {
    set stream [open $lane_lib]
    set lane_view_text [read $stream]
    close $stream
}
set reset_setup 0.0
regexp {pin\("rst_n"\).*?setup_rising;[^\}]*?values\("([0-9]+\.[0-9]+)[,"]} $lane_view_text -> reset_setup
set lane_tree 0.0
regexp {max_clock_tree_path;[^\}]*?values\("([0-9]+\.[0-9]+)[,"]} $lane_view_text -> lane_tree

# --------------------------------------------------------------------------
# Reset into the lanes
# --------------------------------------------------------------------------

# The view checks the reset against the lane's clock pin, and its setup
# subtracts the lane's own clock tree. In functional mode the reset must
# reach the pin within the outside share. In shift mode the port's bound of
# one core period holds without clock latency, so the lane's own tree comes
# off it.
set lane_resets [get_pins u_lane*/rst_n]
set_max_delay [expr {$lane_outside - $budget_margin + $reset_setup}] -ignore_clock_latency \
    -to $lane_resets
# One period of the core clock of functional mode, from its constraints,
# rounded to the picosecond as the timer keeps it in single precision
set core_period [format %.3f [get_property [get_clocks clk] period]]
set_mode shift
set_max_delay [expr {$core_period - $lane_tree - $budget_margin}] -ignore_clock_latency \
    -from [get_ports rst_n] -to $lane_resets
set_mode func

# --------------------------------------------------------------------------
# Lane outputs
# --------------------------------------------------------------------------

# A bound that starts at a lane output cuts the paths through the pin, the
# hold side too, so it is set only around setup repair. The lane's scan
# outputs go straight to ports and keep the port budgets.
proc lane_output_budgets {state} {
    set outputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]
    set outputs [lmap pin $outputs { if {[string match */scan_out* [get_full_name $pin]]} continue else { set pin } }]
    if {$state eq "on"} {
        set_max_delay [expr {$::lane_outside - $::budget_margin}] -ignore_clock_latency \
            -from $outputs -to [all_registers -data_pins]
    } else {
        unset_path_exceptions -from $outputs
    }
}
puts [format "budgets: reset setup %.3f ns, lane tree %.3f ns, core period %.2f ns" $reset_setup $lane_tree $core_period]
