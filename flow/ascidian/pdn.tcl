source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl

open_stage 2_floorplan
file mkdir $::env(STAGE_DIR)/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and vertical straps on M7. The rails reach M7 through via
# stacks where the straps cross them. An M6 strap in the middle band blocked
# the stacks of the rails around it, and the band's M6 is wanted for the
# window bus, so M6 straps run over the macro rows only.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}] \
    -spacing [expr {$m7_pitch / 2 - $m7_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}

# MACRO GRID
# M5 straps over every SRAM take its M4 supply pins to M6 straps, and those
# meet the M7 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} -orient {R0 MY}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}] \
    -spacing [expr {$m5_pitch / 2 - $m5_width}]
add_pdn_stripe -grid sram -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}] \
    -spacing [expr {$m6_pitch / 2 - $m6_width}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
# The default via array puts V6 cuts 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# KEEP-OUT
# pdngen drops a whole strap that meets an obstruction, so the keep-out's M6 and
# M7 obstructions are taken off while it runs. The straps are then cut back to
# one wide-metal spacing from the keep-out and the obstructions put back.
set tech [ord::get_db_tech]
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M6 M7}} continue
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}
if {$keepout eq ""} { error "pdn: the floorplan has no keep-out on M6 and M7" }
lassign $keepout keepout_lx keepout_ly keepout_ux keepout_uy

pdngen -dont_add_pins

set clearance [expr {round(0.072 * $dbu)}]
set cut_back 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $keepout_lx - $clearance || [$box yMax] <= $keepout_ly - $clearance} continue
            if {[$box xMin] >= $keepout_ux || [$box yMin] >= $keepout_uy} continue
            if {![$box isVia] && [[$box getTechLayer] getName] ni {M6 M7}} {
                error "pdn: [[$box getTechLayer] getName] supply shape at the keep-out"
            }
            if {[$box isVia]} {
                odb::dbSBox_destroy $box
                incr cut_back
                continue
            }
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            odb::dbSBox_destroy $box
            incr cut_back
            if {[$layer getDirection] eq "VERTICAL"} {
                set y2 [expr {$keepout_ly - $clearance}]
            } else {
                set x2 [expr {$keepout_lx - $clearance}]
            }
            if {$x2 > $x1 && $y2 > $y1} { odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape }
        }
    }
}
foreach layer_name {M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $keepout_lx $keepout_ly $keepout_ux $keepout_uy
}
puts "pdn: $cut_back grid shapes cut back at the keep-out"

# SUPPLY PINS
# The block takes its supply only at the two ends of each M7 strap.
set die [$block getDieArea]
set pin_length [expr {round($supply_pin_length * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
    set ends {north 0 south 0}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            foreach {edge reaches y1 y2} [list \
                    south [expr {[$box yMin] == [$die yMin]}] [$die yMin] [expr {[$die yMin] + $pin_length}] \
                    north [expr {[$box yMax] == [$die yMax]}] [expr {[$die yMax] - $pin_length}] [$die yMax]] {
                if {!$reaches} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] $y1 [$box xMax] $y2
                $pin setPlacementStatus FIRM
                dict incr ends $edge
            }
        }
    }
    puts "pdn: $net_name pins on [dict get $ends north] north and [dict get $ends south] south strap ends"
}

# TRACK USE
# A track counts as used along the length where a signal wire on it would
# break the wide-metal spacing to a supply shape.
set core [$block getCoreArea]
proc track_share {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set half_wire [expr {[$layer getWidth] / 2}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set spans {}
    foreach net_name {VDD VSS} {
        foreach swire [[$::block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
                set reach [expr {[$layer getSpacing $width 0] + $half_wire}]
                if {$vertical} {
                    lappend spans [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] [$box yMin] [$box yMax]]
                } else {
                    lappend spans [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}] [$box xMin] [$box xMax]]
                }
            }
        }
    }
    if {$vertical} {
        set tracks [$grid getGridX]
        lassign [list [$::core xMin] [$::core xMax] [$::core yMin] [$::core yMax]] across_low across_high along_low along_high
    } else {
        set tracks [$grid getGridY]
        lassign [list [$::core yMin] [$::core yMax] [$::core xMin] [$::core xMax]] across_low across_high along_low along_high
    }
    set tracks [lsort -integer [lmap track $tracks { expr {$track >= $across_low && $track <= $across_high ? $track : [continue]} }]]
    set pieces {}
    foreach span $spans {
        lassign $span low high start end
        set first [expr {[lsearch -integer -sorted -bisect $tracks $low] + 1}]
        for {set index $first} {$index < [llength $tracks] && [lindex $tracks $index] < $high} {incr index} {
            if {[lindex $tracks $index] == $low} continue
            dict lappend pieces $index [list [expr {max($start, $along_low)}] [expr {min($end, $along_high)}]]
        }
    }
    set total [expr {double([llength $tracks]) * ($along_high - $along_low)}]
    set used 0.0
    dict for {index track_pieces} $pieces {
        set reach $along_low
        foreach piece [lsort -integer -index 0 $track_pieces] {
            lassign $piece start end
            if {$end <= $reach} continue
            set used [expr {$used + $end - max($start, $reach)}]
            set reach $end
        }
    }
    return [expr {$used / $total}]
}
set over {}
set channel [open $::env(STAGE_DIR)/reports/track_share.rpt w]
dict for {layer_name limit} $track_share_limit {
    set share [track_share $layer_name]
    set line [format "%s: supply shapes block %.1f%% of the track length over the core, limit %.0f%%" $layer_name [expr {100 * $share}] [expr {100 * $limit}]]
    puts $channel $line
    puts "pdn: $line"
    if {$share > $limit} { lappend over $layer_name }
}
close $channel
if {[llength $over]} { error "pdn: the grid takes too many tracks on [join $over {, }]" }

# SUPPLY CHECKS
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
