# Fanout trees by place

# Take out the buffers and inverters behind a driver, so that its loads hang
# on one net of each polarity, and return those nets
proc flatten_fanout {block driver} {
    set loads {}
    set cells {}
    set waiting [list [list [$driver getNet] 0]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] kind] && ![$inst isDoNotTouch]
                && [llength [[$output getNet] getBTerms]] == 0} {
                lappend cells $inst
                lappend waiting [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
            } else {
                lappend loads [list $iterm $inverted]
            }
        }
    }
    foreach inst $cells {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    set nets [list [$driver getNet]]
    if {[llength [lsearch -all -index 1 $loads 1]]} {
        set name [[$driver getInst] getName]
        set inverted_net [odb::dbNet_create $block ${name}_inverted]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_SL] ${name}_inverter]
        [$inverter findITerm A] connect [$driver getNet]
        [$inverter findITerm Y] connect $inverted_net
        $inverter setLocation {*}[[$driver getInst] getLocation]
        $inverter setPlacementStatus PLACED
        lappend nets $inverted_net
    }
    foreach load $loads {
        lassign $load iterm inverted
        $iterm connect [lindex $nets $inverted]
    }
    puts "[[$driver getInst] getName]: took out [llength $cells] buffers and inverters before [llength $loads] loads"
    return $nets
}

# Buffer a net's loads level by level: at each level the loads in a square of
# the given size in um share a buffer of the given cell at their centre
proc build_tree {block net levels} {
    set units [$block getDbUnitsPerMicron]
    set level 0
    foreach {cell size} $levels {
        set step [expr {$size * $units}]
        set squares {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            dict lappend squares "[expr {int($x / $step)}],[expr {int($y / $step)}]" $iterm
        }
        regsub -all {[^A-Za-z0-9_]} [$net getName] _ tag
        append tag _tree$level
        set count 0
        dict for {square iterms} $squares {
            if {[llength $iterms] < 2} continue
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $iterms {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set centre [list [expr {$sum_x / [llength $iterms] / $units}] [expr {$sum_y / [llength $iterms] / $units}]]
            insert_buffer -buffer_cell $cell -load_pins [lmap iterm $iterms { get_pins [$iterm getName] }] \
                -location $centre -buffer_name ${tag}_$count -net_name ${tag}_net_$count
            incr count
        }
        puts "[$net getName]: $count buffers of $cell at level $level, squares of $size um"
        incr level
    }
}
