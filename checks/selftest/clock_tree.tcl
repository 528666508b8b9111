set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(GOOD_DB)
read_sdc $::env(ROOT)/constraints/func.sdc
source $::env(PLATFORM_BUILD)/setRC.tcl

# A plain tree of LVT buffers, only to give the clock-slew check a tree to
# read. It is not legalised, since the check reads positions alone.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_enable
write_db $::env(TREE_DB)
