# Floorplan

source [file join [file dirname [info script]] setup.tcl]
read_verilog $::env(NETLIST)
link_design ctu

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Die, core and rows
source $::env(DIE_TCL)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros, fixed where the floorplan puts them
source $::env(MACROS_TCL)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Pins
source $::env(PINS_TCL)

# Reserve 32 of every 96 M7 tracks, 2.048 um in 6.144 um from the die's west
# edge, for the SoC's antenna-stream buses
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set period [expr {round(6.144 * $units)}]
set reserved [expr {round(2.048 * $units)}]
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $period} {
    odb::dbObstruction_create $block $m7 $x [$die yMin] [expr {min($x + $reserved, [$die xMax])}] [$die yMax]
}

# Taps and end caps, with rows cut back around the macros
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_keepout \
    -halo_width_y $macro_keepout

# Measure the taps for the second sizing pass
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
}
set handle [open $::env(STAGE_DIR)/tap_area.txt w]
puts $handle [format %.3f $tap_area]
close $handle

report_design_area
write_db $::env(STAGE_DIR)/ctu.odb
write_def $::env(STAGE_DIR)/ctu.def
