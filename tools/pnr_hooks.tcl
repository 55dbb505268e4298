# Place-and-route hooks: steps that use the tool's own commands or options

# Repair slew and capacitance, on the nets of ports under case analysis too
proc repair_design_all_ports {slew_margin} {
    repair_design -case_ports -slew_margin $slew_margin
}

# Build clock trees with limits on the slew at the sinks and on the skew
proc build_clock_tree {slew skew args} {
    clock_tree_synthesis {*}$args -max_slew $slew -max_skew $skew
}

# Extract the routed wires, every net priced exactly, for the timer alone
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing -exact
}

# Repair setup, hold, slew and capacitance on extracted wires; each round
# routes the changed nets and extracts again, and a round that loses is
# taken back
proc repair_routed {setup_margin hold_margin slew_margin drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -design_args [list -case_ports -slew_margin $slew_margin] \
        -route_args [list -output_drc $drc_report]
}

# Global route, and give the router's overflow summary as three texts: the
# first routes' overflow, the last pass's and the edges over the adjusted
# capacity, each empty where the router printed none
proc global_route_summary {args} {
    utl::teeStringBegin
    global_route {*}$args
    set text [utl::teeStringEnd]
    set first {}
    regexp {Overflow of the first routes: \d+ tracks on \d+ gcell edges, \d+ edges short of tracks} $text first
    set last {}
    foreach last [regexp -all -inline {Overflow: \d+ tracks on \d+ gcell edges, \d+ edges short of tracks} $text] {}
    set adjusted {}
    regexp {\d+ gcell edges exceed the adjusted capacity by \d+ tracks} $text adjusted
    if {![regexp {GRT-} $text]} {
        error "global route: the router printed no report"
    }
    return [list $first $last $adjusted]
}

# Check the routed layout's design rules into a report, and give the count of
# faults that the router found
proc count_routing_faults {report} {
    utl::teeStringBegin
    drt::check_drc -output_file $report
    set text [utl::teeStringEnd]
    if {![regexp {check_drc: (\d+) violations} $text -> faults]} {
        error "routing check: the router gave no count of faults"
    }
    return $faults
}
