# Functional ECO on the routed layout

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] layers.tcl]
source $::env(PNR_HOOKS)
source $::env(ECO_HOOKS)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc report_state {title} {
    puts "== $title"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Note each cell's master, place, status and source, and each net's pins
proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus] [$inst getSourceType]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
        dict set nets [$net getName] $pins
    }
    return [list $cells $nets]
}

extract_for_timing $rules
report_state "released layout"
lassign [snapshot $block] cells_before nets_before

# Hold every cell but the fillers where it stands, so that only new cells are
# placed and only fillers make room for them
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held [$inst getName]
    }
}

# Take on the netlist of the changed RTL
open_edits
set changed [take_netlist $::env(NETLIST)]
puts "nets with other pins: $changed"

# The update removes held cells that the new netlist has no use for as they
# are wired, even where a new cell only takes over their work. Put them back
# so that the released cells stay: a new cell of the same master that drives
# a removed cell's net takes its name and place, and a removed chain of
# buffers whose input a new cell reads is restored and read at its end, which
# keeps the hold padding that the chain gave.
proc put_back {inst value} {
    lassign $value master x y orient status source
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setSourceType $source
}

set connections [dict create]
foreach {net pins} $nets_before {
    foreach pin $pins {
        set split [string last / $pin]
        dict set connections [string range $pin 0 [expr {$split - 1}]] [string range $pin [expr {$split + 1}] end] $net
    }
}

# Removed cells: a new cell of the same master on the same output takes the
# name, and buffers are gathered into chains
set buffers [dict create]
foreach {name value} $cells_before {
    if {[$block findInst $name] ne "NULL" || [lindex $value 0] in $fill_masters} continue
    set master [[ord::get_db] findMaster [lindex $value 0]]
    set outputs [lmap mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        $mterm getName
    }]
    if {[llength $outputs] != 1 || ![dict exists $connections $name [lindex $outputs 0]]} {
        puts "removed: $name"
        continue
    }
    set net [$block findNet [dict get $connections $name [lindex $outputs 0]]]
    set driver NULL
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$driver ne "NULL" && ![dict exists $cells_before [$driver getName]]
            && [[$driver getMaster] getName] eq [lindex $value 0]} {
        puts "put back: [$driver getName] takes the name and place of $name"
        $driver rename $name
        put_back $driver $value
        continue
    }
    set cell [sta::find_liberty_cell [lindex $value 0]]
    set pins [dict get $connections $name]
    if {$cell ne "NULL" && [$cell is_buffer] && [dict size $pins] == 2} {
        set output [dict get $pins [lindex $outputs 0]]
        dict unset pins [lindex $outputs 0]
        dict set buffers [lindex [dict values $pins] 0] [list $name $output]
        continue
    }
    puts "removed: $name"
}

# Removed buffer chains, from their first buffer on
set chain_ends [lmap {input buffer} $buffers { lindex $buffer 1 }]
foreach {input first} $buffers {
    if {$input in $chain_ends} continue
    set chain {}
    set end $input
    while {[dict exists $buffers $end]} {
        lassign [dict get $buffers $end] name end
        lappend chain $name
    }
    set head [$block findNet $input]
    set readers {}
    if {$head ne "NULL"} {
        set readers [lmap iterm [$head getITerms] {
            if {[$iterm isOutputSignal] || [dict exists $cells_before [[$iterm getInst] getName]]} continue
            set iterm
        }]
    }
    if {$readers eq {}} {
        puts "removed: $chain"
        continue
    }
    puts "put back: $chain between $input and $end"
    foreach name $chain {
        set value [dict get $cells_before $name]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $value 0]] $name]
        put_back $inst $value
        foreach {pin net_name} [dict get $connections $name] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
            [$inst findITerm $pin] connect $net
        }
    }
    set tail [$block findNet $end]
    foreach iterm $readers {
        puts "put back: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads $end"
        $iterm disconnect
        $iterm connect $tail
    }
}

# Place and route what changed
set result [finish_edits $::env(STAGE_DIR)/drc.rpt $rules]
puts "edits: $result"

# Repair only what the ECO broke: the released layout meets every limit, so a
# miss now comes from the edit, and held cells stay where they are
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || $violations > 0} {
    puts "the ECO broke a limit: repairing"
    repair_routed 0 0 $::env(SLEW_MARGIN) $::env(STAGE_DIR)/repair_drc.rpt
} else {
    puts "no limit broken by the ECO: nothing to repair"
}
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

# Fill the rest of the gaps that the new cells left
filler_placement $fill_masters
global_connect
check_placement -verbose

# List the cells and nets that changed
lassign [snapshot $block] cells_after nets_after
set handle [open $::env(STAGE_DIR)/changes.tsv w]
puts $handle "change\tname\tmaster\tx_um\ty_um"
set dbu [$block getDbUnitsPerMicron]
foreach {name value} $cells_after {
    lassign $value master x y
    set place [list [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
    if {![dict exists $cells_before $name]} {
        puts $handle [join [list added $name $master {*}$place] \t]
    } elseif {[lrange [dict get $cells_before $name] 0 3] ne [lrange $value 0 3]} {
        puts $handle [join [list changed $name $master {*}$place] \t]
    }
}
foreach {name value} $cells_before {
    if {![dict exists $cells_after $name]} {
        lassign $value master x y
        puts $handle [join [list removed $name $master [format %.3f [expr {double($x) / $dbu}]] \
            [format %.3f [expr {double($y) / $dbu}]]] \t]
    }
}
foreach {name pins} $nets_after {
    if {![dict exists $nets_before $name]} {
        puts $handle "net added\t$name\t[join $pins { }]\t\t"
    } elseif {[dict get $nets_before $name] ne $pins} {
        puts $handle "net changed\t$name\t[join $pins { }]\t\t"
    }
}
close $handle
set new_cells [lmap {name value} $cells_after {
    if {[dict exists $cells_before $name] || [lindex $value 0] in $fill_masters} continue
    set name
}]

drt::check_drc -output_file $::env(STAGE_DIR)/drc_check.rpt

write_db $::env(STAGE_DIR)/ctu.odb
write_def $::env(STAGE_DIR)/ctu.def

extract_for_timing $rules
report_state "after the ECO"

# Time the paths through each new cell in every mode at both corners
foreach name $new_cells {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts "== paths through $name, $scene"
        report_checks -scenes $scene -through $outputs -path_delay max -format end -digits 1
        report_checks -scenes $scene -through $outputs -path_delay min -format end -digits 1
    }
}
