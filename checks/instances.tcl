set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final/ascidian.odb"}]
set expected_macros 21

if {![file exists $checked_db]} {
    puts "check-instances: FAIL $checked_db is missing (not built yet)"
    exit 1
}
read_db $checked_db
set block [ord::get_db_block]

# COUNTS
# Fill and decap cells are CORE SPACER in the cell LEF, taps CORE WELLTAP.
set counts {all 0 cells 0 fill 0 taps 0 macros 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts all
    switch -glob -- [$master getType] {
        BLOCK* { dict incr counts macros }
        CORE_SPACER { dict incr counts fill }
        CORE_WELLTAP - ENDCAP* { dict incr counts taps }
        default { dict incr counts cells }
    }
}

set line [format "%d instances: %d standard cells without fill, decap or tap, %d fill and decap, %d taps, %d macros in %s" \
    [dict get $counts all] [dict get $counts cells] [dict get $counts fill] [dict get $counts taps] [dict get $counts macros] $checked_db]
if {[dict get $counts macros] != $expected_macros} {
    puts "check-instances: FAIL $line, not $expected_macros macros"
    exit 1
}
puts "check-instances: PASS $line"
