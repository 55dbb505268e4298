# Macro input margin in repair

# The specification keeps 50 ps of setup on every functional macro input,
# while repair works to SETUP_MARGIN alone. A part whose macro inputs come out
# of the tree with less sets MACRO_REPAIR_UNCERTAINTY, and the macros' clock
# pins then carry that setup uncertainty in func for the setup repair only,
# which works those paths to the larger margin. The value replaces the clock's
# own uncertainty at those pins.
proc macro_repair_margin {uncertainty} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
    if {[llength $pins] == 0} {
        error "macro repair margin: no macro clock pin found"
    }
    set_mode func
    if {$uncertainty eq ""} {
        unset_clock_uncertainty -setup $pins
        puts "macro repair margin: cleared on [llength $pins] macro clock pins"
    } else {
        set_clock_uncertainty -setup $uncertainty $pins
        puts "macro repair margin: setup uncertainty $uncertainty ps on [llength $pins] macro clock pins in func"
    }
    set_mode [lindex $::env(MODE_SDCS) 0]
}
