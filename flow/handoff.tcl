# Hand-off views: abstract, netlist, parasitics and constraints

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set out $::env(HANDOFF_DIR)

write_abstract_lef -bloat_occupied_layers $out/ctu.lef
write_verilog $out/ctu.v

# Parasitics: the kit has one set of extraction rules, so the slow and the
# fast file hold the same values
source [file join [file dirname [info script]] rc.tcl]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $corners {
    write_spef $out/ctu_$corner.spef
}

# Read the parasitics back, since the timer sees no wires of an extraction
# until then, and the mode constraints below must be timed on them
read_spef $out/ctu_[lindex $corners 0].spef

# Constraints of each mode as timed with the tree, port budgets at the mean
# clock arrival
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
foreach {mode sdc} $::env(MODE_SDCS) {
    write_sdc -mode $mode $out/ctu_$mode.sdc
}
