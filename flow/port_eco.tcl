# Port buffer ECO on the routed layout: a port buffer that drives its output
# pin with more slew than the limit less the repair margin is given a
# stronger buffer of the same kind, and only its nets are routed again. The
# port buffers are kept from repair, so that each port keeps at most one
# buffer before its flop, and a register placed far from its pin leaves its
# buffer a long wire to drive.

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] layers.tcl]
source $::env(PNR_HOOKS)
source $::env(ECO_HOOKS)

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set limit $::env(PORT_SLEW_LIMIT)
set target [expr {$limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set stronger [[ord::get_db] findMaster $::env(PORT_BUFFER_STRONG)]
if {$stronger eq "NULL"} { error "port ECO: no master $::env(PORT_BUFFER_STRONG)" }

# The buffer that drives each output port, and its output slew in ps
proc port_buffers {block} {
    set found {}
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT"} continue
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
                lappend found [list $inst [$port getName] $slew]
            }
        }
    }
    return $found
}

extract_for_timing $rules
set buffers [port_buffers $block]
if {[llength $buffers] == 0} { error "port ECO: no output port buffer found" }
set over {}
foreach entry [lsort -real -decreasing -index 2 $buffers] {
    lassign $entry inst port slew
    if {$slew > $target} { lappend over $entry }
}
puts [format "port ECO: %d output port buffers, %d over %.1f ps (limit %.1f ps less %s%%)" \
    [llength $buffers] [llength $over] $target $limit $::env(SLEW_MARGIN)]

if {[llength $over]} {
    # The fillers come out to make room for the wider buffers
    remove_fillers
    open_edits
    foreach entry $over {
        lassign $entry inst port slew
        puts [format "port ECO: %s on %s, %.1f ps, %s to %s" [$inst getName] $port $slew \
            [[$inst getMaster] getName] [$stronger getName]]
        $inst setDoNotTouch 0
        if {![$inst swapMaster $stronger]} { error "port ECO: [$inst getName] cannot take [$stronger getName]" }
        $inst setDoNotTouch 1
    }
    # Hold every other cell where it is while the wider buffers are
    # legalized, fill again, and route the changed nets alone
    set status {}
    set changed [lmap entry $over {lindex $entry 0}]
    foreach inst [$block getInsts] {
        if {$inst in $changed} continue
        lappend status $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
    }
    detailed_placement
    check_placement -verbose
    filler_placement $::env(FILL_CELLS)
    global_connect
    set result [finish_edits $::env(STAGE_DIR)/drc.rpt $rules]
    foreach {inst placement} $status {
        $inst setPlacementStatus $placement
    }
    puts "port ECO: $result"
}

# The stage fails on any routing fault that the edit leaves
set faults [count_routing_faults $::env(STAGE_DIR)/drc_check.rpt]
if {$faults != 0} {
    error "port ECO: $faults routing faults after the edit (see drc_check.rpt)"
}
write_db $::env(STAGE_DIR)/ctu.odb
write_def $::env(STAGE_DIR)/ctu.def

# Every port buffer within the limit after the edit, or the stage fails
extract_for_timing $rules
set worst 0.0
foreach entry [port_buffers $block] {
    lassign $entry inst port slew
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} { error [format "port ECO: %s on %s still %.1f ps over %.1f ps" [$inst getName] $port $slew $limit] }
}
puts [format "port ECO: worst output port buffer slew %.1f ps after the edit" $worst]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
