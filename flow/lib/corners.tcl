# SLOW AND FAST CORNERS
# From clock tree synthesis on, every stage repairs and reports at SS and FF
# together. The SRAMs have a typical view only, which stands in at both.
set fast_libs {}
foreach vt {LVT RVT SLVT} {
    lappend fast_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

proc read_corner_libraries {} {
    source $::platform_dir/liberty_suppressions.tcl
    define_corners SS FF
    foreach lib [concat $::slow_libs $::macro_libs] { read_liberty -corner SS $lib }
    foreach lib [concat $::fast_libs $::macro_libs] { read_liberty -corner FF $lib }
}

# SLVT is free for repair from here on, and its share is checked on the final
# database.
proc open_corner_stage {name} {
    read_corner_libraries
    read_db $::env(STAGE_DIR)/$name.odb
    source $::derived_dir/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc report_slack {label} {
    set worst [sta::worst_slack_cmd max]
    set total [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [sta::time_sta_ui $hold]]
}
