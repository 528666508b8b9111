source $::env(ROOT)/flow/lib/platform.tcl

read_views
read_verilog $::env(STAGE_DIR)/ascidian.v
link_design ascidian
set_layer_and_cell_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL COUNT
# The netlist is flat and only registers keep their unit's name, so flops are
# counted by unit and the other cells as a whole.
set cells 0
set cell_area 0.0
set flops {}
set gates 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match ICG* [$master getName]]} { incr gates }
    if {![string match DFF* [$master getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^((u|g)_[a-z_]+)[.\[]} $name -> unit]} { set unit top }
    dict incr flops $unit
}
set flop_count [tcl::mathop::+ {*}[dict values $flops]]
set channel [open $::env(STAGE_DIR)/cell_count.rpt w]
puts $channel [format "cells %d (%.1f um2), macros %d, flops %d, clock gates %d" $cells $cell_area $macros $flop_count $gates]
foreach unit [lsort [dict keys $flops]] {
    puts $channel [format "  flops in %-16s %6d" $unit [dict get $flops $unit]]
}
close $channel
puts [format "synth: %d cells (%.1f um2) and %d macros, %d flops, %d clock gates" $cells $cell_area $macros $flop_count $gates]

save_stage 1_synth
