# Functional mode with no output budgets, a deliberately bad case

create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 400 [all_inputs -no_clocks]
