# Collar read bypass: its clock gates and registers

# Find the clock gates whose enable is tied low, the collars' bypass gates
# that only the test enable opens, and the outputs of the registers they clock
set bypass_enables {}
set bypass_outputs {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $enable] -filter "direction == output"]
    if {[llength $drivers] != 1 || ![string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]]} continue
    lappend bypass_enables $enable

    set gated_clock [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    foreach clock_pin [get_pins -quiet -of_objects [get_nets -of_objects $gated_clock] -filter "direction == input"] {
        lappend bypass_outputs {*}[get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == output"]
    }
}
