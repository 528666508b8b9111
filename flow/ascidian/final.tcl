source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl

open_stage 11_eco

# FILL
# Filler cells carry only the rails, so they go in after routing. Every
# threshold flavour has its own, since the rows keep each cell's implant.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# FINAL VIEWS OF THE LAYOUT
write_db $final_dir/ascidian.odb
write_def $final_dir/ascidian.def
write_verilog -remove_cells {FILLER*} $final_dir/ascidian.v

# SIZE
set block [ord::get_db_block]
set cells 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set units [$block getDbUnitsPerMicron]
puts [format "final: %d cells, %.1f um2 without fill and macros" $cells [expr {double($area) / $units / $units}]]
