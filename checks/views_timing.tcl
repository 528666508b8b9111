set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set result $::env(CHECK_RESULT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Cells first, since the first Liberty read sets the units (ps). The model
# side needs them for the driving cell of the inputs.
if {[info commands suppress_message] ne ""} { source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl }
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}

# DESIGN
if {$side eq "full"} {
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram_256x128.lib
    read_db $::env(CHECK_DB)
    read_spef $::env(CHECK_SPEF)
} else {
    read_liberty -max $::env(CHECK_LIBERTY)
    read_liberty -min $::env(CHECK_EARLY)
    read_verilog $::env(CHECK_WRAPPER)
    link_design ascidian_wrapper
}

# BOUNDARY
# With an ideal clock OpenSTA takes the model's insertion delay off its arcs,
# so the clocks are propagated on both sides, as they are in the SoC.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CHECK_LOAD) ne ""} { set_load $::env(CHECK_LOAD) [all_outputs] }

# SLACK AT EVERY PORT
# A port without a constrained path, such as one held by case analysis, is
# written as a dash.
proc slack {port min_max} {
    set ends [find_timing_paths -through $port -path_delay $min_max]
    if {![llength $ends]} { return - }
    return [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set channel [open $result.part w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $channel [join [list [get_full_name $port] [get_property $port direction] \
        [slack $port max] [slack $port min]] "\t"]
}
close $channel
file rename -force $result.part $result
