# Port buffers, repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)

# Buffer every port before the constraints are read, since their case analysis
# would make buffer_ports pass over test_mode and scan_en
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Keep the port buffers through repair, which would otherwise fold some into
# the logic behind them
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

read_sdc $::env(SDC)
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] layers.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Take the scan nets and port buffers into the placement
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -routability_target_rc_metric $::env(ROUTABILITY_TARGET)

estimate_parasitics -placement
repair_design
repair_timing -setup

# Add spare cells for a later functional ECO, where the grade asks for them
set spares [expr {[info exists ::env(SPARE_GROUPS)] && [string trim $::env(SPARE_GROUPS)] ne ""}]
if {$spares} {
    source [file join [file dirname [info script]] spares.tcl]
}

# Drop the collar regions once global placement has used them, since the
# detailed placer keeps every other cell out of a region, repair buffers too
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
detailed_placement
optimize_mirroring
check_placement -verbose
if {$spares} {
    write_spare_table $::env(STAGE_DIR)/spares.tsv
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $::env(STAGE_DIR)/ctu.odb
write_def $::env(STAGE_DIR)/ctu.def
write_verilog $::env(STAGE_DIR)/ctu.v
