# Power grid

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps repeat with the M7 reservation and stand in its free part, so the
# via stacks from M5 to M8 miss the reserved tracks. The offset counts from the
# core's edge, the reservation from the die's.
set m5_offset [expr {3.0 - fmod($core_left, 6.144)}]
if {$m5_offset < 0} { set m5_offset [expr {$m5_offset + 6.144}] }
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 6.144 -offset $m5_offset
set m6_offset 0.513
set m6_pitch 5.4
set m6_pair [expr {0.288 + 0.096 + 0.288}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

# Upper straps, with the supply pins on M9. Each M8 strap sits in the middle
# of the space between two M6 pairs, VDD and VSS in alternate spaces, so the
# via stacks from M5 to M8 keep clear of the M6 straps of the other supply.
set m8_width 1.6
set m8_offset [expr {$m6_offset + $m6_pair + ($m6_pitch - $m6_pair - $m8_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m6_pitch - $m8_width}] \
    -pitch [expr {2 * $m6_pitch}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Keep the stacks from M5 to M8 to six rows of cuts. Across the full width of
# an M8 strap their pads on M6 stood 1.6 um tall, over the deck's 0.64 um for
# M6, and the extra row of V7 lacked its enclosure on M7.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros join through the M5 straps over their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Keep the M6 straps only over the rows. The macros draw their supply from M4
# through M5, and no cell stands within the keepout around them, so M6 there
# serves nothing and is left to the wires that cross over a macro from its
# pins. A piece that no via joins goes as well, and so do the M5 to M6 vias
# under the removed parts.
set m6 [[ord::get_db_tech] findLayer M6]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc joins_layer {box layer} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] eq $layer} { return 1 }
    }
    return 0
}

proc centre_inside {box x0 y0 x1 y1} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# Merge spans given as {x0 x1} pairs
proc merge_spans {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
        } else {
            lappend merged $span
        }
    }
    return $merged
}

set cut_straps 0
set dropped_vias 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set straps {}
        set vias {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[joins_layer $box $m6]} { lappend vias $box }
            } elseif {[$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY] * 100} {
                lappend straps $box
            }
        }
        set removed {}
        foreach strap $straps {
            set x0 [$strap xMin]
            set y0 [$strap yMin]
            set x1 [$strap xMax]
            set y1 [$strap yMax]
            set spans {}
            foreach row $rows {
                lassign $row rx0 ry0 rx1 ry1
                if {$ry1 <= $y0 || $ry0 >= $y1 || $rx1 <= $x0 || $rx0 >= $x1} continue
                lappend spans [list [expr {max($rx0, $x0)}] [expr {min($rx1, $x1)}]]
            }
            set pieces [merge_spans $spans]
            if {$pieces eq [list [list $x0 $x1]]} continue

            # Keep the pieces that a via still joins
            set kept {}
            foreach piece $pieces {
                lassign $piece px0 px1
                foreach via $vias {
                    if {[centre_inside $via $px0 $y0 $px1 $y1]} {
                        lappend kept $piece
                        break
                    }
                }
            }
            set type [$strap getWireShapeType]
            odb::dbSBox_destroy $strap
            incr cut_straps
            set from $x0
            foreach piece $kept {
                lassign $piece px0 px1
                odb::dbSBox_create $swire $m6 $px0 $y0 $px1 $y1 $type
                lappend removed [list $from $y0 $px0 $y1]
                set from $px1
            }
            lappend removed [list $from $y0 $x1 $y1]
        }
        foreach via $vias {
            foreach gap $removed {
                if {[centre_inside $via {*}$gap]} {
                    odb::dbSBox_destroy $via
                    incr dropped_vias
                    break
                }
            }
        }
    }
}
puts "M6 straps cut back to the rows: $cut_straps, vias removed: $dropped_vias"

write_db $::env(STAGE_DIR)/ctu.odb
write_def $::env(STAGE_DIR)/ctu.def
