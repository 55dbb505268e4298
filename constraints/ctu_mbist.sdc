# Coastline-CTU memory BIST mode

set constraints_dir [file dirname [info script]]

# Clock, at the period in ps that the caller sets in CLK_PERIOD_PS: 1000 for
# the 1.0 GHz part, 909 for the 1.1 GHz grade. There is no default, so that
# no part is timed at another's clock by mistake.
create_clock -name clk -period $::env(CLK_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold test_mode low, so that the collars read the macros and not the bypass.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so that the scan flops load their functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir ctu_collar_bypass.sdc]
if {[llength $bypass_outputs]} {
    # Hold the outputs of the collars' bypass registers. Their clock gate stays
    # shut outside test_mode, so they hold still, and the scan paths that they
    # start need no timing here.
    set_case_analysis 0 $bypass_outputs
}

source [file join $constraints_dir ctu_environment.sdc]
source [file join $constraints_dir ctu_links.sdc]
