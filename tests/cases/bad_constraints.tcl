source $::env(ROOT)/flow/lib/platform.tcl

open_stage 1_synth

# A name that matches nothing must stop the read.
if {![catch {read_constraints $::env(ROOT)/tests/cases/missing_name.sdc} message]} {
    error "bad_constraints: a constraint on a missing port was accepted"
}
puts "bad_constraints: refused as it should: $message"

# An output left without a delay must show as an unconstrained endpoint. The
# copy of func.sdc drops the cluster link's output delays.
set channel [open $::env(ROOT)/constraints/func.sdc r]
set lines [split [read $channel] \n]
close $channel
set copy $::env(STAGE_DIR)/func_without_cluster_outputs.sdc
set channel [open $copy w]
foreach line $lines {
    if {[string match "set_output_delay*cluster_outputs*" $line]} continue
    puts $channel $line
}
close $channel
read_constraints $copy
set found 0
foreach problem [constraint_problems] {
    if {[lsearch -exact [lrange $problem 1 end] clu_valid] >= 0} { set found 1 }
}
if {!$found} { error "bad_constraints: clu_valid without an output delay was not reported" }
puts "bad_constraints: clu_valid without an output delay is reported as it should"
