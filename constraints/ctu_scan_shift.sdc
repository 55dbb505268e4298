# Coastline-CTU scan shift mode

set constraints_dir [file dirname [info script]]

# Clock from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold test_mode high, so that the clock gates open, the resets come from
# rst_n and the collars bypass the macros.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir ctu_collar_bypass.sdc]
if {[llength $bypass_enables]} {
    # Hold the tied-low enables of the collars' bypass gates at 1. The timer
    # takes such a gate as shut whatever its test enable, which opens it in
    # test_mode. With the enable at 1 the bypass registers shift as they do on
    # silicon.
    set_case_analysis 1 $bypass_enables
}

source [file join $constraints_dir ctu_environment.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Time every port against the tester clock, rst_n and scan_en too. In
# test_mode rst_n drives the resets directly, like data.
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
