# Setup paths into and out of the macros

set root $::env(PROJECT_ROOT)

# Read the design as placed, with its clock tree, or as sign-off timed it
if {$::env(MACRO_SOURCE) eq "placed"} {
    source [file join $root flow setup.tcl]
    read_def $::env(MACRO_DEF)
} elseif {$::env(MACRO_SOURCE) eq "tree"} {
    read_db $::env(MACRO_ODB)
    set platform $::env(PLATFORM_DIR)
    foreach vt {R L SL} {
        foreach group {AO_ INVBUF_ OA_ SEQ_ SIMPLE_} {
            foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}${vt}VT_SS_nldm_*.lib*] {
                read_liberty $lib
            }
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
} else {
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
    read_db $::env(MACRO_ODB)
    set ::clock_tree_built 1
}

# Constrain from the project root, as sign-off does
cd $root
read_sdc $::env(MACRO_SDC)

# Wires estimated from placement with ideal or built clocks, or extracted with the tree
if {$::env(MACRO_SOURCE) eq "placed"} {
    source [file join $root flow rc.tcl]
    estimate_parasitics -placement
} elseif {$::env(MACRO_SOURCE) eq "tree"} {
    source [file join $root flow rc.tcl]
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
} else {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(MACRO_SPEF)] 1]
    read_spef $::env(MACRO_SPEF)
    sta::set_path_divider /
    set_propagated_clock [all_clocks]
}
if {[info commands sta::set_analysis_type_cmd] ne ""} {
    sta::set_analysis_type_cmd on_chip_variation
} else {
    set_operating_conditions -analysis_type on_chip_variation
}

# Write the worst path to every endpoint from a macro, and into every macro pin
set macros [get_cells -filter "ref_name =~ $::env(MACRO_MASTERS)" *]
set out [open $::env(MACRO_OUT) w]
puts $out "macros\t[llength $macros]"
foreach side {from to} {
    foreach end [sta::find_timing_paths -path_delay max -$side $macros -group_path_count 10000000 \
                     -endpoint_path_count 1] {
        set start [sta::get_full_name [get_property $end startpoint]]
        puts $out [join [list $side [format %.6f [expr {[$end slack] * 1e12}]] $start \
                             [sta::get_full_name [$end pin]]] \t]
    }
}

# Write the worst path into the enable of every macro clock gate
if {$::env(MACRO_GATES) ne ""} {
    set gates [get_cells -quiet $::env(MACRO_GATES)]
    puts $out "gates\t[llength $gates]"
    set enables {}
    foreach gate $gates {
        set enable {}
        foreach pin [get_pins -of_objects $gate] {
            if {[get_property $pin lib_pin_name] eq "ENA"} {
                set enable $pin
            }
        }
        if {$enable eq ""} {
            puts $out "no_enable\t[sta::get_full_name $gate]"
        } else {
            lappend enables $enable
        }
    }
    # Ask only for named enables, since an empty -to would time every endpoint
    if {[llength $enables]} {
        foreach end [sta::find_timing_paths -path_delay max -to $enables -group_path_count 10000000 \
                         -endpoint_path_count 1] {
            set start [sta::get_full_name [get_property $end startpoint]]
            puts $out [join [list gate [format %.6f [expr {[$end slack] * 1e12}]] $start \
                                 [sta::get_full_name [$end pin]]] \t]
        }
    }
}

puts $out "end"
close $out
