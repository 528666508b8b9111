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
# Tap, delay line, branch root, one driver a row, one a half row, and one for
# each SRAM in its pin channel.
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
    set tap [clock_tap_net clk]
    lassign [net_driver_location $tap] tap_x tap_y
    set root_net [add_clock_net sram_clock_root_net]
    set delay_net [add_clock_net sram_clock_delay_net]
    add_clock_buffer sram_clock_delay_0 $::clock_delay_buffer $tap $delay_net $tap_x $tap_y
    add_clock_buffer sram_clock_root $::clock_trunk_buffer $delay_net $root_net $tap_x $tap_y
    set row_points {}
    set channel_drivers {}
    dict for {row groups} $sram_channels {
        set row_net [add_clock_net sram_clock_${row}_net]
        set half [expr {([llength $groups] + 1) / 2}]
        set trunk_points {}
        foreach side {west east} members [list [lrange $groups 0 $half-1] [lrange $groups $half end]] {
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
            set y [expr {$row eq "north" ? [$core yMax] - round((45 + $::clock_strip) * $dbu) : [$core yMin] + 46 * $dbu}]
            add_clock_buffer sram_clock_${row}_${side} $::clock_trunk_buffer $row_net $trunk_net $x $y
            lappend trunk_points [list $x $y]
        }
        lassign [centroid $trunk_points] x y
        add_clock_buffer sram_clock_${row} $::clock_trunk_buffer $root_net $row_net $x $y
    }

    detailed_placement -max_displacement $::legalize_displacement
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
        if {[regexp {^(hold|place|wire|rebuffer|split|clkbuf|clkload|delaybuf|gate_delay|sram_clock|input|output)} $name -> kind]} {
            dict incr counts $kind
        }
    }
    puts "$label: buffers by kind $counts"
}

# On the extracted layout, a trim buffer delays each SRAM pin that arrives
# ahead of the window. One behind it gets a trunk-size driver, or, where it
# has one, loses a trim buffer in front of it.
proc trim_sram_pins {label} {
    global sram_clock_lead sram_clock_window
    set block [ord::get_db_block]
    set target [expr {[register_mean_ps SS] - $sram_clock_lead}]
    set arrivals [sram_arrivals]
    set delayed 0
    set resized 0
    set removed 0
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
                set trimmed [$input getNet]
                set feed [[$trim findITerm A] getNet]
                $input disconnect
                $input connect $feed
                odb::dbInst_destroy $trim
                odb::dbNet_destroy $trimmed
                incr removed
            }
        }
    }
    puts [format "%s: SRAM target %.1f ps at SS, %d pins delayed, %d drivers enlarged, %d trims removed" \
        $label $target $delayed $resized $removed]
}
