# Constraints of every mode at both corners

# The port budgets' procedure measures the tree over every scene of the session,
# so a mode could take its reference register from another mode's clocks (in
# mbist, a bypass register that only test_mode clocks). While a mode's SDC is
# read, the procedure is shown that mode's scenes alone.
if {[info commands ::sta::every_scene] eq ""} {
    rename ::sta::scenes ::sta::every_scene
    proc ::sta::scenes {} {
        set scenes [::sta::every_scene]
        if {![info exists ::mode_scenes]} { return $scenes }
        lmap scene $scenes { if {[$scene name] ni $::mode_scenes} continue; set scene }
    }
}

# The first mode takes the scenes of define_corners, the others get their own
set first_mode [lindex $::env(MODE_SDCS) 0]
foreach {mode sdc} $::env(MODE_SDCS) {
    set names [lmap scene [::sta::every_scene] { $scene name }]
    if {$mode eq $first_mode} {
        set ::mode_scenes $corners
    } else {
        set ::mode_scenes [lmap corner $corners { string cat ${mode}_ $corner }]
    }
    if {$mode ne $first_mode && [lindex $::mode_scenes 0] ni $names} {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
        }
    }
    read_sdc -mode $mode $sdc
}
unset ::mode_scenes
set_mode $first_mode
