source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/lib/corners.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl

# One corner a session, because with several loaded every timing model takes
# the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
source $platform_dir/liberty_suppressions.tcl
set libs [expr {$corner eq "SS" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] { read_liberty $lib }
read_db $::env(FINAL_DIR)/ascidian.odb
source $derived_dir/setRC.tcl

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners share the RC.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/ascidian_$corner.spef

# CONSTRAINTS
# The timing models leave out the driving cell of the clock ports, which
# write_timing_model would count into every arc.
foreach mode {func shift} {
    set channel [open $::env(ROOT)/constraints/$mode.sdc r]
    set text [read $channel]
    close $channel
    set count [regsub {set_driving_cell (.*) \[all_inputs\]} $text {set_driving_cell \1 [all_inputs -no_clocks]} text]
    if {$count != 1} { error "views: no set_driving_cell on all inputs in $mode.sdc" }
    set channel [open $views_dir/${mode}_model.sdc w]
    puts -nonewline $channel $text
    close $channel
}
set ::clock_tree_built 1
read_constraints $views_dir/func_model.sdc
report_slack "views: $corner func"
write_timing_model -library_name ascidian_$corner -cell_name ascidian $views_dir/ascidian_$corner.lib

# LAYOUT VIEWS
# Written once, from the slow session.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/ascidian.lef
    write_verilog -remove_cells {FILLER*} $views_dir/ascidian.v
    foreach mode {func shift} { file copy -force $::env(ROOT)/constraints/$mode.sdc $views_dir/$mode.sdc }
}
