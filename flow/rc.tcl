# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the grid layers above M7 their extraction values, which the platform lacks
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47e-01
