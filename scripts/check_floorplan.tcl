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

set sections {}
proc section {name} { dict set ::sections [set ::section $name] 0 }
proc fail {message} {
    lappend ::failures $message
    dict incr ::sections $::section
}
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
section utilization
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
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.2f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * ($target_utilization - $utilization_tolerance)}] [expr {100 * ($target_utilization + $utilization_tolerance)}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lappend notes [format "utilization %.2f%% synthesized, %.2f%% with taps, scan and repair" \
    [expr {100 * $utilization}] [expr {100 * $placed_area / ($core_width * $core_height)}]]

# OUTLINE
section outline
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_ratio) > 0.05} { fail [format "core aspect %.3f is not %.2f" $aspect $aspect_ratio] }
if {$die_width <= $die_height} { fail "the long side of the die is not east-west" }
lassign $die_size frozen_width frozen_height
if {abs($die_width - $frozen_width) > 1e-3 || abs($die_height - $frozen_height) > 1e-3} {
    fail [format "die %.3f x %.3f um is not the frozen %.2f x %.2f um" $die_width $die_height $frozen_width $frozen_height]
}
lappend notes [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" $die_width $die_height $core_width $core_height $aspect]

# KEEP-OUT
section keep-out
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
}
foreach fill [$block getFills] {
    set box [$fill getRect]
    if {[overlaps $box {*}$keepout]} {
        fail [format "%s fill in the keep-out at (%.3f, %.3f)" [[$fill getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]]]
    }
}

# ROUTED WIRES
# The path iterator gives segments and vias with the widths and extensions
# OpenROAD draws, but it skips RECT patches. The decoder walks each wire once
# more to find the patches and to count segments and vias, and a wire whose
# counts differ between the two fails as unread.
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set decoder [odb::new_dbWireDecoder]
set opcodes {}
foreach opcode {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set ::odb::dbWireDecoder_$opcode] $opcode
}
set routed_nets 0
set segment_count 0
set via_count 0
set patch_count 0

foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    set net_name [$net getName]
    set hits {}

    # Segments and vias
    set path_segments 0
    set path_vias 0
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                incr path_vias
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set what "via [$via getName]"
            } else {
                incr path_segments
                set what [[$shape getTechLayer] getName]
            }
            if {[$shape xMin] < $keepout_ux && [$shape xMax] > $keepout_lx && [$shape yMin] < $keepout_uy && [$shape yMax] > $keepout_ly} {
                lappend hits [list $what [$shape xMin] [$shape yMin]]
            }
        }
    }

    # Decoder walk
    set segments 0
    set vias 0
    set patches {}
    set layer NULL
    set point {}
    set unread ""
    set steps 0
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {![dict exists $opcodes $opcode]} { set unread "opcode $opcode"; break }
        if {[incr steps] > [$wire length] + 1} { set unread "no end of data"; break }
        switch -- [dict get $opcodes $opcode] {
            PATH {
                set layer [$decoder getLayer]
                set point {}
            }
            JUNCTION - SHORT - VWIRE {
                set layer [$decoder getLayer]
                set point [$wire getCoord [$decoder getJunctionValue]]
            }
            POINT - POINT_EXT {
                if {[llength $point]} { incr segments }
                set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            }
            VIA - TECH_VIA {
                incr vias
                set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            RECT {
                if {![llength $point] || $layer eq "NULL"} { set unread "a patch with no point"; break }
                lappend patches [list [$layer getName] {*}$point]
            }
            END_DECODE break
        }
    }
    if {$unread eq "" && ($segments != $path_segments || $vias != $path_vias)} {
        set unread "$path_segments segments and $path_vias vias by path, $segments and $vias by decoder"
    }

    # Patches
    # The Tcl decoder cannot hand out the deltas of a patch, so they are taken
    # from the wire data, where the RECT opcode (14) holds the first delta and
    # three operands (11) follow.
    if {$unread eq "" && [llength $patches]} {
        set rects {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            if {([$wire getOpcode $index] & 31) != 14} continue
            set deltas {}
            for {set operand 0} {$operand < 4} {incr operand} {
                if {$operand && ([$wire getOpcode [expr {$index + $operand}]] & 31) != 11} break
                lappend deltas [$wire getData [expr {$index + $operand}]]
            }
            lappend rects $deltas
        }
        if {[llength $rects] != [llength $patches] || [lsearch -inline -not [lmap deltas $rects {llength $deltas}] 4] ne ""} {
            set unread "[llength $patches] patches by decoder, [llength $rects] in the wire data"
        } else {
            foreach patch $patches deltas $rects {
                lassign $patch layer_name x y
                lassign $deltas x1 y1 x2 y2
                set lx [expr {$x + min($x1, $x2)}]
                set ly [expr {$y + min($y1, $y2)}]
                if {$lx < $keepout_ux && $x + max($x1, $x2) > $keepout_lx && $ly < $keepout_uy && $y + max($y1, $y2) > $keepout_ly} {
                    lappend hits [list "$layer_name patch" $lx $ly]
                }
            }
        }
    }

    if {$unread ne ""} {
        fail "the wire of $net_name could not be read ($unread)"
        continue
    }
    incr segment_count $segments
    incr via_count $vias
    incr patch_count [llength $patches]
    if {[llength $hits]} {
        lassign [lindex $hits 0] what x y
        set count [expr {[llength $hits] == 1 ? "1 shape" : "[llength $hits] shapes"}]
        fail [format "%s is routed through the keep-out (%s, first %s at %.3f, %.3f)" \
            $net_name $count $what [microns $x] [microns $y]]
    }
}
lappend notes "keep-out read on $routed_nets routed nets: $segment_count segments, $via_count vias, $patch_count patches"

# PINS
section pins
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
section macros
# The north row stands one clock strip below the core edge.
set north_top [expr {[$core yMax] - round($clock_strip * $dbu)}]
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
    set row [expr {[$box yMax] == $north_top ? "north" : ([$box yMin] == [$core yMin] ? "south" : "none")}]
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
        if {($row_name eq "north" && [$box yMax] == $north_top) || ($row_name eq "south" && [$box yMin] == [$core yMin])} {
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
    if {[$box yMax] == $north_top} { lappend north_tall [$box xMin] [$box xMax] } else { lappend south_tall [$box xMin] [$box xMax] }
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
section {routing layers}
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
section scan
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
section supply
if {[catch {check_supply_pins} message]} { fail $message }

# RESULT
foreach note $notes { puts "check_floorplan: $note" }
dict for {name count} $sections {
    puts "check_floorplan: $name [expr {$count ? "FAIL ($count)" : "PASS"}]"
}
foreach failure $failures { puts "check_floorplan: FAIL $failure" }
if {[llength $failures]} {
    error "check_floorplan: [llength $failures] failures in $checked_db"
}
puts "check_floorplan: PASS $checked_db"
