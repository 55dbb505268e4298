# Timing of a placed stage

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# Paths from and to the macros, which keep 50 ps of setup slack in func
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set handle [open $report a]
puts $handle "\nPaths from the macros"
close $handle
report_checks -path_delay max -from $macros -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
report_checks -path_delay max -from $macros -digits 1 >> $report
set handle [open $report a]
puts $handle "\nPaths into the macros"
close $handle
report_checks -path_delay max -to $macros -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
