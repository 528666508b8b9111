yosys -import
package require json

set out_dir $::env(STAGE_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# SOURCES
set channel [open $::env(DESIGN_JSON) r]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

# LIBRARIES
# Synthesis maps onto LVT at SS. RVT is left to the resizer, and SLVT to timing
# repair after the clock tree, where its share is counted.
set lvt_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

# DFFHQx4 has no scan twin, and the scan cells are swapped in after the floorplan.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

foreach lib [concat $lvt_libs $macro_libs] {
    read_liberty -lib $lib
}

set files {}
foreach file [dict get $design files] { lappend files $::env(ROOT)/$file }
set include_args {}
foreach dir [dict get $design inc] { lappend include_args -I $::env(ROOT)/$dir }
read_slang --top $top --ignore-assertions {*}$include_args {*}$files
setattr -unset init
hierarchy -check -top $top

# REGISTER NAMES
# A register's own wire is marked while the flops still drive it, because a
# purging opt_clean otherwise keeps the first alias by name (held_core for
# held_labels, the top-level clusters for u_expander.clusters), and the flop is
# then renamed after that alias.
setattr -set rtl_register 1 {t:$*dff*} {%co:+[Q]} w:* %i

# GENERIC SYNTHESIS
# Carries take the Kogge-Stone map and products the Booth map. No adder cells
# are mapped, since FAx1 and HAxp5 chains are slow at SS.
synth -top $top -flatten -booth -run :fine
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
opt -purge

# FLOPS
# Every flop is named after the bit that it drives, so that equivalence can pair
# them, and is mapped to DFFHQN, which the scan swap replaces by SDFH.
dfflegalize -cell {$_DFF_P_} 01
splitnets
yosys rename -wire -suffix _reg {t:$_DFF_P_}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# MAPPING
set liberty_args {}
foreach lib $lvt_libs { lappend liberty_args -liberty $lib }
# The default script's fraig and scorr passes took eight minutes on the lanes'
# arithmetic and gained no delay, so they are left out.
set period $::env(CLOCK_PERIOD_PS)
set abc_script "+strash;&get,-n;&dch,-f;&nf,-D,$period;&put;buffer;upsize,-D,$period;dnsize,-D,$period;stime,-p"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
opt_clean -purge

# REPORTS
tee -o $out_dir/check.txt check -assert -mapped
tee -o $out_dir/stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
