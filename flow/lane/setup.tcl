set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set build $::env(LANE_BUILD)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/checks.tcl

proc read_corners {corners} {
    global platform kit sram
    set stdcell_view {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
    set sram_view {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $stdcell_view $corner].lib
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_[dict get $sram_view $corner].lib
    }
}

proc open_stage {database {corners {slow fast}}} {
    read_corners $corners
    read_db $database
    read_constraints $::env(LANE_SDC)
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}
