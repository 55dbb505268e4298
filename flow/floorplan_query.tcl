# Macros, ports and cell area of the netlist

source [file join [file dirname [info script]] setup.tcl]
read_verilog $::env(NETLIST)
link_design ctu

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(QUERY_OUT) w]

# List macros and ports
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out [format "macro %s %s %.3f %.3f" [$inst getName] [$master getName] \
            [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
    }
}
foreach term [$block getBTerms] {
    puts $out "port [$term getName] [string tolower [$term getIoType]]"
}

# Sum the cell area as it will stand after the scan swap
set db [ord::get_db]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} $name -> size flavour]} {
        set master [$db findMaster SDFH${size}_ASAP7_75t_${flavour}]
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
puts $out [format "cell_area %.3f" $cell_area]
puts $out "flops $flops"
close $out
