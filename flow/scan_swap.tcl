# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a pin back through buffers and inverters to the pin or port that drives it
proc source_of {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return $bterm }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inputs {}
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} { lappend inputs $pin }
        }
        if {[llength $inputs] != 1} { return $driver }
        set iterm [lindex $inputs 0]
    }
}

proc is_flop {inst} {
    return [regexp {^DFFHQN} [[$inst getMaster] getName]]
}

# Leave out the reset synchronizer's first two stages, the flop that samples
# rst_n and the flop that samples it in turn
set synchronizer {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set from [source_of [$inst findITerm D]]
    if {$from ne "" && [string match "*BTerm*" [$from getTypeName]] && [$from getName] eq "rst_n"} {
        lappend synchronizer $inst
    }
}
foreach first $synchronizer {
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || $inst in $synchronizer} continue
        set from [source_of [$inst findITerm D]]
        if {$from ne "" && [string match "*ITerm*" [$from getTypeName]] && [$from getInst] eq $first} {
            lappend synchronizer $inst
        }
    }
}
puts "kept out of scan: [lmap inst $synchronizer { $inst getName }]"

# Find or make the scan enable net at its port
set port [$block findBTerm scan_en]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $port connect $scan_enable
}

# Swap every other flop for the SDFH of its size and Vt, with SE on scan_en;
# SI stays open until the chains are stitched after global placement
set swapped 0
foreach inst [$block getInsts] {
    if {![is_flop $inst] || $inst in $synchronizer} continue
    regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size flavour
    set master [$db findMaster SDFH${size}_ASAP7_75t_${flavour}]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops for scan flops"

write_db $::env(STAGE_DIR)/ctu.odb
write_def $::env(STAGE_DIR)/ctu.def
