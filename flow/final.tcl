# Final database, netlist and timing on extracted wires

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
write_db $::env(STAGE_DIR)/ctu.odb
write_def $::env(STAGE_DIR)/ctu.def
write_verilog $::env(STAGE_DIR)/ctu.v

set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] rc.tcl]
source $::env(PNR_HOOKS)
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

# Worst paths of each mode at each corner
set report $::env(TIMING_REPORT)
set handle [open $report w]
close $handle
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set handle [open $report a]
    puts $handle "\n=== $scene"
    close $handle
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end -digits 1 >> $report
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end -digits 1 >> $report
}
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_design_area >> $report
