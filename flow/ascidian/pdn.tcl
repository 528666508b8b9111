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
# M7 straps come in VDD and VSS pairs, so the two nets share the spacing that a
# signal must keep from them. The rails climb to narrow M5 straps, which meet the
# M7 pairs through M6 straps across the whole core.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $core_m5_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}] \
    -spacing [expr {$m7_pitch / 2 - $core_m5_width}]
add_pdn_stripe -grid core -layer M6 -width $core_m6_width -pitch $core_m6_pitch -offset [expr {$core_m6_pitch / 4}] \
    -spacing [expr {$core_m6_pitch / 2 - $core_m6_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}] \
    -spacing $m7_spacing -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array puts V6 cuts 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MACRO GRIDS
# M5 over the SRAMs carries no signal, since their pins face the channels, so
# wide M5 straps take their M4 supply pins and share the vertical current with
# M7. The M6 pairs start at the die-side edge of each row to shorten the M7
# that carries a strap's whole current, so the north and south rows get grids
# of their own.
set core_box [$block getCoreArea]
set rows {north {} south {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set height [expr {[$box getDY] / double($dbu)}]
    if {abs(fmod($height, $sram_m6_pitch)) > 1e-6 && abs(fmod($height, $sram_m6_pitch) - $sram_m6_pitch) > 1e-6} {
        error "pdn: [$inst getName] is $height um high, not a multiple of the SRAM M6 pitch"
    }
    # pdngen reads these names through one more substitution, so each escape
    # of the netlist's brackets is given twice more.
    set name [string map {\\ \\\\\\} [$inst getName]]
    if {[$box yMax] == [$core_box yMax] - round($clock_strip * $dbu)} {
        dict lappend rows north $name
    } elseif {[$box yMin] == [$core_box yMin]} {
        dict lappend rows south $name
    } else {
        error "pdn: [$inst getName] is on neither core edge"
    }
}
# The first strap of a pair is VSS. In the south row it is the outer one, in
# the north row the VDD strap above it is.
set pair [expr {$sram_m6_width + $sram_m6_spacing}]
set offsets [list south $sram_m6_edge north [expr {$sram_m6_pitch - $sram_m6_edge - $pair}]]
dict for {row names} $rows {
    define_pdn_grid -name sram_$row -voltage_domains CORE -macro -instances $names
    add_pdn_stripe -grid sram_$row -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch -offset [expr {$sram_m5_pitch / 4}] \
        -spacing [expr {$sram_m5_pitch / 2 - $sram_m5_width}]
    add_pdn_stripe -grid sram_$row -layer M6 -width $sram_m6_width -pitch $sram_m6_pitch -offset [dict get $offsets $row] \
        -spacing $sram_m6_spacing
    add_pdn_connect -grid sram_$row -layers {M4 M5}
    add_pdn_connect -grid sram_$row -layers {M5 M6}
    add_pdn_connect -grid sram_$row -layers {M6 M7} -cut_pitch 0.078
}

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

# DIE MARGIN
# Each M7 strap brings its whole current in from the die edge. An M6 pair in the
# margin, with the SRAMs' M5 straps carried out to it, hands that current to M5
# half a micron from the pin instead of past the core edge. The vias are the
# ones pdngen built for the same crossings over the SRAMs. In the north the
# clock strip's rows lie between the row and the margin, so the pair there
# joins the M7 straps only.
proc grid_via {bottom top width height} {
    set pattern [format "via%s_%s_%d_%d_*" $bottom $top [expr {round($width * 1000)}] [expr {round($height * 1000)}]]
    foreach via [$::block getVias] {
        if {[string match $pattern [$via getName]]} { return $via }
    }
    error "pdn: no via $pattern in the grid"
}
set via_m5_m6 [grid_via 5 6 $sram_m5_width $sram_m6_width]
set via_m6_m7 [grid_via 6 7 $m7_width $sram_m6_width]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set margin_offset [expr {round($margin_m6_offset * $dbu)}]
set strap_width [expr {round($sram_m6_width * $dbu)}]
set strap_step [expr {round(($sram_m6_width + $sram_m6_spacing) * $dbu)}]
set m5_width_dbu [expr {round($sram_m5_width * $dbu)}]
set reach [expr {round(1.0 * $dbu)}]
set die [$block getDieArea]
foreach row {south north} {
    set xs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {($row eq "south" && [$box yMin] == [$core_box yMin]) || ($row eq "north" && [$box yMax] == [$core_box yMax] - round($clock_strip * $dbu))} {
            lappend xs [$box xMin] [$box xMax]
        }
    }
    set row_lx [tcl::mathfunc::min {*}$xs]
    set row_ux [tcl::mathfunc::max {*}$xs]
    if {$row eq "north" && $row_ux > $keepout_lx - $clearance} { error "pdn: the north margin pair would reach the keep-out" }
    foreach net_name {VSS VDD} step {0 1} {
        set net [$block findNet $net_name]
        set swire [lindex [$net getSWires] 0]
        if {$row eq "south"} {
            set y1 [expr {[$die yMin] + $margin_offset + $step * $strap_step}]
            set m5_end [expr {[$die yMin] + $margin_offset / 2}]
        } else {
            set y1 [expr {[$die yMax] - $margin_offset - $strap_width - $step * $strap_step}]
            set m5_end [expr {[$die yMax] - $margin_offset / 2}]
        }
        set y2 [expr {$y1 + $strap_width}]
        set y_mid [expr {($y1 + $y2) / 2}]
        set m5_straps {}
        set m7_straps {}
        foreach sw [$net getSWires] {
            foreach box [$sw getWires] {
                if {[$box isVia] || [$box xMin] < $row_lx || [$box xMax] > $row_ux} continue
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M7"} { lappend m7_straps $box }
                if {$layer ne "M5" || [$box getDX] != $m5_width_dbu} continue
                if {($row eq "south" && [$box yMin] - [$core_box yMin] < $reach) || ($row eq "north" && [$core_box yMax] - [$box yMax] < $reach)} {
                    lappend m5_straps $box
                }
            }
        }
        odb::dbSBox_create $swire $m6 $row_lx $y1 $row_ux $y2 STRIPE
        foreach box $m5_straps {
            set x_mid [expr {([$box xMin] + [$box xMax]) / 2}]
            set strap_swire [$box getSWire]
            set shape [$box getWireShapeType]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1_strap x2 y2_strap
            odb::dbSBox_destroy $box
            if {$row eq "south"} {
                odb::dbSBox_create $strap_swire $m5 $x1 $m5_end $x2 $y2_strap $shape
            } else {
                odb::dbSBox_create $strap_swire $m5 $x1 $y1_strap $x2 $m5_end $shape
            }
            odb::dbSBox_create $swire $via_m5_m6 $x_mid $y_mid STRIPE
        }
        foreach box $m7_straps {
            odb::dbSBox_create $swire $via_m6_m7 [expr {([$box xMin] + [$box xMax]) / 2}] $y_mid STRIPE
        }
        puts "pdn: $row margin $net_name M6 joins [llength $m5_straps] M5 and [llength $m7_straps] M7 straps"
    }

    # Below the south row the M5 strap ends and the M6 pair leave gaps
    # narrower than a signal's wide-metal spacing needs. The router, taking
    # read data east under the row, left shorts there, with only M5 blocked
    # too. No pin lies in that margin, so every signal layer below M7 is
    # blocked there. Below M5 the blockage stops three M4 pitches short of the
    # core edge, where the lowest macro pins sit on M4 and need their spacing.
    if {$row eq "south"} {
        set pin_clearance [expr {round($south_margin_pin_clearance * $dbu)}]
        foreach layer_name {M2 M3 M4 M5 M6} {
            set top [expr {$layer_name in {M5 M6} ? [$core_box yMin] : [$core_box yMin] - $pin_clearance}]
            odb::dbObstruction_create $block [$tech findLayer $layer_name] $row_lx [$die yMin] $row_ux $top
        }
        puts [format "pdn: south margin blocked on M2 to M6 from x %.3f to %.3f" [expr {$row_lx / double($dbu)}] [expr {$row_ux / double($dbu)}]]
    }
}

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
            set piece_start [expr {max($start, $along_low)}]
            set piece_end [expr {min($end, $along_high)}]
            if {$piece_end > $piece_start} { dict lappend pieces $index [list $piece_start $piece_end] }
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
