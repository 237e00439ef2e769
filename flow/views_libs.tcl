# Liberty of one corner, named as sign-off names it. The SRAMs have fast views at -55 C only, and those
# serve the fast corner.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set corner $::env(VIEWS_CORNER)
switch $corner {
    slow_1p08V_125C {
        set cells $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        set pads $io/sg13g2_io_slow_1p08V_3p0V_125C.lib
        set macros slow_1p08V_125C
    }
    typ_1p20V_25C {
        set cells $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        set pads $io/sg13g2_io_typ_1p2V_3p3V_25C.lib
        set macros typ_1p20V_25C
    }
    fast_1p32V_m40C {
        set cells $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        set pads $io/sg13g2_io_fast_1p32V_3p6V_m40C.lib
        set macros fast_1p32V_m55C
    }
    default {
        error "unknown corner $corner"
    }
}
read_liberty $cells
read_liberty $pads
read_liberty $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist_$macros.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$macros.lib
