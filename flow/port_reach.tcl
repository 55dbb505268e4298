# Reach of the output ports on a routed layout. For each output port: the
# buffer that drives it, the register behind that buffer and the repair's
# buffers between them, the routed length of the port net and of the wires
# from the register to the buffer, and what pulls the register where it
# stands: the registers that start its data input's cone (first level) and
# the registers that start theirs (second level), in groups by name with
# their count and mean place. Reads a database, writes a tab-separated
# table and changes nothing.
#
# INPUT_DB   routed database
# REACH_OUT  table to write

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} { return [format %.1f [expr {double($value) / $::dbu}]] }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "port reach: net [$net getName] has no routed wire" }
    return [$wire getLength]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Register names without bit indices and the synthesis suffix
proc group_name {name} {
    regsub -all {\\?\[[0-9]+\\?\]} $name {} name
    regsub {\$_[A-Z_]+$} $name {} name
    return $name
}

# The registers that start the cone of a register's data input, itself left
# out; ports are counted under the group "port"
proc starts_of {register_name} {
    set found {}
    foreach cell [get_fanin -to [get_pins $register_name/D] -flat -only_cells -startpoints_only] {
        set name [get_full_name $cell]
        if {$name eq ""} { lappend found port; continue }
        if {$name ne $register_name} { lappend found $name }
    }
    return $found
}

# Groups of instances as "name:count@x,y", the largest first
proc groups {names} {
    set counts [dict create]; set sx [dict create]; set sy [dict create]
    foreach name [lsort -unique $names] {
        if {$name eq "port"} {
            dict incr counts port; dict set sx port 0; dict set sy port 0
            continue
        }
        set group [group_name $name]
        lassign [centre [$::block findInst $name]] x y
        dict incr counts $group
        dict set sx $group [expr {[dict exists $sx $group] ? [dict get $sx $group] + $x : $x}]
        dict set sy $group [expr {[dict exists $sy $group] ? [dict get $sy $group] + $y : $y}]
    }
    set entries {}
    dict for {group count} $counts {
        if {$group eq "port"} {
            lappend entries [list $count "port:$count"]
        } else {
            lappend entries [list $count [format "%s:%d@%s,%s" $group $count \
                [um [expr {[dict get $sx $group] / $count}]] [um [expr {[dict get $sy $group] / $count}]]]]
        }
    }
    return [join [lmap entry [lsort -integer -decreasing -index 0 $entries] {lindex $entry 1}] " "]
}

set out [open $::env(REACH_OUT) w]
puts $out [join {port pin_x pin_y buffer buffer_master buffer_x buffer_y port_net_um
    register register_x register_y register_to_pin_um register_to_buffer_um between
    first_level second_level} \t]

foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} continue
    set port_net [$port getNet]
    if {$port_net eq "NULL" || [$port_net getSigType] ne "SIGNAL"} continue
    set pin_box [$port getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set buffer_term [driver $port_net]
    if {$buffer_term eq "NULL"} { error "port reach: [$port getName] has no driver" }
    set buffer [$buffer_term getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    lassign [centre $buffer] buffer_x buffer_y

    # The register behind the buffer: the one start point of the buffer's
    # input, with the repair's buffers between them, in order
    set register_names {}
    foreach cell [get_fanin -to [get_pins [$buffer getName]/A] -flat -only_cells -startpoints_only] {
        if {[get_full_name $cell] ne ""} { lappend register_names [get_full_name $cell] }
    }
    if {[llength $register_names] != 1} {
        error "port reach: [$port getName] has [llength $register_names] start points behind its buffer"
    }
    set register_name [lindex $register_names 0]
    set register [$block findInst $register_name]
    lassign [centre $register] register_x register_y
    set between {}
    set register_length 0
    set iterm [$buffer findITerm A]
    while {1} {
        set net [$iterm getNet]
        set register_length [expr {$register_length + [routed_length $net]}]
        set source [driver $net]
        if {$source eq "NULL"} { error "port reach: [$port getName] has an undriven net behind its buffer" }
        set inst [$source getInst]
        if {$inst eq $register} break
        lassign [centre $inst] x y
        set between [linsert $between 0 "[$inst getName]([[$inst getMaster] getName])@[um $x],[um $y]"]
        set iterm NULL
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set iterm $candidate; break }
        }
        if {$iterm eq "NULL"} { error "port reach: [$inst getName] has no input" }
    }

    # What the register's data input reads, one and two registers back
    set first [starts_of $register_name]
    set second {}
    foreach name [lsort -unique $first] {
        if {$name eq "port"} continue
        if {[[$block findInst $name] findITerm D] eq "NULL"} continue
        foreach start [starts_of $name] {
            if {$start ni $first && $start ne $register_name} { lappend second $start }
        }
    }

    puts $out [join [list [$port getName] [um $pin_x] [um $pin_y] [$buffer getName] [[$buffer getMaster] getName] \
        [um $buffer_x] [um $buffer_y] [um [routed_length $port_net]] \
        $register_name [um $register_x] [um $register_y] \
        [um [expr {abs($register_x - $pin_x) + abs($register_y - $pin_y)}]] [um $register_length] \
        [join $between " "] [groups $first] [groups $second]] \t]
}
close $out
puts "port reach: [$block getName], table in $::env(REACH_OUT)"
