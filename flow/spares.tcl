# Spare cell groups

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SPARE_GROUPS reads "COLUMNSxROWS EDGE": a grid of COLUMNS by ROWS groups over
# the middle band, and EDGE groups in a column along each of the west and east
# edges beside the link registers (for example "11x4 6")
if {![regexp {^\s*(\d+)x(\d+)\s+(\d+)\s*$} $::env(SPARE_GROUPS) -> columns rows edge_groups]} {
    error "SPARE_GROUPS must read COLUMNSxROWS EDGE, for example 11x4 6, not '$::env(SPARE_GROUPS)'"
}

# Find the middle band between the macro rows
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $core_middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } elseif {[$box yMin] > $core_middle} {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set band_height [expr {$band_top - $band_bottom}]
puts [format "spares: middle band from %.3f to %.3f um" \
    [expr {double($band_bottom) / $units}] [expr {double($band_top) / $units}]]

# Lay out the group centres. The edge columns stand 3 um inside the core, and
# the grid keeps 20 um clear of either edge for them.
set edge_inset [expr {3 * $units}]
set edge_strip [expr {20 * $units}]
set grid_left [expr {[$core xMin] + $edge_strip}]
set grid_width [expr {[$core xMax] - $edge_strip - $grid_left}]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$band_bottom + round(($row + 0.5) * $band_height / $rows)}]
    for {set column 0} {$column < $columns} {incr column} {
        lappend centres middle [expr {$grid_left + round(($column + 0.5) * $grid_width / $columns)}] $y
    }
}
for {set index 0} {$index < $edge_groups} {incr index} {
    set y [expr {$band_bottom + round(($index + 0.5) * $band_height / $edge_groups)}]
    lappend centres west [expr {[$core xMin] + $edge_inset}] $y
    lappend centres east [expr {[$core xMax] - $edge_inset}] $y
}

# List the cells of a group, placed in two rows of five from 0.8 um west of
# its centre, the tie last
set group_cells {
    nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 inv0 INVx2
    inv1 INVx2 aoi0 AOI21x1 oai0 OAI21x1 mux0 AO22x1 tie TIELOx1
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_start [expr {round(0.8 * $units)}]

# Add each group with its tie. The tie's net is kept from repair as well,
# since repair would otherwise buffer a tie that drives this many pins.
set spare_cells {}
set spare_regions [dict create]
set group_index 0
foreach {region centre_x centre_y} $centres {
    set group g$group_index
    incr group_index
    dict set spare_regions $group $region
    set low [odb::dbNet_create $block spare_${group}_low]
    set x [expr {$centre_x - $row_start}]
    set y [expr {$centre_y - $row_height}]
    set slot 0
    foreach {kind cell} $group_cells {
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
        if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_R" }
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        if {$slot == 5} {
            set x [expr {$centre_x - $row_start}]
            set y $centre_y
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        incr slot
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            if {$kind eq "tie" || [$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $low
            }
        }
        $inst setDoNotTouch 1
        lappend spare_cells $inst
    }
    $low setDoNotTouch 1
}
puts "spares: $group_index groups, [llength $spare_cells] cells with the ties"

# Write the table of spares, after legalization has placed them
proc write_spare_table {path} {
    global spare_cells spare_regions units
    set handle [open $path w]
    puts $handle "instance\tmaster\tgroup\tregion\tx_um\ty_um"
    foreach inst $spare_cells {
        regexp {^spare_(g\d+)_} [$inst getName] -> group
        lassign [$inst getLocation] x y
        puts $handle [join [list [$inst getName] [[$inst getMaster] getName] $group \
            [dict get $spare_regions $group] [format %.3f [expr {double($x) / $units}]] \
            [format %.3f [expr {double($y) / $units}]]] \t]
    }
    close $handle
    puts "spares: [llength $spare_cells] cells listed in $path"
}
