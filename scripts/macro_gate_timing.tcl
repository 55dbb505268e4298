# Delay and slew of the macro clock gates

set root $::env(PROJECT_ROOT)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(MACRO_ODB)
set ::clock_tree_built 1

cd $root
read_sdc $::env(MACRO_SDC)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(MACRO_SPEF)] 1]
read_spef $::env(MACRO_SPEF)
sta::set_path_divider /
set_propagated_clock [all_clocks]

# Write, for each gate, the clock arrival at its clock pin and at the macro
# clock pin that it drives, and the rising slew there, in the SDC's ps
proc ps {value} { format %.1f $value }
set out [open $::env(GATE_OUT) w]
set gates [get_cells -quiet $::env(MACRO_GATES)]
puts $out "gates\t[llength $gates]"
foreach gate $gates {
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1} {
        error "[get_full_name $gate] drives [llength $loads] pins, not one macro clock pin"
    }
    puts $out [join [list gate [get_full_name $gate] [get_full_name $loads] \
        [ps [get_property $clock_pin arrival_max_rise]] [ps [get_property $loads arrival_max_rise]] \
        [ps [get_property $loads slew_max_rise]]] \t]
}

# Worst hold slack into the macros' pins and into the gates' enables
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
foreach {label ends} [list macros [get_pins -of_objects $macros -filter "direction == input"] enables $enables] {
    set path [lindex [sta::find_timing_paths -path_delay min -to $ends -group_path_count 1 -endpoint_path_count 1] 0]
    puts $out [join [list hold $label [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name [$path pin]]] \t]
}
puts $out "end"
close $out
