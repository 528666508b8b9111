source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl

# EXTRACTION
# extract_parasitics drops the router's patches from the database in memory, so
# this session only writes the SPEF and saves nothing. Via resistances are the
# platform's per-cut values.
set round $::env(ECO_ROUND)
set from [expr {$round == 1 ? "10_detail_route" : "11_eco_[expr {$round - 1}]"}]
open_stage $from
set tech [ord::get_db_tech]
foreach {layer ohms} $via_resistance { [$tech findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$from.spef
