# Timing view of one corner

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# The constraints of the functional mode without the inputs' driving cells,
# which the model would otherwise count into every arc from an input
set handle [open $::env(SDC)]
set lines [split [read $handle] \n]
close $handle
set view_sdc $::env(VIEW_SDC)
set handle [open $view_sdc w]
foreach line $lines {
    if {![string match set_driving_cell* $line]} {
        puts $handle $line
    }
}
close $handle
read_sdc $view_sdc

write_timing_model -library_name ctu_$::env(CORNERS) -cell_name ctu $::env(LIBERTY)
