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

# COMPOSITION
# Every instance falls in one class, by type and by the name that the flow
# step which added it gives.
set classes {synthesized 0 ties 0 taps 0 clock_tree 0 hold_buffers 0 repair 0 port_buffers 0 macros 0 fill 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set type [$master getType]
    if {[$master isBlock]} {
        dict incr classes macros
    } elseif {$type eq "CORE_SPACER"} {
        dict incr classes fill
    } elseif {[string match CORE_WELLTAP $type] || [string match ENDCAP* $type]} {
        dict incr classes taps
    } elseif {[regexp {^(clkbuf_|clkload|delaybuf_|gate_delay_|sram_clock_)} $name]} {
        dict incr classes clock_tree
    } elseif {[regexp {^hold[0-9]} $name]} {
        dict incr classes hold_buffers
    } elseif {[regexp {^(input[0-9]|output[0-9]|scan_in[0-9]+_buffer|scan_out[0-9]+_buffer|scan_en_buffer)} $name]} {
        dict incr classes port_buffers
    } elseif {[regexp {^(place|wire|rebuffer|split|clone|max_cap|max_length|load_slew)[0-9]} $name]} {
        dict incr classes repair
    } elseif {[string match TIE* [$master getName]]} {
        dict incr classes ties
    } else {
        dict incr classes synthesized
    }
}
puts "check-instances: composition [join [lmap {key value} $classes { format {%s %d} $key $value }] {, }]"

set line [format "%d instances: %d standard cells without fill, decap or tap, %d fill and decap, %d taps, %d macros in %s" \
    [dict get $counts all] [dict get $counts cells] [dict get $counts fill] [dict get $counts taps] [dict get $counts macros] $checked_db]
if {[dict get $counts macros] != $expected_macros} {
    puts "check-instances: FAIL $line, not $expected_macros macros"
    exit 1
}
puts "check-instances: PASS $line"
