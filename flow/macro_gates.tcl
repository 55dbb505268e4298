# Macro clock gates beside their macros' clock pins

# Find the gate that drives each macro's clock pin, put it in the first row
# clear of the macro's keep-out, level with the pin, and give back the gates'
# clock pins for the macro tree
proc place_macro_gates {block macro_pins pattern} {
    set units [$block getDbUnitsPerMicron]
    set keepout [expr {round(2.0 * $units)}]
    set gates {}
    foreach iterm $macro_pins {
        set macro [$iterm getInst]
        set gate ""
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match $pattern [[$driver getInst] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq ""} {
            error "no clock gate matching $pattern drives [$macro getName]/clk"
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set box [$macro getBBox]
        set width [[$gate getMaster] getWidth]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set x [expr {[$box xMin] - $keepout - $width}]
        } else {
            set x [expr {[$box xMax] + $keepout}]
        }
        $gate setLocation $x $pin_y
        $gate setPlacementStatus PLACED
        lappend gates $gate $iterm
    }

    # Legalize, then report how far each gate ended from its pin
    detailed_placement
    set tree_pins {}
    foreach {gate iterm} $gates {
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
        set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($units)}]
        puts [format "macro clock gate %-60s %5.1f um from its macro's clock pin" [$gate getName] $distance]
        lappend tree_pins [$gate findITerm CLK]
    }
    return $tree_pins
}
