source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/lib/corners.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl

read_corner_libraries
read_db $::env(FINAL_DIR)/ascidian.odb
source $derived_dir/setRC.tcl
set report_dir $::env(STAGE_DIR)/reports

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# SLACK
# One mode a session, both corners in it, so a figure here can differ from
# sign-off's by a few ps.
set mode $::env(REPORT_MODE)
set ::clock_tree_built 1
read_mode $mode
if {$mode eq "shift"} {
    # As in the placement reports, the clock gates' test pins are held at 0 so
    # that the gated registers are timed.
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "pin_direction == input && name == SE"]
}
report_slack "final: $mode"
set report $report_dir/final_$mode.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_skew -setup >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
