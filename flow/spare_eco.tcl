# Metal-only ECO on spare gates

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

proc report_state {title} {
    puts "== $title"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Find an instance by the name the netlist gives it, with or without the
# escapes that odb keeps before brackets
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "spare ECO: no instance $name"
    }
    return $inst
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "spare ECO: no net $name"
    }
    return $net
}

extract_for_timing $rules
report_state "released layout"
set cells_before [llength [$block getInsts]]

# Read the plan of the mapping step
set handle [open $::env(ECO_PLAN)]
gets $handle header
set edits {}
while {[gets $handle line] >= 0} {
    if {$line ne ""} {
        lappend edits [split $line \t]
    }
}
close $handle
puts "spare ECO: [llength $edits] edits in $::env(ECO_PLAN)"

open_edits

# Release the spares and their ties from dont_touch for the edit, and note
# what to set again
set touched {}
foreach edit $edits {
    lassign $edit kind object pin net
    if {$kind ne "connect"} continue
    set inst [find_inst $block $object]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend touched $inst
    }
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend touched $old
    }
}

# Make the new nets and move each pin to its net
set changed_nets {}
foreach edit $edits {
    lassign $edit kind object pin net
    switch $kind {
        create {
            if {[$block findNet $object] ne "NULL"} {
                error "spare ECO: net $object exists already"
            }
            odb::dbNet_create $block $object
        }
        connect {
            set iterm [[find_inst $block $object] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "spare ECO: $object has no pin $pin"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                lappend changed_nets [$old getName]
                $iterm disconnect
            }
            set target [find_net $block $net]
            $iterm connect $target
            lappend changed_nets [$target getName]
        }
        default {
            error "spare ECO: unknown edit $kind"
        }
    }
}
set changed_nets [lsort -unique $changed_nets]
puts "spare ECO: [llength $changed_nets] nets with other pins"

# Keep the spares and ties from later repair, as before
foreach object $touched {
    $object setDoNotTouch 1
}

# Route the changed nets alone, with every cell held where it is
set status {}
foreach inst [$block getInsts] {
    lappend status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
set result [finish_edits $::env(STAGE_DIR)/drc.rpt $rules]
foreach {inst placement} $status {
    $inst setPlacementStatus $placement
}
puts "spare ECO: $result"
if {[llength [$block getInsts]] != $cells_before} {
    error "spare ECO: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

set handle [open $::env(STAGE_DIR)/nets.txt w]
puts $handle [join $changed_nets \n]
close $handle

drt::check_drc -output_file $::env(STAGE_DIR)/drc_check.rpt

write_db $::env(STAGE_DIR)/ctu.odb
write_def $::env(STAGE_DIR)/ctu.def

extract_for_timing $rules
report_state "after the ECO"

# Time the paths through each spare that the fix uses in every mode at both corners
foreach edit $edits {
    lassign $edit kind object pin net
    if {$kind ne "connect" || $pin ne "Y"} continue
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts "== paths through $object, $scene"
        report_checks -scenes $scene -through [get_pins $object/Y] -path_delay max -format end -digits 1
        report_checks -scenes $scene -through [get_pins $object/Y] -path_delay min -format end -digits 1
    }
}
