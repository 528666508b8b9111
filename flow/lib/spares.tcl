# SPARE CELL CLUSTERS
# One cluster of general gates and a scan flop on every tile of a regular grid
# over the standard-cell area. The cells of a cluster stand side by side in one
# row, their inputs on the cluster's tie cell and their outputs open.
proc spare_microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

proc spare_masters {} {
    set db [ord::get_db]
    set masters {}
    foreach {cell count} $::spare_cluster {
        set master [$db findMaster ${cell}_ASAP7_75t_$::spare_flavour]
        if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_$::spare_flavour" }
        for {set i 0} {$i < $count} {incr i} { lappend masters $master }
    }
    return $masters
}

# The clock port behind a clock net, through clock gates and buffers.
proc spare_clock_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Rectangles, in microns, that no spare may overlap: the placement blockages
# (keep-out and clock strip), the macros with their halos, and the pin bands
# along the core edge.
proc spare_exclusions {} {
    set block [ord::get_db_block]
    set areas {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend areas [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] [spare_microns [$box xMax]] [spare_microns [$box yMax]]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend areas [list [expr {[spare_microns [$box xMin]] - $::spare_macro_clearance}] \
            [expr {[spare_microns [$box yMin]] - $::spare_macro_clearance}] \
            [expr {[spare_microns [$box xMax]] + $::spare_macro_clearance}] \
            [expr {[spare_microns [$box yMax]] + $::spare_macro_clearance}]]
    }
    set core [$block getCoreArea]
    lassign [list [spare_microns [$core xMin]] [spare_microns [$core yMin]] [spare_microns [$core xMax]] [spare_microns [$core yMax]]] lx ly ux uy
    set band $::spare_edge_clearance
    lappend areas [list $lx $ly [expr {$lx + $band}] $uy] [list [expr {$ux - $band}] $ly $ux $uy] \
        [list $lx $ly $ux [expr {$ly + $band}]] [list $lx [expr {$uy - $band}] $ux $uy]
    return $areas
}

proc spare_fits {x y width rows exclusions} {
    set covered 0
    foreach row $rows {
        lassign $row row_y row_lx row_ux
        if {abs($row_y - $y) < 1e-6 && $row_lx <= $x + 1e-6 && $row_ux >= $x + $width - 1e-6} { set covered 1; break }
    }
    if {!$covered} { return 0 }
    foreach area $exclusions {
        lassign $area lx ly ux uy
        if {$x < $ux && $x + $width > $lx && $y < $uy && $y + $::spare_row_height > $ly} { return 0 }
    }
    return 1
}

proc place_spare_clusters {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set masters [spare_masters]
    set tie_master [$db findMaster $::spare_tie]
    set site_width [spare_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    set ::spare_row_height [spare_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set width [spare_microns [$tie_master getWidth]]
    foreach master $masters { set width [expr {$width + [spare_microns [$master getWidth]]}] }

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [spare_microns [$box yMin]] [spare_microns [$box xMin]] [spare_microns [$box xMax]]]
    }
    set exclusions [spare_exclusions]

    # Core registers and their clock nets, for the flop's clock.
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {[spare_clock_port $clock_net] ne "clk"} continue
        lassign [$inst getLocation] x y
        lappend registers [list [spare_microns $x] [spare_microns $y] $clock_net [[$inst findITerm SE] getNet] [[$inst findITerm SI] getNet]]
    }

    # Grid: the core is cut into tiles no wider or taller than the pitch, and
    # each tile takes its cluster at the legal place nearest its centre.
    set core [$block getCoreArea]
    set core_lx [spare_microns [$core xMin]]
    set core_ly [spare_microns [$core yMin]]
    set core_width [expr {[spare_microns [$core xMax]] - $core_lx}]
    set core_height [expr {[spare_microns [$core yMax]] - $core_ly}]
    set columns [expr {int(ceil($core_width / $::spare_pitch))}]
    set tiers [expr {int(ceil($core_height / $::spare_pitch))}]
    set pitch_x [expr {$core_width / $columns}]
    set pitch_y [expr {$core_height / $tiers}]
    set clusters {}
    for {set tier 0} {$tier < $tiers} {incr tier} {
        for {set column 0} {$column < $columns} {incr column} {
            set centre_x [expr {$core_lx + ($column + 0.5) * $pitch_x}]
            set centre_y [expr {$core_ly + ($tier + 0.5) * $pitch_y}]
            set best ""
            set span_x [expr {int($pitch_x / 2 / $site_width)}]
            set span_y [expr {int($pitch_y / 2 / $::spare_row_height)}]
            for {set step_y 0} {$step_y <= $span_y} {incr step_y} {
                foreach sign_y {1 -1} {
                    set y [expr {$core_ly + (round(($centre_y - $core_ly) / $::spare_row_height) + $sign_y * $step_y) * $::spare_row_height}]
                    for {set step_x 0} {$step_x <= $span_x} {incr step_x 4} {
                        foreach sign_x {1 -1} {
                            set x [expr {$core_lx + (round(($centre_x - $width / 2 - $core_lx) / $site_width) + $sign_x * $step_x) * $site_width}]
                            set distance [expr {abs($x + $width / 2 - $centre_x) + abs($y - $centre_y)}]
                            if {$best ne "" && $distance >= [lindex $best 2]} continue
                            if {[spare_fits $x $y $width $rows $exclusions]} { set best [list $x $y $distance] }
                        }
                    }
                }
            }
            if {$best ne ""} { lappend clusters [lrange $best 0 1] }
        }
    }

    # global_connect skips dont_touch cells, so the supplies are joined here.
    set power [$block findNet VDD]
    set ground [$block findNet VSS]

    # Cells. The flop takes the clock, scan enable and scan tie of the nearest
    # core register, so that the tree builder hangs it on that region's leaf
    # and the stitcher puts it on a chain like any other scan flop. The
    # flop stays free of dont_touch, which would stop both steps. The gates,
    # the tie and the tie net are kept from sizing, buffering and removal.
    set index 0
    foreach cluster $clusters {
        lassign $cluster x y
        set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
        set tie_net [odb::dbNet_create $block spare_${index}_low]
        [$tie findITerm L] connect $tie_net
        [$tie findITerm VDD] connect $power
        [$tie findITerm VSS] connect $ground
        set cells [list $tie]
        set nearest ""
        foreach register $registers {
            set distance [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $register
                set nearest_distance $distance
            }
        }
        set position 0
        foreach master $masters {
            set name spare_${index}_$position
            set inst [odb::dbInst_create $block $master $name]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "POWER"} { $iterm connect $power; continue }
                if {[$mterm getSigType] eq "GROUND"} { $iterm connect $ground; continue }
                if {[$mterm getIoType] ne "INPUT"} continue
                switch [$mterm getName] {
                    CLK { $iterm connect [lindex $nearest 2] }
                    SE { $iterm connect [lindex $nearest 3] }
                    SI { $iterm connect [lindex $nearest 4] }
                    default { $iterm connect $tie_net }
                }
            }
            lappend cells $inst
            incr position
        }
        set cell_x $x
        foreach inst $cells {
            $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            set cell_x [expr {$cell_x + [spare_microns [[$inst getMaster] getWidth]]}]
        }
        foreach inst $cells {
            if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
        }
        $tie_net setDoNotTouch 1
        incr index
    }
    puts [format "spares: %d clusters of %d cells and a tie on a %.2f x %.2f um grid (%d x %d tiles), %d cells" \
        [llength $clusters] [llength $masters] $pitch_x $pitch_y $columns $tiers [expr {[llength $clusters] * ([llength $masters] + 1)}]]

    return $clusters
}


# Reach: the distance from each legalized core register to the nearest
# cluster's tie cell.
proc check_spare_reach {} {
    set block [ord::get_db_block]
    set ties {}
    set registers {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        set point [list [spare_microns $x] [spare_microns $y]]
        if {[string match spare_*_tie [$inst getName]]} {
            lappend ties $point
        } elseif {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend registers $point
        }
    }
    set farthest 0.0
    foreach register $registers {
        set nearest ""
        foreach tie $ties {
            set distance [expr {hypot([lindex $register 0] - [lindex $tie 0], [lindex $register 1] - [lindex $tie 1])}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    puts [format "spares: %d clusters, every register within %.1f um of one" [llength $ties] $farthest]
    if {$farthest > $::spare_reach} {
        error [format "spares: a register lies %.1f um from the nearest cluster, over the %.1f um reach" $farthest $::spare_reach]
    }
}

# Every spare keeps its legal place from here on.
proc fix_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
}
