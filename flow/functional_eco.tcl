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

# Note each cell's master, place and status, and each net's pins
proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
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
        lappend held $inst
    }
}

# Take on the netlist of the changed RTL, then place and route what changed
open_edits
set changed [take_netlist $::env(NETLIST)]
puts "nets with other pins: $changed"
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
foreach inst $held {
    $inst setPlacementStatus PLACED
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
