# Port timing of the hand-off views

set corner $::env(CORNERS)
set work $::env(WORK_DIR)
set view $::env(VIEW)
source [file join [file dirname [info script]] corners.tcl]

proc read_statements {path} {
    set handle [open $path]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set statements {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend statements $line
        }
    }
    return $statements
}

proc write_statements {path statements} {
    set handle [open $path w]
    puts $handle [join $statements \n]
    close $handle
}

# Load the view
if {$view eq "flat"} {
    read_verilog $::env(NETLIST)
    link_design ctu
    read_spef $::env(SPEF)
} else {
    read_lef $::env(ABSTRACT)
    read_liberty $::env(LIBERTY)
    read_verilog $::env(NETLIST)
    link_design ctu_wrapper
}

if {$view eq "flat"} {
    # Split the mode's constraints into the block's own and those at its ports
    set block {}
    set ports {}
    set delays {}
    foreach statement [read_statements $::env(SDC)] {
        set command [lindex [split $statement] 0]
        if {$command in {set_input_delay set_output_delay}} {
            if {![regexp {^\S+\s+(\S+)\s.*-(min|max)\s.*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} \
                    $statement -> value limit clock port]
                && ![regexp {^\S+\s+(\S+)\s+-clock \[get_clocks \{([^\}]+)\}\]\s.*-(min|max)\s.*\[get_ports \{([^\}]+)\}\]$} \
                    $statement -> value clock limit port]} {
                error "port delay not understood: $statement"
            }
            set reference ""
            regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $statement -> reference
            lappend delays [list $command $value $limit $clock $port $reference]
        } elseif {$command in {create_clock set_clock_uncertainty set_propagated_clock set_load}} {
            lappend ports $statement
        } elseif {$command eq "set_driving_cell"} {
            # Drop the library name, which is that of the slow corner
            regsub {\s-library \S+} $statement "" statement
            lappend ports $statement
        } elseif {$command in {set_case_analysis set_max_delay set_false_path} && [string match "*get_ports*" $statement]
                  && ![string match "*get_pins*" $statement]} {
            lappend ports $statement
        } elseif {$command eq "set_timing_derate" && ![string match "*get_lib_cells*" $statement]} {
            # The whole chip's derates apply to the model too. Its delay arcs
            # are written without them, while its checks carry them.
            lappend ports $statement
        } else {
            lappend block $statement
        }
    }
    write_statements $work/block_$corner.sdc [concat $ports $block]
    read_sdc $work/block_$corner.sdc

    # Take the budgets from the mean clock arrival at the reference register,
    # midway between its early and late arrival, so that both views see the
    # same delays at the ports. The wrapper has no registers to refer to.
    set references [lsort -unique [lmap delay $delays { lindex $delay 5 }]]
    if {[llength $references] != 1 || $references eq "{}"} {
        error "expected one reference pin for every port delay, found [llength $references]"
    }
    set reference [get_pins [lindex $references 0]]
    set arrival [expr {([get_property $reference arrival_max_rise] + [get_property $reference arrival_min_rise]) / 2}]
    puts "reference [get_full_name $reference]: mean clock arrival $arrival"
    foreach delay $delays {
        lassign $delay command value limit clock port
        set offset [expr {$command eq "set_input_delay" ? $arrival : -$arrival}]
        lappend ports [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
            $command [expr {$value + $offset}] $clock $limit $port]
    }
    write_statements $::env(PORT_SDC) [linsert $ports 0 "# Port constraints at the $corner corner, written by flow/port_timing.tcl" \
        "# from [file tail $::env(SDC)], mean clock arrival [format %.2f $arrival] ps"]
    write_statements $work/delays_$corner.sdc [lrange $ports end-[expr {[llength $delays] - 1}] end]
    read_sdc $work/delays_$corner.sdc
} else {
    read_sdc $::env(PORT_SDC)
}

# Worst path of each port and check
proc is_port {pin} {
    expr {[string first / [get_full_name $pin]] < 0}
}

# Ports bounded by a maximum delay rather than timed against the clock
set bounded {}
foreach statement [read_statements $::env(PORT_SDC)] {
    if {[regexp {^set_max_delay\s.*-from \[get_ports \{([^\}]+)\}\]} $statement -> port]} {
        lappend bounded $port
    }
}

set handle [open $::env(RESULT) w]
puts $handle "port\tarc\tslack\tfar_end"
set started [clock milliseconds]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach object [get_ports *] {
    set port [get_full_name $object]
    if {$port in $clock_ports} continue
    set direction [get_property $object direction]
    foreach limit {max min} {
        # An output is one endpoint, so take several paths to it: a path from
        # an input must not hide the worst path from a register
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set per_endpoint [expr {$direction eq "input" ? 1 : 50}]
        set found {}
        foreach path [find_timing_paths $side $object -path_delay $limit -group_path_count 50 \
                          -endpoint_path_count $per_endpoint] {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            if {[is_port $start] && [is_port $end]} {
                set arc "combinational $limit"
                set far [get_full_name [expr {$direction eq "input" ? $end : $start}]]
            } elseif {$direction eq "input" && $limit eq "max" && $port in $bounded} {
                set arc "max delay"
                set far [get_full_name $end]
            } elseif {$direction eq "input"} {
                set arc [expr {$limit eq "max" ? "input setup" : "input hold"}]
                set far [get_full_name $end]
            } else {
                set arc [expr {$limit eq "max" ? "clock-to-out max" : "clock-to-out min"}]
                set far [get_full_name $start]
            }
            if {![dict exists $found $arc]} {
                dict set found $arc [list [get_property $path slack] $far]
            }
        }
        dict for {arc values} $found {
            puts $handle [format "%s\t%s\t%.3f\t%s" $port $arc {*}$values]
        }
    }
}
close $handle
puts "port timing of the $view view at $corner written to $::env(RESULT) in [expr {([clock milliseconds] - $started) / 1000.0}] s"
