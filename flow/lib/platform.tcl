set platform_dir $::env(FLOW_HOME)/platforms/asap7
set derived_dir $::env(PLATFORM_BUILD)
set lib_dir $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)

# VIEWS
set tech_lef $derived_dir/asap7_tech_1x_201209_m7.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram_256x128.lef]

set slow_libs {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

# The first Liberty read sets the session units, so the cells (ps, fF) go
# ahead of the SRAMs (ns, pF).
proc read_libraries {} {
    source $::platform_dir/liberty_suppressions.tcl
    foreach lib [concat $::slow_libs $::macro_libs] { read_liberty $lib }
}

# SLVT is kept for timing repair after the clock tree, where its share is counted.
proc set_layer_and_cell_rules {} {
    source $::derived_dir/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
}

proc read_views {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] { read_lef $lef }
    read_libraries
}

proc open_stage {name} {
    read_libraries
    read_db $::env(STAGE_DIR)/$name.odb
    set_layer_and_cell_rules
}

proc save_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
}

# A name in the constraints that matches nothing stops the flow.
proc read_constraints {path} {
    utl::teeStringBegin
    read_sdc $path
    set messages [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*(not found|no valid objects).*$} $messages]
    if {[llength $misses]} {
        error "$path: [llength $misses] warnings of names that match nothing"
    }
}

# Every supply pin of every instance must be on VDD or VSS.
proc check_supply_pins {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins are not on VDD or VSS, such as [lrange $loose 0 4]"
    }
}

proc read_mode {mode} {
    read_constraints $::env(ROOT)/constraints/$mode.sdc
}

# Every finding of check_setup (unconstrained endpoints, unclocked registers,
# ports without delays, loops), each as its message and objects.
proc constraint_problems {} {
    return [sta::check_timing_cmd 1 1 1 1 1 1 1]
}
