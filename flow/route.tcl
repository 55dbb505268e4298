# Detailed routing and fill

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] layers.tcl]
set_dont_use $::env(DONT_USE_CELLS)

read_guides $::env(GUIDES)
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1

# Fill every gap in the rows, decaps first, and check the router's rules
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count what the router's own check finds on the filled layout
drt::check_drc -output_file $::env(STAGE_DIR)/drc_filled.rpt
check_antennas

write_db $::env(STAGE_DIR)/ctu.odb
write_def $::env(STAGE_DIR)/ctu.def
