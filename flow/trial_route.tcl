# Trial global route of a placement, before the clock tree and repair: the
# routing supply of a floorplan, judged before the later stages run. It
# reports the edges over the adjusted capacity and those short of physical
# tracks, and writes the router's congestion report for the map.

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] layers.tcl]
source $::env(PNR_HOOKS)

lassign [global_route_summary -allow_congestion -verbose \
    -congestion_report_file $::env(STAGE_DIR)/congestion.rpt] first last adjusted

set handle [open $::env(STAGE_DIR)/summary.txt w]
puts $handle "first routes: [expr {$first eq {} ? {no overflow reported} : $first}]"
puts $handle "last pass: [expr {$last eq {} ? {no overflow reported} : $last}]"
puts $handle "adjusted capacity: [expr {$adjusted eq {} ? {no edge over it} : $adjusted}]"
close $handle
