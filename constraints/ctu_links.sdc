# Port budgets at the functional clock

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West link, to and from the channel estimator
set west_inputs [get_ports {in_valid in_first in_last in_data[*]}]
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 400 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# East link, to and from the MU-MIMO detector
set east_outputs [get_ports {out_valid out_first out_last out_data[*]}]
set_output_delay {*}$outside -max 500 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max 500 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# South edge, strobe and test pins
set south_inputs [get_ports {sym_strobe test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Bound rst_n into its two-flop synchronizer instead of timing it against clk,
# since it is asynchronous to the clock and only the synchronizer samples it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Cut the hold check on rst_n for the same reason. The synchronizer takes a
# change at any time.
set_false_path -hold -from [get_ports rst_n]
