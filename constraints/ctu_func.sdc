# Coastline-CTU functional mode

set constraints_dir [file dirname [info script]]

# Clock, at the period in ps that the caller sets in CLK_PERIOD_PS: 1000 for
# the 1.0 GHz part, 909 for the 1.1 GHz grade. There is no default, so that
# no part is timed at another's clock by mistake.
create_clock -name clk -period $::env(CLK_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold test_mode low, so that the scan muxes, the reset bypass and the test
# enables of the clock gates stay on their functional side.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so that the scan flops load their functional data.
set_case_analysis 0 [get_ports scan_en]

# Find the collar select register of the MBIST controller
set collar_select {}
foreach cell [all_registers -cells] {
    if {[string match "u_mbist*sel*" [get_property $cell full_name]]} {
        lappend collar_select {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
}
foreach pin $collar_select {
    # Hold the collar select on the functional side, so the macros are timed
    # from and to the functional paths alone. Only this mode holds it, and
    # mbist times the switch. A QN output carries the inverse of the stored 0.
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN"}] $pin
}

source [file join $constraints_dir ctu_collar_bypass.sdc]
if {[llength $bypass_outputs]} {
    # Hold the outputs of the collars' bypass registers. Their clock gate stays
    # shut outside test_mode, so they hold still, and the scan paths that they
    # start need no timing here.
    set_case_analysis 0 $bypass_outputs
}

source [file join $constraints_dir ctu_environment.sdc]
source [file join $constraints_dir ctu_links.sdc]
