source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/lib/corners.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl

set eco_dir $::env(ECO_DIR)
set label $::env(ECO_TIMING_LABEL)
read_corner_libraries
read_db $eco_dir/$label.odb
source $derived_dir/setRC.tcl
set tech [ord::get_db_tech]
foreach {layer ohms} $via_resistance { [$tech findLayer $layer] setResistance $ohms }

# PARASITICS
# One extraction, written out and read back for each corner, as the flow's ECO
# stage does. Extracted in place without a process corner, the clock branches
# came out up to 100 ps fast, and the base read -77.6 ps of hold at SS on a
# path that sign-off reads at +32.0 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/$label.spef
foreach corner {SS FF} { read_spef -corner $corner $eco_dir/$label.spef }

# SLACK
# Both corners in one session, in functional mode with scan_en held as
# sign-off holds it, so the figures can differ from sign-off's by a few ps.
set ::clock_tree_built 1
read_mode func
report_slack "eco timing: $label"
report_checks -path_delay min -group_path_count 5 -format end > $eco_dir/timing_$label.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $eco_dir/timing_$label.rpt
if {$label eq "base"} { exit }

# PATCH PATHS
# Into and out of each used spare, by the pins that the patch connected.
set report $eco_dir/timing_$label.rpt
set handle [open $eco_dir/spares.txt]
set spares {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\S+\s+\S+\s+(spare_\S+)} $line -> name]} { lappend spares $name }
}
close $handle
set pins {}
foreach name $spares {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] { lappend pins $pin }
}
proc report_patch {mode} {
    foreach corner {SS FF} {
        foreach kind {max min} {
            set path [lindex [find_timing_paths -path_delay $kind -through $::pins -corner $corner -sort_by_slack] 0]
            if {$path eq ""} { error "eco timing: no $kind path through the patch at $corner" }
            puts [format "eco timing: %s, patch %s slack at %s with %s %.1f ps, to %s" $::label \
                [expr {$kind eq "max" ? "setup" : "hold"}] $corner $mode [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
        }
    }
    report_checks -path_delay max -through $::pins -group_path_count 4 -corner SS -fields {slew cap} -digits 1 >> $::report
    report_checks -path_delay min -through $::pins -group_path_count 4 -corner FF -fields {slew cap} -digits 1 >> $::report
}
report_patch "scan_en held"

# The flop's QN also feeds the next flop of its chain, which only shifts
# with scan_en free.
unset_case_analysis [get_ports scan_en]
report_patch "scan_en free"
