source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl

set checked_db $::env(CHECK_DB)
read_libraries
read_db $checked_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set notes {}

proc fail {message} { lappend ::failures $message }
proc microns {value} { return [expr {double($value) / $::dbu}] }
proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# UTILIZATION
# Synthesized cells and macros over the core, as the floorplan was sized.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(STAGE_DIR)/1_synth.odb
set synth_area 0.0
set macro_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set synth_area [expr {$synth_area + $area}]
    }
}
set utilization [expr {($synth_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $target_utilization + 1e-6 || $utilization < $target_utilization - $utilization_tolerance} {
    fail [format "utilization %.2f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * ($target_utilization - $utilization_tolerance)}] [expr {100 * $target_utilization}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lappend notes [format "utilization %.2f%% synthesized, %.2f%% with taps, scan and repair" \
    [expr {100 * $utilization}] [expr {100 * $placed_area / ($core_width * $core_height)}]]

# OUTLINE
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_ratio) > 0.05} { fail [format "core aspect %.3f is not %.2f" $aspect $aspect_ratio] }
if {$die_width <= $die_height} { fail "the long side of the die is not east-west" }
lappend notes [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" $die_width $die_height $core_width $core_height $aspect]

# KEEP-OUT
set keepout_lx [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_ly [expr {[$die yMax] - round($keepout_size * $dbu)}]
set keepout_ux [$die xMax]
set keepout_uy [$die yMax]
set keepout [list $keepout_lx $keepout_ly $keepout_ux $keepout_uy]

set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keepout_lx && [$box yMin] <= $keepout_ly \
            && [$box xMax] >= $keepout_ux && [$box yMax] >= $keepout_uy} { set blocked 1 }
}
if {!$blocked} { fail "the keep-out has no hard placement blockage" }
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
foreach layer_name $routing_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $keepout_lx && [$box yMin] <= $keepout_ly \
                && [$box xMax] >= $keepout_ux && [$box yMax] >= $keepout_uy} { set covered 1 }
    }
    if {!$covered} { fail "the keep-out has no routing obstruction on $layer_name" }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout]} { fail "[$inst getName] lies in the keep-out" }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} { fail "row [$row getName] reaches into the keep-out" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$keepout]} {
                fail [format "%s metal in the keep-out at (%.3f, %.3f)" [$net getName] [microns [$box xMin]] [microns [$box yMin]]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape xMin] < $keepout_ux && [$shape xMax] > $keepout_lx && [$shape yMin] < $keepout_uy && [$shape yMax] > $keepout_ly} {
                fail "[$net getName] is routed through the keep-out"
                break
            }
        }
    }
}

# PINS
proc pin_edge {box} {
    set die $::die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set band_low [expr {[$core yMin] + round(42.0 * $dbu)}]
set band_high [expr {[$core yMax] - round(42.0 * $dbu)}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob -- $name {
        VDD - VSS { set edges {north south} }
        rst_n - det_* { set edges west }
        clu_* { set edges east }
        default { set edges south }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} { fail "port $name has no pin" }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set edge [pin_edge $box]
            set layer [[$box getTechLayer] getName]
            if {$edge ni $edges} { fail "port $name is on the $edge edge, not [join $edges { or }]" }
            if {[overlaps $box {*}$keepout]} { fail "port $name has a pin in the keep-out" }
            if {$name in {VDD VSS}} {
                if {$layer ne "M7"} { fail "supply pin of $name is on $layer, not M7" }
                continue
            }
            if {$layer ni {M4 M5}} { fail "port $name is on $layer" }
            if {$edge eq "west" && ([$box yMin] < $band_low || [$box yMax] > $band_high)} {
                fail "port $name is outside the middle band of the west edge"
            }
        }
    }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] $inst }
}
if {[dict size $macros] != 21} { fail "[dict size $macros] macros, not 21" }
set manufacturing_grid [$tech getManufacturingGrid]
dict for {name inst} $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { fail "$name is placed $orient" }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { fail "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name is outside the core"
    }
    if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} { fail "$name is off the manufacturing grid" }
    if {[$box xMax] > $keepout_lx} { fail "$name lies under the keep-out column" }
    set row [expr {[$box yMax] == [$core yMax] ? "north" : ([$box yMin] == [$core yMin] ? "south" : "none")}]
    if {$row eq "none"} { fail "$name is in neither macro row" }
    if {[string match u_hist* $name] || [string match g_raw* $name] || [string match g_label* $name]} {
        if {$row ne "north"} { fail "$name is not in the north row" }
    } elseif {$row ne "south"} { fail "$name is not in the south row" }
    dict for {other_name other} $macros {
        if {$other_name ne $name && [overlaps $box {*}[[$other getBBox] xMin] [[$other getBBox] yMin] [[$other getBBox] xMax] [[$other getBBox] yMax]]} {
            fail "$name overlaps $other_name"
        }
    }
}

# Neighbours in a row either face each other across a channel (MY then R0) or
# abut back to back (R0 then MY).
foreach row_name {north south} {
    set row_macros {}
    dict for {name inst} $macros {
        set box [$inst getBBox]
        if {($row_name eq "north" && [$box yMax] == [$core yMax]) || ($row_name eq "south" && [$box yMin] == [$core yMin])} {
            lappend row_macros [list [$box xMin] [$box xMax] [$inst getOrient] $name]
        }
    }
    set row_macros [lsort -integer -index 0 $row_macros]
    for {set index 1} {$index < [llength $row_macros]} {incr index} {
        lassign [lindex $row_macros [expr {$index - 1}]] west_lx west_ux west_orient west_name
        lassign [lindex $row_macros $index] east_lx east_ux east_orient east_name
        if {$west_orient eq "R0" && $east_orient eq "MY"} {
            if {$east_lx != $west_ux} { fail "$west_name and $east_name should abut back to back" }
        } elseif {$west_orient eq "MY" && $east_orient eq "R0"} {
            if {$east_lx - $west_ux < round($pin_channel * $dbu)} { fail "the channel between $west_name and $east_name is too narrow" }
        } else {
            fail "$west_name ($west_orient) and $east_name ($east_orient) neither face nor abut back to back"
        }
    }
}

set north_tall {}
set south_tall {}
dict for {name inst} $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} { lappend north_tall [$box xMin] [$box xMax] } else { lappend south_tall [$box xMin] [$box xMax] }
}
if {[llength $north_tall] == 4 && [llength $south_tall] == 4} {
    set north_low [tcl::mathfunc::min {*}$north_tall]
    set north_high [tcl::mathfunc::max {*}$north_tall]
    set south_low [tcl::mathfunc::min {*}$south_tall]
    set south_high [tcl::mathfunc::max {*}$south_tall]
    if {$north_low < $south_high && $south_low < $north_high} { fail "the north and south 84 um pairs overlap in x" }
} else {
    fail "the 84 um macros are not two in each row"
}

# ROUTING LAYERS
set top_layer [lindex $routing_layers end]
if {$top_layer ne "M7" || [llength $routing_layers] != 7} {
    fail "the technology routes on [join $routing_layers { }], not M1 to M7"
}
if {$max_routing_layer ne "M7"} { fail "the flow routes up to $max_routing_layer" }
foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { fail "via [$via getName] reaches [$layer getName]" }
    }
}

# SCAN
set scan_flops 0
set tied 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
        fail "[$inst getName] is a $master_name without scan"
    }
    if {![string match SDF* $master_name]} continue
    incr scan_flops
    if {[[$inst findITerm SE] getNet] eq "NULL"} { fail "[$inst getName] has no scan enable" }
    set data [[$inst findITerm SI] getNet]
    if {$data eq "NULL"} {
        fail "[$inst getName] has no scan input"
        continue
    }
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { incr tied }
    }
}
if {$scan_flops == 0} { fail "no scan flops" }
if {$tied} {
    lappend notes "$scan_flops scan flops, $tied with SI still tied low, so chains are not checked yet"
} else {
    lappend notes "$scan_flops scan flops, SI of every flop driven"
}

# SUPPLY
if {[catch {check_supply_pins} message]} { fail $message }

# RESULT
foreach note $notes { puts "check_floorplan: $note" }
foreach failure $failures { puts "check_floorplan: FAIL $failure" }
if {[llength $failures]} {
    error "check_floorplan: [llength $failures] failures in $checked_db"
}
puts "check_floorplan: PASS $checked_db"
