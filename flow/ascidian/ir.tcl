source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl

open_stage 6_detail_place
read_mode func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# POWER
# Cells take a 10% input toggle rate propagated by the timer, with the clocks
# at their periods. Every SRAM draws its active power from the specification.
set_power_activity -input -activity 0.1
report_power > $report_dir/ir_power.rpt
set macro_watts {fakeram_256x64 0.004 fakeram_256x128 0.007}
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_watts $master]} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
    set macro_total [expr {$macro_total + [dict get $macro_watts $master]}]
}

# DROP
# The sources are the block's own supply pins, the two ends of each M7 strap.
set channel [open $report_dir/ir.rpt w]
puts $channel [format "SRAM power %.1f mW, cells as in ir_power.rpt" [expr {1000 * $macro_total}]]
foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
    set source_file $report_dir/ir_$net_name.vsrc
    set sources [open $source_file w]
    set count 0
    foreach pin [[$block findBTerm $net_name] getBPins] {
        foreach box [$pin getBoxes] {
            puts $sources [format "%.3f,%.3f,%.3f,%.3f" \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                [expr {min([$box getDX], [$box getDY]) / double($dbu)}] $volts]
            incr count
        }
    }
    close $sources
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    utl::teeStringBegin
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $report_dir/ir_$net_name.csv
    set result [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop: *([-0-9.e+]+)} $result -> drop]} { error "ir: no drop reported for $net_name" }
    regexp {Total power *: *([-0-9.e+]+)} $result -> power
    set percent [expr {100.0 * $drop / $supply_volts}]
    set line [format "%s: %d sources, total power %.1f mW, worst drop %.2f mV, %.2f%% of %.2f V" \
        $net_name $count [expr {1000 * $power}] [expr {1000 * $drop}] $percent $supply_volts]
    puts $channel $line
    puts "ir: $line"
}
close $channel
