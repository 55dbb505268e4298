# Timing repair on the routed layout, with extracted wires

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] layers.tcl]
source $::env(PNR_HOOKS)
set_dont_use $::env(DONT_USE_CELLS)

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc report_state {title} {
    puts "== $title"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_for_timing $rules
report_state "routed"

# Repair on extracted wires. The nets of ports under case analysis are
# repaired too, since sign-off holds them to their limits. The fillers come
# out first to make room.
remove_fillers
repair_routed $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(SLEW_MARGIN) $::env(STAGE_DIR)/drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

drt::check_drc -output_file $::env(STAGE_DIR)/drc_check.rpt

# Write the layout before the last extraction, which leaves out the
# router's patches
write_db $::env(STAGE_DIR)/ctu.odb
write_def $::env(STAGE_DIR)/ctu.def

extract_for_timing $rules
report_state "after the repair"
