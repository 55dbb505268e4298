# Global routing, with repair on its wires

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] layers.tcl]
source $::env(PNR_HOOKS)
set_dont_use $::env(DONT_USE_CELLS)


# Stop when any gcell edge needs more tracks than it has. Edges over the
# adjusted capacity that still have free tracks, which the router lets pass,
# are reported with their count.
proc route_without_overflow {args} {
    utl::teeStringBegin
    global_route {*}$args
    set text [utl::teeStringEnd]
    set short 0
    foreach {match tracks edges short} [regexp -all -inline {Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks} $text] {}
    if {$short > 0} {
        error "global routing overflows: $short gcell edges are short of tracks"
    }
    if {[regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $text -> edges tracks]} {
        puts "global routing: no edge short of tracks; $edges edges over the adjusted capacity by $tracks tracks"
    } else {
        puts "global routing: no overflow"
    }
}

route_without_overflow -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair on the routes, then route the changed nets again
global_route -start_incremental
repair_design_all_ports $::env(SLEW_MARGIN)
set macro_margin [info exists ::env(MACRO_REPAIR_UNCERTAINTY)]
if {$macro_margin} {
    source [file join [file dirname [info script]] macro_margin.tcl]
    macro_repair_margin $::env(MACRO_REPAIR_UNCERTAINTY)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {$macro_margin} {
    macro_repair_margin {}
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
route_without_overflow -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt

# Repair antennas on the routes; the kit's LEF states no antenna rules, so
# this is expected to find nothing
check_antennas
repair_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_clock_latency
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(STAGE_DIR)/ctu.odb
write_guides $::env(STAGE_DIR)/route.guide
