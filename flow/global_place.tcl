# Global placement

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] layers.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Keep each macro's collar in the pin channel that it faces and at the
# channel's mouth. Left free, placement drew the collars of I0 to I2, I7, I8,
# I11 and I12 up to 95 um towards the middle of the die, so that their buses
# ran along the macro rows and crowded the channel of I3 and I4.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set reach [expr {round($::env(COLLAR_REACH) * $units)}]
set margin [expr {round($::env(COLLAR_MARGIN) * $units)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
    set box [$macro getBBox]
    set facing_left [expr {[$macro getOrient] in {R0 MX}}]
    set north [expr {[$box yMin] > $core_middle}]

    # Find the facing macro across the channel
    set gap {}
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $macro || ([$other_box yMin] > $core_middle) != $north} continue
        if {$facing_left} {
            set distance [expr {[$box xMin] - [$other_box xMax]}]
        } else {
            set distance [expr {[$other_box xMin] - [$box xMax]}]
        }
        if {$distance > 0 && ($gap eq {} || $distance < $gap)} { set gap $distance }
    }
    if {$gap eq {}} { error "no macro faces [$macro getName]" }
    if {$facing_left} {
        set x0 [expr {[$box xMin] - $gap - $margin}]
        set x1 [expr {[$box xMin] + $margin}]
    } else {
        set x0 [expr {[$box xMax] - $margin}]
        set x1 [expr {[$box xMax] + $gap + $margin}]
    }
    if {$north} {
        set y0 [expr {[$box yMin] - $reach}]
        set y1 [$core yMax]
    } else {
        set y0 [$core yMin]
        set y1 [expr {[$box yMax] + $reach}]
    }

    # Group the collar's cells, named under the macro's wrapper
    set collar [regsub {\.g_(wide|narrow)\.u_sram\.u_macro$} [$macro getName] {}]
    set region [odb::dbRegion_create $block "${collar}_region"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region "${collar}_group"]
    set count 0
    foreach inst [$block getInsts] {
        if {$inst ne $macro && [string first "${collar}." [$inst getName]] == 0} {
            $group addInst $inst
            incr count
        }
    }
    puts [format "collar %s: %d cells in (%.1f %.1f) (%.1f %.1f) um" $collar $count \
        [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
        [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
}

# Units held in a region of their own, where a floorplan asks for one:
# UNIT_REGIONS lists "prefix x0 y0 x1 y1" in um, separated by ';', and each
# unit's cells (named under the prefix) must stand inside its box
if {[info exists ::env(UNIT_REGIONS)]} {
    foreach spec [split $::env(UNIT_REGIONS) ";"] {
        if {[llength $spec] != 5} { error "unit region '$spec' is not: prefix x0 y0 x1 y1" }
        lassign $spec prefix x0 y0 x1 y1
        set region [odb::dbRegion_create $block "${prefix}_unit_region"]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
            [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
        set group [odb::dbGroup_create $region "${prefix}_unit_group"]
        set count 0
        foreach inst [$block getInsts] {
            if {[string first "${prefix}." [$inst getName]] == 0} {
                $group addInst $inst
                incr count
            }
        }
        if {$count == 0} { error "unit region: no cell under $prefix" }
        puts [format "unit %s: %d cells in (%.1f %.1f) (%.1f %.1f) um" $prefix $count $x0 $y0 $x1 $y1]
    }
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -routability_target_rc_metric $::env(ROUTABILITY_TARGET)

write_db $::env(STAGE_DIR)/ctu.odb
write_def $::env(STAGE_DIR)/ctu.def
