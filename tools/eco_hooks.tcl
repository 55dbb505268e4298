# Place-and-route hooks of the functional ECO

# Take on a netlist synthesized from changed RTL: cells that still serve stay,
# new ones get a place near their pins, and the nets that change lose their
# wires
proc take_netlist {netlist} {
    return [update_netlist $netlist]
}

# Open an incremental session on a routed layout before an edit
proc open_edits {} {
    follow_edits
}

# Place what an edit changed, route its nets through to detailed routing and
# extract them; fillers make room where a cell needs it
proc finish_edits {drc_report rules} {
    set result [follow_edits -detailed -route_args [list -output_drc $drc_report] \
        -extract_args [list -ext_model_file $rules -exact]]
    global_route -end_incremental
    return $result
}
