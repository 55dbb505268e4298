# Worst setup endpoints at one corner

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)

# Read the parasitics before the constraints, so that the port budgets count
# from the clock arrival on extracted wires, and again after them, since a
# load set by the constraints is timed wrongly until the SPEF is read again.
read_spef $::env(SPEF)
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
read_spef $::env(SPEF)

# Report the worst paths in full
set count $::env(PATH_COUNT)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 4 > $::env(PATH_REPORT)
report_worst_slack -max -digits 4 >> $::env(PATH_REPORT)
report_tns -digits 4 >> $::env(PATH_REPORT)

# Convert seconds to picoseconds
proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# Name the cell of a pin, or the port itself
proc pin_cell {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    get_property [get_cells -of_objects $pin] ref_name
}

# Write one row for each endpoint, worst first in every group
set path_cells {}
set handle [open $::env(ENDPOINTS) w]
puts $handle [join {slack_ps endpoint startpoint group arrival_ps required_ps \
    launch_ps clock_to_output_ps capture_ps crpr_ps stages cell_ps wire_ps next_slack_ps cells} \t]
foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    set points [$path_end points]
    set start_pin [$path_end startpoint]

    # Take the launch clock at the register's clock pin; the library's time
    # unit is the picosecond
    set launch -
    set clock_to_output -
    if {[pin_cell $start_pin] ne "port"} {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $start_pin] -filter is_clock]
        set launch [format %.2f [get_property $clock_pin arrival_max_rise]]
        set clock_to_output [format %.2f [expr {[ps [[lindex $points 0] arrival]] - $launch}]]
    }

    # Split the data path into cell arcs and wires
    set cells {}
    set cell_delay 0.0
    set wire_delay 0.0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        set delay [expr {[$point arrival] - [$previous arrival]}]
        if {[get_property $pin direction] eq "output" && [pin_cell $pin] ne "port"} {
            set cell_delay [expr {$cell_delay + $delay}]
            lappend cells [pin_cell $pin]
            lappend path_cells [get_cells -of_objects $pin]
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
        }
        set previous $point
    }

    # Find the slack left after the capturing register, which a later
    # capture clock would spend
    set next_slack -
    set end_pin [$path_end pin]
    if {![$end_pin is_top_level_port]} {
        set end_cell [get_cells -of_objects $end_pin]
        if {[get_property [get_lib_cells -of_objects $end_cell] is_sequential]} {
            set next [find_timing_paths -path_delay max -from $end_cell -group_path_count 1 -endpoint_path_count 1]
            if {[llength $next]} { set next_slack [ps [[lindex $next 0] slack]] }
        }
    }

    set capture [$path_end target_clk_delay]
    puts $handle [join [list [ps [$path_end slack]] [get_full_name [$path_end pin]] [get_full_name $start_pin] \
        [$path_end path_group_name] [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]] \
        $launch $clock_to_output [ps $capture] [ps [$path_end check_crpr]] [llength $cells] [ps $cell_delay] [ps $wire_delay] \
        $next_slack [join $cells ,]] \t]
}
close $handle

# List every endpoint with its slack, for the worst of each unit
set handle [open $::env(ALL_ENDPOINTS) w]
puts $handle [join {slack_ps endpoint startpoint group} \t]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    puts $handle [join [list [ps [$path_end slack]] [get_full_name [$path_end pin]] \
        [get_full_name [$path_end startpoint]] [$path_end path_group_name]] \t]
}
close $handle

# Try the logic of the reported paths in SLVT, in this session alone: the
# wires stay as extracted, so the gain is an estimate
set swapped 0
foreach cell [lsort -unique $path_cells] {
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} continue
    set faster_cells [get_lib_cells -quiet */$faster]
    if {![llength $faster_cells]} continue
    # Leave the cells that the flow marked dont_touch, such as port buffers
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
    replace_cell $cell [lindex $faster_cells 0]
    incr swapped
}

# List the worst endpoints after the swap
set handle [open $::env(SLVT_TRIAL) w]
puts $handle [join {slack_ps endpoint startpoint swapped} \t]
foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    puts $handle [join [list [ps [$path_end slack]] [get_full_name [$path_end pin]] \
        [get_full_name [$path_end startpoint]] $swapped] \t]
}
close $handle
