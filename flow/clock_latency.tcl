# Clock insertion delay

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)

set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Sort the clock pins into registers and macros. Pins that the clock does
# not reach in this mode (the collars' bypass registers, behind a gate held
# shut outside test_mode) are counted apart.
set corner [lindex $corners 0]
set block [ord::get_db_block]
set sinks(registers) {}
set sinks(macros) {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match -nocase *inf [get_property $pin arrival_max_rise]]} {
        incr unclocked
        continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[[[$block findInst $cell] getMaster] isBlock]} {
        lappend sinks(macros) $pin
    } else {
        lappend sinks(registers) $pin
    }
}
set falling [llength [all_registers -edge_triggered -fall_clock [all_clocks]]]
puts "clock latency: $corner, [llength $sinks(registers)] registers, [llength $sinks(macros)] macros,\
      $unclocked not clocked in func, $falling on the falling edge"

# Write the count, least, mean and largest arrival of each group in ps. Each
# sink's arrival is taken midway between its early and late arrival, as the
# port budgets take it.
set handle [open $::env(LATENCY_OUT) w]
foreach group {registers macros} {
    set arrivals [lmap pin $sinks($group) {
        expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
    }]
    set order [lsort -real -indices $arrivals]
    set first [lindex $order 0]
    set last [lindex $order end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set row [list $corner $group [llength $arrivals] \
                 [format %.1f [lindex $arrivals $first]] [format %.1f $mean] \
                 [format %.1f [lindex $arrivals $last]] \
                 [get_full_name [lindex $sinks($group) $first]] [get_full_name [lindex $sinks($group) $last]]]
    puts $handle [join $row \t]
    puts "clock latency: [join [lrange $row 0 5] { }]"
}
close $handle
