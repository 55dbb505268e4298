# Libraries at the slow and fast corners

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# Name each file, since the platform holds a second SIMPLE library at FF that
# sign-off does not read. CORNERS can narrow the session to one corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set processes {slow SS fast FF}
define_corners {*}$corners
foreach corner $corners {
    set process [dict get $processes $corner]
    set corner_libs($corner) {}
    foreach vt {R L SL} {
        foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend corner_libs($corner) $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}
        }
    }
    lappend corner_libs($corner) $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
