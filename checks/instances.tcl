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
set classes {synthesized 0 ties 0 taps 0 clock_tree 0 hold_buffers 0 repair 0 port_buffers 0 spares 0 macros 0 fill 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set type [$master getType]
    if {[string match spare_* $name]} {
        dict incr classes spares
    } elseif {[$master isBlock]} {
        dict incr classes macros
    } elseif {$type eq "CORE_SPACER"} {
        dict incr classes fill
    } elseif {[string match CORE_WELLTAP $type] || [string match ENDCAP* $type]} {
        dict incr classes taps
    } elseif {[regexp {^(clkbuf_|clkload|delaybuf_|gate_delay_|sram_clock_|clock_far_)} $name]} {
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

# SPARES
# Every cluster keeps the planned cells on their masters, fixed in place, with
# its inputs on its own tie and nothing on its outputs. The flop's scan and
# clock pins are the chain's and the tree's.
source [expr {[info exists ::env(ROOT)] ? $::env(ROOT) : [pwd]}]/flow/ascidian/settings.tcl
set planned {}
foreach {cell count} $spare_cluster {
    for {set i 0} {$i < $count} {incr i} { lappend planned ${cell}_ASAP7_75t_$spare_flavour }
}
set spare_faults {}
set clusters 0
foreach tie [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_tie$} [$tie getName] -> cluster]} continue
    incr clusters
    set tie_net [[$tie findITerm L] getNet]
    if {[[$tie getMaster] getName] ne $spare_tie || $tie_net eq "NULL" || [$tie_net getName] ne "spare_${cluster}_low"} {
        lappend spare_faults "[$tie getName] is not a $spare_tie on spare_${cluster}_low"
        continue
    }
    set position 0
    foreach master $planned {
        set inst [$block findInst spare_${cluster}_$position]
        incr position
        if {$inst eq "NULL"} {
            lappend spare_faults "spare_${cluster}_[expr {$position - 1}] is missing"
            continue
        }
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $master} { lappend spare_faults "$name is [[$inst getMaster] getName], not $master" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend spare_faults "$name is [$inst getPlacementStatus]" }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$pin eq "QN" || $net eq "NULL"} continue
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { lappend spare_faults "$name/$pin drives [$net getName]" }
            } elseif {$pin ni {CLK SE SI} && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_low")} {
                lappend spare_faults "$name/$pin is not on spare_${cluster}_low"
            }
        }
    }
}
set spare_count [expr {$clusters * ([llength $planned] + 1)}]
if {$clusters == 0} { lappend spare_faults "no spare cluster" }
if {[dict get $classes spares] != $spare_count} {
    lappend spare_faults "[dict get $classes spares] spare_* instances for $clusters clusters of [expr {[llength $planned] + 1}]"
}
puts "check-instances: $clusters spare clusters, [dict get $classes spares] spare cells, [llength $spare_faults] faults"
if {[llength $spare_faults]} {
    puts "check-instances: FAIL [llength $spare_faults] spare faults, such as [lrange $spare_faults 0 4]"
    exit 1
}

set line [format "%d instances: %d standard cells without fill, decap or tap, %d fill and decap, %d taps, %d macros in %s" \
    [dict get $counts all] [dict get $counts cells] [dict get $counts fill] [dict get $counts taps] [dict get $counts macros] $checked_db]
if {[dict get $counts macros] != $expected_macros} {
    puts "check-instances: FAIL $line, not $expected_macros macros"
    exit 1
}
puts "check-instances: PASS $line"
