# Libraries and views

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# Time at the slow corner
foreach vt {R L SL} {
    foreach group {AO_ INVBUF_ OA_ SEQ_ SIMPLE_} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}${vt}VT_SS_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
