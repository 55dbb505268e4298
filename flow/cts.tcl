# Clock tree, macro clocks and repair at both corners

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source $::env(PNR_HOOKS)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_SL
set tree_cells [list BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL $clock_buffer]

# Price clock wires as M5, on which the trunks run
set_wire_rc -clock -layer M5

# Rebuild the fanout of the collar select as a tree by place. The functional
# mode holds it by case analysis, so placement left it as chains of buffers
# that miss mbist by over 300 ps.
set selects {}
foreach inst [$block getInsts] {
    if {[string match $::env(SELECT_REGISTERS) [$inst getName]]} {
        lappend selects $inst
    }
}
foreach inst $selects {
    foreach net [flatten_fanout $block [$inst findITerm QN]] {
        build_tree $block $net {BUFx4_ASAP7_75t_SL 25 BUFx8_ASAP7_75t_SL 90}
    }
}

# Give scan_en and test_mode buffer trees. Case analysis holds both in the
# functional mode, where repair would leave them with all their loads.
foreach port {scan_en test_mode} {
    set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    foreach net [flatten_fanout $block [$port_buffer findITerm Y]] {
        build_tree $block $net {BUFx4_ASAP7_75t_SL 15 BUFx8_ASAP7_75t_SL 60 BUFx12_ASAP7_75t_SL 180}
    }
}
estimate_parasitics -placement
repair_design_all_ports 0

# Take the port buffer off clk, so that the tree starts at the pin with a
# strong buffer of its own
set clock_port [$block findBTerm clk]
foreach iterm [[$clock_port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        remove_buffers [get_cells [$inst getName]]
    }
}

# Take the macros' clock pins off the clock net, so that the tree is balanced
# over the registers alone. Where each macro has a clock gate of its own
# (MACRO_CLOCK_GATES), the gates' clock pins go onto the macro tree in place
# of the macros' own, and the lead is still measured at the macro pins.
set macro_pins {}
set macro_tree_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend macro_pins $iterm
        if {![info exists ::env(MACRO_CLOCK_GATES)]} {
            lappend macro_tree_pins $iterm
            $iterm disconnect
        }
    }
}
if {[info exists ::env(MACRO_CLOCK_GATES)]} {
    source [file join [file dirname [info script]] macro_gates.tcl]
    set macro_tree_pins [place_macro_gates $block $macro_pins $::env(MACRO_CLOCK_GATES)]
    foreach iterm $macro_tree_pins {
        $iterm disconnect
    }
}

build_clock_tree $::env(CLOCK_SLEW) $::env(CLOCK_SKEW) -root_buf $clock_buffer -buf_list $tree_cells
set register_root [[lindex [[$clock_port getNet] getITerms] 0] getInst]

# Give the macros a tree of their own from the clock pin
set macro_net [odb::dbNet_create $block clk_macro]
$macro_net setSigType CLOCK
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clk_macro_root]
[$macro_root findITerm A] connect [$clock_port getNet]
[$macro_root findITerm Y] connect $macro_net
lassign [$register_root getLocation] root_x root_y
$macro_root setLocation $root_x $root_y
$macro_root setPlacementStatus PLACED
foreach iterm $macro_tree_pins {
    $iterm connect $macro_net
}
build_clock_tree $::env(CLOCK_SLEW) $::env(MACRO_CLOCK_SKEW) -clk_nets clk_macro \
    -root_buf $clock_buffer -buf_list $tree_cells

# Time with the tree from here on
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# Arrival of a rising clock edge at a pin, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean arrival at every step-th clocked register, macros and clock gates left out
proc register_mean {scene {step 1}} {
    set sum 0.0
    set count 0
    set index 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $master] || [string match ICG* $master]} continue
        if {[incr index] % $step} continue
        if {[catch {clock_arrival $pin $scene} arrival]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc macro_mean {pins scene} {
    set sum 0.0
    foreach iterm $pins {
        set sum [expr {$sum + [clock_arrival [get_pins [$iterm getName]] $scene]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Delay the register tree behind its root, a buffer at a time, until the
# macros lead the register mean by MACRO_CLOCK_LEAD at the slow corner
set lead_target $::env(MACRO_CLOCK_LEAD)
set lead [expr {[register_mean slow 8] - [macro_mean $macro_pins slow]}]
puts [format "macro lead at the slow corner %.1f ps before any delay" $lead]
set delays {}
set load [get_pins [$register_root getName]/A]
set location [list [expr {double($root_x) / $units}] [expr {double($root_y) / $units}]]
while {$lead < $lead_target} {
    set index [llength $delays]
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $load \
        -buffer_name clk_delay_$index -net_name clk_delay_net_$index -location $location]
    lappend delays $buffer
    set load [get_pins -of_objects $buffer -filter "direction == input"]
    estimate_parasitics -placement
    set previous $lead
    set lead [expr {[register_mean slow 8] - [macro_mean $macro_pins slow]}]
    puts [format "macro lead at the slow corner %.1f ps with %d delay buffers" $lead [llength $delays]]
    # Take the last buffer back when it overshoots by more than it gains
    if {$lead - $lead_target > $lead_target - $previous} {
        remove_buffers $buffer
        set delays [lrange $delays 0 end-1]
        estimate_parasitics -placement
        break
    }
}

# Keep the macro tree and the delay buffers as they are through repair
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clk_delay_* $name] || [string match clkbuf_*_clk_macro* $name] || $name eq "clk_macro_root"} {
        $inst setDoNotTouch 1
    }
}

# Report the lead at both corners
foreach scene {slow fast} {
    set mean [register_mean $scene]
    foreach iterm $macro_pins {
        set arrival [clock_arrival [get_pins [$iterm getName]] $scene]
        puts [format "macro lead %-5s %6.1f ps  %s" $scene [expr {$mean - $arrival}] [[$iterm getInst] getName]]
    }
    puts [format "register mean %-5s %6.1f ps, macro mean lead %6.1f ps" $scene $mean \
        [expr {$mean - [macro_mean $macro_pins $scene]}]]
}
write_db $::env(STAGE_DIR)/tree.odb

# Repair with the tree at both corners, in every mode
estimate_parasitics -placement
repair_design
set macro_margin [info exists ::env(MACRO_REPAIR_UNCERTAINTY)]
if {$macro_margin} {
    source [file join [file dirname [info script]] macro_margin.tcl]
    macro_repair_margin $::env(MACRO_REPAIR_UNCERTAINTY)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {$macro_margin} {
    macro_repair_margin {}
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

write_db $::env(STAGE_DIR)/ctu.odb
write_def $::env(STAGE_DIR)/ctu.def
