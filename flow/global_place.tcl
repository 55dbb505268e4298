# Global placement

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] layers.tcl]
set_dont_use $::env(DONT_USE_CELLS)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -routability_target_rc_metric $::env(ROUTABILITY_TARGET)

write_db $::env(STAGE_DIR)/ctu.odb
write_def $::env(STAGE_DIR)/ctu.def
