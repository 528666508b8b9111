set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final/ascidian.odb"}]
set limits {M6 0.20 M7 0.30}

if {![file exists $checked_db]} {
    puts "check-grid-tracks: FAIL $checked_db is missing (not built yet)"
    exit 1
}
read_db $checked_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# BLOCKED TRACK LENGTH
# A track is taken by the grid along the length where a signal wire of minimum
# width centred on it would break the spacing rule to a supply shape. This
# counts the tracks lost beside a wide strap, which its width alone would not.
# The result is that length over the length of all tracks across the core.
proc blocked_share {layer_name} {
    set layer [$::tech findLayer $layer_name]
    if {$layer eq "NULL"} { return -1 }
    set grid [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} { return -1 }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set half_wire [expr {[$layer getWidth] / 2}]
    if {$vertical} {
        set tracks [$grid getGridX]
        lassign [list [$::core xMin] [$::core xMax] [$::core yMin] [$::core yMax]] across_low across_high along_low along_high
    } else {
        set tracks [$grid getGridY]
        lassign [list [$::core yMin] [$::core yMax] [$::core xMin] [$::core xMax]] across_low across_high along_low along_high
    }
    set tracks [lsort -integer -unique [lmap track $tracks {
        expr {$track >= $across_low && $track <= $across_high ? $track : [continue]}
    }]]

    set pieces {}
    set shapes 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                incr shapes
                if {$vertical} {
                    lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$box getDX]] low high start end width
                } else {
                    lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$box getDY]] low high start end width
                }
                set reach [expr {[$layer getSpacing $width 0] + $half_wire}]
                set start [expr {max($start, $along_low)}]
                set end [expr {min($end, $along_high)}]
                if {$end <= $start} continue
                set index [expr {[lsearch -integer -sorted -bisect $tracks [expr {$low - $reach}]] + 1}]
                for {} {$index < [llength $tracks]} {incr index} {
                    set track [lindex $tracks $index]
                    if {$track >= $high + $reach} break
                    if {$track <= $low - $reach} continue
                    dict lappend pieces $index [list $start $end]
                }
            }
        }
    }
    if {$shapes == 0} { return -1 }

    set blocked 0.0
    dict for {index track_pieces} $pieces {
        set reached $along_low
        foreach piece [lsort -integer -index 0 $track_pieces] {
            lassign $piece start end
            if {$end <= $reached} continue
            set blocked [expr {$blocked + $end - max($start, $reached)}]
            set reached $end
        }
    }
    return [expr {$blocked / ([llength $tracks] * double($along_high - $along_low))}]
}

# RESULT
set figures {}
set misses {}
dict for {layer_name limit} $limits {
    set share [blocked_share $layer_name]
    if {$share < 0} {
        puts "check-grid-tracks: FAIL no supply shape or no tracks on $layer_name in $checked_db"
        exit 1
    }
    lappend figures [format "%s %.1f%% (limit %.0f%%)" $layer_name [expr {100 * $share}] [expr {100 * $limit}]]
    if {$share > $limit} { lappend misses $layer_name }
}
set line "supply shapes block [join $figures {, }] of the track length over the core in $checked_db"
if {[llength $misses]} {
    puts "check-grid-tracks: FAIL $line, over on [join $misses { and }]"
    exit 1
}
puts "check-grid-tracks: PASS $line"
