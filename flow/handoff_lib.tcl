# Timing view of one corner

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# The constraints of the functional mode without the inputs' driving cells,
# which the model would otherwise count into every arc from an input
set handle [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set async_ports [expr {[info exists ::env(ASYNC_PORTS)] ? $::env(ASYNC_PORTS) : {}}]
set view_sdc $::env(VIEW_SDC)
set handle [open $view_sdc w]
foreach line [split $text \n] {
    if {[string match set_driving_cell* $line]} continue

    # Leave out the bound of an asynchronous input into its synchronizer. The
    # model would turn it into a setup check against clk that counts the
    # clock latency, which the flat bound ignores.
    set async 0
    foreach port $async_ports {
        if {[regexp {^set_(max_delay|false_path)\s} $line]
            && [string first "-from \[get_ports {$port}\]" $line] >= 0} {
            set async 1
        }
    }
    if {!$async} {
        puts $handle $line
    }
}

# Asynchronous inputs get no timing arc in the view
foreach port $async_ports {
    puts $handle "set_false_path -from \[get_ports {$port}\]"
}
close $handle
read_sdc $view_sdc

write_timing_model -library_name ctu_$::env(CORNERS) -cell_name ctu $::env(LIBERTY)
