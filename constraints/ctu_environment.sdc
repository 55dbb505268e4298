# Drivers, loads and derates

# Drive every input, the clock too, from the estimator's and detector's buffers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Load the pins, heavier towards the detector
set_load 5 [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports out_*]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros twice as much, since their Liberty is typical only. Their
# setup and hold checks grow by the same share.
set fakeram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $fakeram_cells
set_timing_derate -late 1.10 -cell_delay $fakeram_cells
set_timing_derate -early 1.10 -cell_check $fakeram_cells
set_timing_derate -late 1.10 -cell_check $fakeram_cells
