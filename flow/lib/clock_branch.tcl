# ARRIVALS
# Clock arrival at a pin, in ps at one corner, midway between early and late.
proc arrival_ps {pin_name corner {clock clk}} {
    set pin [get_pins $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} { error "no $clock arrival at $pin_name" }
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc register_mean_ps {corner {clock clk}} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [expr {[dict get $means $corner] * 1e12}]
}

# From global routing on, new cells are legalized and routed before each
# measurement, inside an incremental global route that stays open.
set clock_estimate placement
set stage_label cts

proc refresh_timing {} {
    if {$::clock_estimate eq "global_routing"} {
        detailed_placement -max_displacement $::legalize_displacement
        global_route -end_incremental
        estimate_parasitics -global_routing
        sta::worst_slack_cmd max
        global_route -start_incremental
    } else {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
    }
}

# NEW CELLS
proc add_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc add_clock_buffer {name master in_net out_net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out_net
    return $inst
}

# One more buffer in front of an input pin, beside the pin's cell.
proc pad_input {iterm prefix master} {
    global pad_count
    incr pad_count
    while {[[ord::get_db_block] findInst ${prefix}_$pad_count] ne "NULL"} { incr pad_count }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set padded [add_clock_net ${prefix}_net_$pad_count]
    set location [$inst getLocation]
    $iterm disconnect
    $iterm connect $padded
    add_clock_buffer ${prefix}_$pad_count $master $net $padded [lindex $location 0] [lindex $location 1]
}
set pad_count 0

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc clock_sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend sinks {*}[clock_sinks_below [[$inst findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# LEAVES ACROSS A MACRO
# The tree builder can hang registers from both sides of a macro on one leaf,
# whose wire must then run round or over the macro, and the far registers see a
# slow edge. The far group gets a copy of the leaf buffer, fed from the branch
# of the nearest leaf buffer of the same clock source on its own side.
proc leaf_sinks {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_buffer $inst]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                set sinks {}
                break
            }
            lappend sinks $iterm
        }
        if {[llength $sinks] > 1} { dict set leaves $inst $sinks }
    }
    return $leaves
}

proc clock_source {inst} {
    set depth 0
    while {[is_buffer $inst]} {
        set net [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [list [$net getName] $depth] }
        set inst $driver
        incr depth
    }
    return [list [$inst getName] $depth]
}

# The macro edges, on one axis, of a macro that stands wholly between two
# neighbouring sinks and across the sinks' span on the other axis.
proc macro_cut {sinks macros axis} {
    set other [expr {1 - $axis}]
    set positions [lsort -integer [lmap sink $sinks { lindex [[$sink getInst] getLocation] $axis }]]
    set spans [lsort -integer [lmap sink $sinks { lindex [[$sink getInst] getLocation] $other }]]
    set span_low [lindex $spans 0]
    set span_high [lindex $spans end]
    foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
        foreach box $macros {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set edges [expr {$axis ? [list $y0 $y1] : [list $x0 $x1]}]
            set across [expr {$axis ? [list $x0 $x1] : [list $y0 $y1]}]
            if {[lindex $edges 0] < $low || [lindex $edges 1] > $high} continue
            if {[lindex $across 0] >= $span_high || [lindex $across 1] <= $span_low} continue
            return $edges
        }
    }
    return ""
}

proc split_leaves_at_macros {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
    set leaves [leaf_sinks]
    set split 0
    dict for {buffer sinks} $leaves {
        foreach axis {0 1} {
            set edges [macro_cut $sinks $macros $axis]
            if {$edges eq ""} continue
            set low_edge [lindex $edges 0]
            set driver_low [expr {[lindex [$buffer getLocation] $axis] < $low_edge}]
            set far {}
            foreach sink $sinks {
                set sink_low [expr {[lindex [[$sink getInst] getLocation] $axis] < $low_edge}]
                if {$sink_low != $driver_low} { lappend far $sink }
            }
            lassign [centroid [lmap sink $far { [$sink getInst] getLocation }]] x y

            # Feed from the nearest leaf buffer of the same source on the far side.
            lassign [clock_source $buffer] source depth
            set feed ""
            set best ""
            dict for {candidate candidate_sinks} $leaves {
                if {$candidate eq $buffer} continue
                set location [$candidate getLocation]
                if {([lindex $location $axis] < $low_edge) == $driver_low} continue
                if {[clock_source $candidate] ne [list $source $depth]} continue
                set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set feed [[$candidate findITerm A] getNet]
                }
            }
            if {$feed eq ""} {
                puts "$::stage_label: leaf [[[$buffer findITerm Y] getNet] getName] spans a macro, no leaf of $source at depth $depth beyond it"
                break
            }

            set net_name [[[$buffer findITerm Y] getNet] getName]_far
            set far_net [add_clock_net $net_name]
            foreach sink $far {
                $sink disconnect
                $sink connect $far_net
            }
            add_clock_buffer [$buffer getName]_far [[$buffer getMaster] getName] $feed $far_net $x $y
            puts [format "%s: %d of %d registers of %s moved to %s, fed from %s, at (%.1f, %.1f)" \
                $::stage_label [llength $far] [llength $sinks] [[[$buffer findITerm Y] getNet] getName] $net_name \
                [$feed getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
            incr split
            break
        }
    }
    puts "$::stage_label: $split leaves split at a macro"
}

# FAR LOADS
# The tree builder can leave a driver among some of its loads and run a long
# wire to the rest, whose inputs then see a slow edge on the routed layout. A
# tree net is taken up when its estimated slew is within the margin of the tree
# bar, or when a buffer or gate input lies beyond the reach, because the
# placement estimate reads long clock wires optimistic. The loads nearer to the
# farthest one than to the driver get a buffer of their own, placed towards
# them at most 0.8 of the reach away and snapped to a row. Registers are never
# moved, and only the inputs of tree cells change nets. Rounds repeat until no
# net is taken up, so a long wire gets a chain of repeaters.
proc is_tree_cell {inst} {
    return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}

proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_tree_cell $inst]} continue
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        lappend loads $iterm
    }
    return $loads
}

proc clock_tree_nets {roots} {
    set pending $roots
    set nets {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [tree_loads $net] {
            set inst [$iterm getInst]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                lappend pending [$output getNet]
            }
        }
    }
    return [dict values $nets]
}

proc nearest_row_point {x y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
        set row_y [$box yMin]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set point [list $row_x $row_y]
        }
    }
    return $point
}

proc on_row {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

proc restore_gates_off_rows {gate_places} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    dict for {gate place} $gate_places {
        lassign [$gate getLocation] x y
        if {[on_row $x $y]} continue
        lassign $place placed_x placed_y
        $gate setLocation $placed_x $placed_y
        puts [format "%s: %s left off the rows at (%.1f, %.1f), back at (%.1f, %.1f)" $::stage_label [$gate getName] \
            [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$placed_x / $dbu}] [expr {$placed_y / $dbu}]]
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set buffer [$iterm getInst]
            if {![is_buffer $buffer]} continue
            lassign [$buffer getLocation] x y
            if {[on_row $x $y]} continue
            lassign [nearest_row_point $placed_x $placed_y] x y
            $buffer setLocation $x $y
            puts [format "%s: %s placed beside it" $::stage_label [$buffer getName]]
        }
    }
}

proc pin_slew {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { return 0.0 }
    set slew [get_property $pin slew_max]
    return [expr {$slew eq "" ? 0.0 : $slew}]
}

proc split_far_loads {roots bar margin reach} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set limit [expr {$bar - $margin}]
    set reach_dbu [expr {$reach * $dbu}]
    global far_count
    set total 0
    for {set round 0} {$round < 4} {incr round} {
        refresh_timing
        set split 0
        set nets [clock_tree_nets $roots]
        set checked {}
        foreach net $nets { dict set checked [$net getName] 1 }
        foreach net $nets {
            set loads [tree_loads $net]
            if {![llength $loads]} continue
            # A clock port drives its first loads itself, with no cell to move.
            set driver [$net getFirstOutput]
            set driver_inst ""
            if {$driver ne "NULL"} {
                set driver_inst [$driver getInst]
                lassign [pin_location $driver] driver_x driver_y
            } elseif {[llength [$net getBTerms]]} {
                lassign [net_driver_location $net] driver_x driver_y
            } else {
                continue
            }
            set worst 0.0
            set farthest ""
            set far_distance 0
            foreach iterm $loads {
                set worst [expr {max($worst, [pin_slew $iterm])}]
                lassign [pin_location $iterm] x y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$distance > $far_distance} {
                    set far_distance $distance
                    set farthest $iterm
                }
            }
            if {$worst <= $limit && $far_distance <= $reach_dbu} continue

            lassign [pin_location $farthest] seed_x seed_y
            set far {}
            foreach iterm $loads {
                lassign [pin_location $iterm] x y
                if {abs($x - $seed_x) + abs($y - $seed_y) < abs($x - $driver_x) + abs($y - $driver_y)} { lappend far $iterm }
            }
            lassign [centroid [lmap iterm $far { pin_location $iterm }]] far_x far_y
            set distance [expr {abs($far_x - $driver_x) + abs($far_y - $driver_y)}]
            if {$distance < 2 * $dbu} continue

            # Where every load is far and the driver is a buffer, the driver
            # itself moves halfway towards them, which adds no level to the
            # tree, unless that takes it out of reach of its own driver.
            set movable [expr {$driver_inst ne "" && [is_buffer $driver_inst]}]
            if {$movable} {
                set feed [[$driver_inst findITerm A] getNet]
                set inputs [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
                set movable [expr {[llength $far] == $inputs
                    && [dict exists $checked [$feed getName]] && [$feed getFirstOutput] ne "NULL"}]
            }
            if {$movable} {
                lassign [nearest_row_point [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]] x y
                lassign [pin_location [$feed getFirstOutput]] feed_x feed_y
                set movable [expr {abs($x - $feed_x) + abs($y - $feed_y) <= $reach_dbu}]
            }
            set step [expr {$movable ? $distance / 2 : min($distance, 0.8 * $reach_dbu)}]
            lassign [nearest_row_point [expr {$driver_x + ($far_x - $driver_x) * $step / $distance}] \
                [expr {$driver_y + ($far_y - $driver_y) * $step / $distance}]] x y
            # A row snap can land the new cell next to a single far load,
            # across a macro, where it would only add a stage.
            set remaining [expr {abs($far_x - $x) + abs($far_y - $y)}]
            set beside [expr {[llength $far] == 1 && $remaining < 10 * $dbu}]
            if {$remaining > $distance - $step / 2 || $beside} {
                puts [format "%s: %s, farthest load %.1f um, no row nearer to its loads" $::stage_label [$net getName] [expr {$far_distance / $dbu}]]
                continue
            }
            if {$movable} {
                $driver_inst setLocation [expr {round($x)}] [expr {round($y)}]
                puts [format "%s: %s moved towards its %d loads, worst slew %.1f ps, farthest %.1f um, now at (%.1f, %.1f)" \
                    $::stage_label [$driver_inst getName] [llength $loads] $worst [expr {$far_distance / $dbu}] \
                    [expr {$x / $dbu}] [expr {$y / $dbu}]]
                incr split
                continue
            }

            set master $::clock_root_buffer
            if {$driver_inst ne "" && [is_buffer $driver_inst]} { set master [[$driver_inst getMaster] getName] }
            incr far_count
            while {[$block findInst clock_far_$far_count] ne "NULL"} { incr far_count }
            set far_net [add_clock_net clock_far_net_$far_count]
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $far_net
            }
            add_clock_buffer clock_far_$far_count $master $net $far_net $x $y
            puts [format "%s: %d of %d loads of %s moved to %s, worst slew %.1f ps, farthest %.1f um, buffer at (%.1f, %.1f)" \
                $::stage_label [llength $far] [llength $loads] [$net getName] clock_far_net_$far_count $worst \
                [expr {$far_distance / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
            incr split
        }
        incr total $split
        if {!$split} break
        detailed_placement -max_displacement $::legalize_displacement
    }
    puts "$::stage_label: $total far load groups split off or drivers moved"
}
set far_count 0

proc report_tree_slew {label roots bar} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    foreach net [clock_tree_nets $roots] {
        foreach iterm [tree_loads $net] {
            set slew [pin_slew $iterm]
            incr count
            if {$slew > $bar} { incr over }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    puts [format "%s: %d tree cell inputs, worst slew %.1f ps at %s, %d over %.0f ps" $label $count $worst $worst_pin $over $bar]
}

# GATED SUBTREES
# Each core clock gate's registers are compared with the latest subtree, and an
# early subtree is delayed at its gate's clock input by whole buffers.
proc gate_means {} {
    set means {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pins {}
        foreach sink [clock_sinks_below [[$inst findITerm GCLK] getNet]] {
            lappend pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        }
        if {![llength $pins]} continue
        if {[catch {arrival_ps [lindex $pins 0] SS}]} continue
        set total 0.0
        foreach pin $pins { set total [expr {$total + [arrival_ps $pin SS]}] }
        dict set means [$inst getName] [list [expr {$total / [llength $pins]}] [llength $pins]]
    }
    return $means
}

proc balance_gated_subtrees {clock step} {
    refresh_timing
    set means [gate_means]
    set latest 0.0
    dict for {gate entry} $means { set latest [expr {max($latest, [lindex $entry 0])}] }
    for {set round 0} {$round < 2} {incr round} {
        if {$round} { set means [gate_means] }
        set added 0
        dict for {gate entry} $means {
            lassign $entry mean count
            set buffers [expr {round(($latest - $mean) / $step)}]
            puts [format "%s: gate %s, %d registers at %.1f ps, latest subtree %.1f ps, %d delay buffers" \
                $::stage_label $gate $count $mean $latest $buffers]
            set iterm [[[ord::get_db_block] findInst $gate] findITerm CLK]
            for {set index 0} {$index < $buffers} {incr index} {
                pad_input $iterm gate_delay $::clock_delay_buffer
                incr added
            }
        }
        if {!$added} break
        refresh_timing
    }
}

# SRAM CLOCK BRANCH
# Tap, delay line, repeaters, branch root with one arm a row, one driver a row,
# one a half row, and one for each SRAM in its pin channel.
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return [list $x $y]
}

proc clock_tap_net {clock_port} {
    set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} { return $net }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            return [list [$box xMin] [$box yMin]]
        }
    }
    error "net [$net getName] has no driver"
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc build_sram_branch {pins} {
    global sram_channels sram_clock_lead sram_clock_window
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]

    # Channels: pins of facing SRAMs lie one pin channel apart.
    set rows {north {} south {}}
    foreach iterm $pins {
        lassign [pin_location $iterm] x y
        dict lappend rows [expr {$y > $middle ? "north" : "south"}] [list $x $y $iterm]
    }
    set sram_channels {}
    set gap [expr {round(($::pin_channel + 1.0) * $dbu)}]
    dict for {row entries} $rows {
        set groups {}
        set group {}
        set last ""
        foreach entry [lsort -integer -index 0 $entries] {
            if {$last ne "" && [lindex $entry 0] - $last > $gap} {
                lappend groups $group
                set group {}
            }
            lappend group $entry
            set last [lindex $entry 0]
        }
        lappend groups $group
        dict set sram_channels $row $groups
    }

    # Drivers, from the channels up.
    set root_net [add_clock_net sram_clock_root_net]
    set row_points {}
    set channel_drivers {}
    dict for {row groups} $sram_channels {
        set row_net [add_clock_net sram_clock_${row}_net]

        # A channel whose macros stand well below the rest of the north row
        # (the label pair) has its mouth far from the row's trunk, so its
        # risers get a driver of their own, fed from the branch root.
        set low {}
        if {$row eq "north"} {
            set mouths [lmap group $groups { tcl::mathfunc::min {*}[lmap entry $group { [[[lindex $entry 2] getInst] getBBox] yMin }] }]
            set median [lindex [lsort -integer $mouths] [expr {[llength $mouths] / 2}]]
            set high {}
            foreach group $groups mouth $mouths {
                if {$mouth < $median - 10 * $dbu} { lappend low $group } else { lappend high $group }
            }
            set groups $high
        }
        set half [expr {([llength $groups] + 1) / 2}]
        set trunk_points {}
        foreach side {west east low} members [list [lrange $groups 0 $half-1] [lrange $groups $half end] $low] {
            if {![llength $members]} continue
            set trunk_net [add_clock_net sram_clock_${row}_${side}_net]
            set channel_points {}
            # Each SRAM clock pin, 25 fF, gets its own driver next to it. The
            # north pins lie at the far end of their channels, which have no
            # rows, so their drivers go to the clock strip above the row, fed
            # by a riser buffer at the channel mouth. The riser is then a net
            # of its own, and a trim at one pin leaves the trunk's wires alone.
            foreach group $members {
                foreach entry $group {
                    lassign $entry x y iterm
                    set index [llength $channel_drivers]
                    set feed_net $trunk_net
                    if {$row eq "north"} {
                        set mouth [expr {[[[$iterm getInst] getBBox] yMin] - round(2 * $dbu)}]
                        set feed_net [add_clock_net sram_clock_riser_${index}_net]
                        add_clock_buffer sram_clock_riser_$index $::sram_channel_buffer $trunk_net $feed_net $x $mouth
                        lappend channel_points [list $x $mouth]
                        set y [expr {[$core yMax] - round($::clock_strip / 4 * $dbu)}]
                    } else {
                        set y [expr {$y + 2 * $dbu}]
                        lappend channel_points [list $x $y]
                    }
                    set channel_net [add_clock_net sram_clock_pin_${index}_net]
                    set driver [add_clock_buffer sram_clock_pin_$index $::sram_channel_buffer $feed_net $channel_net $x $y]
                    $iterm connect $channel_net
                    lappend channel_drivers [list $driver [list $iterm]]
                }
            }
            lassign [centroid $channel_points] x y
            if {$side eq "low"} {
                lassign [nearest_row_point $x $y] x y
                add_clock_buffer sram_clock_${row}_${side} $::clock_trunk_buffer $root_net $trunk_net $x $y
                continue
            }
            set y [expr {$row eq "north" ? [$core yMax] - round((45 + $::clock_strip) * $dbu) : [$core yMin] + 46 * $dbu}]
            add_clock_buffer sram_clock_${row}_${side} $::clock_trunk_buffer $row_net $trunk_net $x $y
            lappend trunk_points [list $x $y]
        }
        lassign [centroid $trunk_points] x y
        set arm_net [add_clock_net sram_clock_${row}_arm_net]
        add_clock_buffer sram_clock_${row} $::clock_trunk_buffer $arm_net $row_net $x $y
        dict set row_points $row [list $x $y $arm_net]
    }

    # Root and one arm driver a row, between the two row drivers, so that
    # neither row hangs on the far end of the other's wire. The delay line
    # stays at the clock tap, and repeaters carry it to the root.
    lassign [nearest_row_point {*}[centroid [lmap {row point} $row_points { lrange $point 0 1 }]]] root_x root_y
    dict for {row point} $row_points {
        add_clock_buffer sram_clock_${row}_arm $::clock_trunk_buffer $root_net [lindex $point 2] $root_x $root_y
    }
    set tap [clock_tap_net clk]
    lassign [net_driver_location $tap] tap_x tap_y
    set feed_net [add_clock_net sram_clock_delay_net]
    add_clock_buffer sram_clock_delay_0 $::clock_delay_buffer $tap $feed_net $tap_x $tap_y
    set length [expr {abs($root_x - $tap_x) + abs($root_y - $tap_y)}]
    set repeaters [expr {int(ceil($length / (0.8 * $::clock_load_reach * $dbu))) - 1}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set share [expr {double($index) / ($repeaters + 1)}]
        lassign [nearest_row_point [expr {$tap_x + ($root_x - $tap_x) * $share}] [expr {$tap_y + ($root_y - $tap_y) * $share}]] x y
        set next_net [add_clock_net sram_clock_feed_${index}_net]
        add_clock_buffer sram_clock_feed_$index $::clock_trunk_buffer $feed_net $next_net $x $y
        set feed_net $next_net
    }
    add_clock_buffer sram_clock_root $::clock_trunk_buffer $feed_net $root_net $root_x $root_y

    detailed_placement -max_displacement $::legalize_displacement
    split_far_loads [list $root_net] $::clock_tree_slew_bar $::clock_slew_margin $::clock_load_reach
    trim_sram_branch
}

# Delay buffers at the branch root bring the latest SRAM pin up to the window,
# and trims in front of single drivers bring the early ones into it.
proc trim_sram_branch {} {
    global sram_clock_lead sram_clock_window
    set block [ord::get_db_block]
    set drivers {}
    foreach inst [$block getInsts] {
        if {[string match sram_clock_pin_* [$inst getName]] && [[$inst getMaster] getName] eq $::sram_channel_buffer} {
            lappend drivers $inst
        }
    }
    refresh_timing
    set target [expr {[register_mean_ps SS] - $sram_clock_lead}]
    set step 25.0
    set added 0
    set root_input [[$block findInst sram_clock_root] findITerm A]
    for {set round 0} {$round < 40} {incr round} {
        set latest [tcl::mathfunc::max {*}[dict values [sram_arrivals]]]
        if {$latest + $step > $target + $sram_clock_window} break
        pad_input $root_input sram_clock_delay $::clock_delay_buffer
        incr added
        refresh_timing
        set step [expr {max(5.0, [tcl::mathfunc::max {*}[dict values [sram_arrivals]]] - $latest)}]
    }
    for {set round 0} {$round < 8} {incr round} {
        set padded 0
        set arrivals [sram_arrivals]
        foreach driver $drivers {
            set sram_pin ""
            foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
                if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} { set sram_pin $iterm }
            }
            set name "[[$sram_pin getInst] getName]/clk"
            if {[dict get $arrivals $name] >= $target - $sram_clock_window} continue
            pad_input [$driver findITerm A] sram_clock_trim $::clock_delay_buffer
            incr padded
        }
        if {!$padded} break
        incr added $padded
        refresh_timing
    }
    puts [format "%s: SRAM target %.1f ps at SS (registers' mean less %.1f), window %.1f ps, %d delay and trim buffers added" \
        $::stage_label $target $sram_clock_lead $sram_clock_window $added]
}

proc sram_arrivals {{corner SS}} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set arrivals [$inst getName]/clk [arrival_ps [$inst getName]/clk $corner]
    }
    return $arrivals
}

proc report_sram_arrivals {label} {
    foreach corner {SS FF} {
        set mean [register_mean_ps $corner]
        set leads {}
        dict for {pin arrival} [sram_arrivals $corner] {
            lappend leads [expr {$mean - $arrival}]
        }
        puts [format "%s: %s registers' mean %.1f ps, SRAM clock lead %.1f to %.1f ps" $label $corner $mean \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
}

# HOLD CLASSES
# Hold misses by endpoint: SRAM inputs, scan inputs (shift paths), and register
# data inputs fed from the same unit or from another one.
proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return $unit }
    if {[regexp {^(g_[a-z]+)} $name -> unit]} { return $unit }
    return top
}

proc report_hold_classes {label} {
    set classes {sram 0 scan 0 unit 0 across 0 port 0}
    foreach corner {FF SS} {
        set ends [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
        set counts {sram 0 scan 0 unit 0 across 0 port 0}
        foreach end $ends {
            set to [get_full_name [get_property $end endpoint]]
            set from [get_full_name [get_property $end startpoint]]
            if {[regexp {u_macro/} $to]} {
                dict incr counts sram
            } elseif {[regexp {/SI$} $to]} {
                dict incr counts scan
            } elseif {![regexp {/} $from] || ![regexp {/} $to]} {
                dict incr counts port
            } elseif {[unit_of $from] eq [unit_of $to]} {
                dict incr counts unit
            } else {
                dict incr counts across
            }
        }
        puts "$label: $corner hold misses [llength $ends], by class $counts"
    }
}

proc report_buffer_counts {label} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^(hold|place|wire|rebuffer|split|clkbuf|clkload|delaybuf|gate_delay|sram_clock|clock_far|input|output)} $name -> kind]} {
            dict incr counts $kind
        }
    }
    puts "$label: buffers by kind $counts"
}

# On the extracted layout, a trim buffer delays each SRAM pin that arrives
# ahead of the window. One behind it gets a trunk-size driver, or, where it
# has one, loses a trim buffer in front of it.
# A trim stage costs about 40 ps, more than the window is wide, so a trim is
# removed only where the pin then stays inside the window. Otherwise the
# branch buffer that feeds the trim, whose long wire to its trims dominates,
# becomes a larger buffer, which moves every pin below it a little earlier.
proc trim_sram_pins {label} {
    global sram_clock_lead sram_clock_window
    set block [ord::get_db_block]
    set target [expr {[register_mean_ps SS] - $sram_clock_lead}]
    set arrivals [sram_arrivals]
    set delayed 0
    set resized 0
    set removed 0
    set boosted {}
    foreach inst [$block getInsts] {
        if {![string match sram_clock_pin_* [$inst getName]]} continue
        set sram_pin ""
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} { set sram_pin $iterm }
        }
        if {$sram_pin eq ""} continue
        set arrival [dict get $arrivals "[[$sram_pin getInst] getName]/clk"]
        if {$arrival < $target - $sram_clock_window} {
            pad_input [$inst findITerm A] sram_clock_trim $::clock_delay_buffer
            incr delayed
        } elseif {$arrival > $target + $sram_clock_window} {
            set input [$inst findITerm A]
            set trim [[$input getNet] getFirstOutput]
            if {$trim ne "NULL"} { set trim [$trim getInst] }
            if {[[$inst getMaster] getName] ne $::clock_trunk_buffer} {
                $inst swapMaster [[ord::get_db] findMaster $::clock_trunk_buffer]
                incr resized
            } elseif {$trim ne "NULL" && [string match sram_clock_trim_* [$trim getName]]} {
                set stage [expr {$arrival - [arrival_ps [$trim getName]/A SS]}]
                if {$arrival - $stage >= $target - $sram_clock_window} {
                    set trimmed [$input getNet]
                    set feed [[$trim findITerm A] getNet]
                    $input disconnect
                    $input connect $feed
                    odb::dbInst_destroy $trim
                    odb::dbNet_destroy $trimmed
                    incr removed
                } else {
                    set feed_driver [[[$trim findITerm A] getNet] getFirstOutput]
                    if {$feed_driver eq "NULL"} continue
                    set feed_driver [$feed_driver getInst]
                    if {[dict exists $boosted [$feed_driver getName]]} continue
                    if {![is_buffer $feed_driver] || [[$feed_driver getMaster] getName] eq $::clock_branch_boost_buffer} continue
                    $feed_driver swapMaster [[ord::get_db] findMaster $::clock_branch_boost_buffer]
                    dict set boosted [$feed_driver getName] 1
                    incr resized
                }
            }
        }
    }
    puts [format "%s: SRAM target %.1f ps at SS, %d pins delayed, %d drivers enlarged, %d trims removed" \
        $label $target $delayed $resized $removed]
}
