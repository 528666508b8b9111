source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/lib/corners.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl
source $::env(ROOT)/flow/lib/clock_branch.tcl

# Three more BUFx4 in front of the driver of the first SRAM clock pin delay it
# by about 60 ps, which takes its lead out of the window at SS.
read_corner_libraries
read_db $::env(GOOD_DB)
set driver [[ord::get_db_block] findInst sram_clock_pin_0]
if {$driver eq "NULL"} { error "no sram_clock_pin_0 in $::env(GOOD_DB)" }
foreach step {1 2 3} { pad_input [$driver findITerm A] sram_lead_fault $clock_delay_buffer }
write_db $::env(BAD_DB)
