source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl

set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)
set start [clock seconds]

# PLACES AND NETS
proc microns {value} { return [expr {double($value) / $::units}] }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] { lappend points [centre [$iterm getInst]] }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return $points
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $name" }
    return $iterm
}

# The net that a clock net descends from, through buffers and inverters: a
# clock gate's output or a port's net.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set iterm [driver $net]
        if {$iterm eq ""} { return [$net getName] }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return [$net getName] }
        set net [[pin $inst A] getNet]
    }
    error "eco: no clock source above [$net getName]"
}

# Nets whose pins change, to be routed again
set touched {}
proc touch {net} {
    if {$net ne "NULL" && $net ne ""} { dict set ::touched [$net getName] $net }
}

# odb refuses to connect or disconnect a pin of a dont_touch instance or net
# (ODB-0368, ODB-0370). A spare loses its own flag once it is used, and a
# flagged net is opened only for the edit.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    set held {}
    foreach held_net [list $old $net] {
        if {$held_net ne "NULL" && [$held_net isDoNotTouch]} {
            $held_net setDoNotTouch 0
            lappend held $held_net
        }
    }
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    foreach held_net $held { $held_net setDoNotTouch 1 }
}

# PATCH SIGNALS
# A source is the net of an existing driver pin. A port takes the place of its
# tie cell. Other signals get new nets as their drivers are mapped.
set signals {}
foreach {signal pin_name} $eco_sources {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 $slash-1]]
    if {$inst eq "NULL"} { error "eco: source $pin_name names no instance" }
    set net [[pin $inst [string range $pin_name $slash+1 end]] getNet]
    if {$net eq "NULL"} { error "eco: source $pin_name drives no net" }
    dict set signals $signal $net
}

set released {}
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    set net [$bterm getNet]
    set iterm [driver $net]
    if {$iterm eq "" || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        error "eco: port $name is not driven by a tie cell"
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1} {
        error "eco: port $name shares its tie with other pins"
    }
    touch $net
    $iterm disconnect
    lappend ::released [[$iterm getInst] getName]
    return $net
}

proc signal_net {signal} {
    if {[dict exists $::signals $signal]} { return [dict get $::signals $signal] }
    set net [port_net $signal]
    if {$net eq ""} {
        set net [odb::dbNet_create $::block ${::eco_prefix}_$signal]
        if {$net eq "NULL"} { error "eco: net ${::eco_prefix}_$signal exists already" }
    }
    dict set ::signals $signal $net
    return $net
}

# SPARE CELLS
# A spare is free while every data input is on its cluster's tie net.
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_([0-9]+)$} [$inst getName] -> cluster position]} continue
    set tie_net [$block findNet spare_${cluster}_low]
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        if {[$iterm getNet] ne $tie_net} { set free 0 }
    }
    if {$free} { lappend spares $inst }
}
puts "eco: [llength $spares] free spares"

# The free spare of a function nearest the centre of the pins that its nets
# have so far.
proc take_spare {function signals} {
    set points {}
    foreach signal $signals {
        if {[dict exists $::signals $signal]} {
            lappend points {*}[net_points [dict get $::signals $signal]]
        } elseif {[$::block findBTerm $signal] ne "NULL"} {
            lappend points {*}[net_points [[$::block findBTerm $signal] getNet]]
        }
    }
    if {![llength $points]} { error "eco: no placed pin on $signals" }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set target_x [expr {$sum_x / [llength $points]}]
    set target_y [expr {$sum_y / [llength $points]}]
    set best ""
    foreach inst $::spares {
        if {![string match ${function}x* [[$inst getMaster] getName]]} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no free spare $function left" }
    set ::spares [lsearch -all -inline -not -exact $::spares $best]
    return [list $best $best_distance $target_x $target_y]
}

# MAPPING
# Gates in the patch's order, then the flop.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
set used {}
set record {}
set expected {}
foreach {name function output pins} $eco_gates {
    set gate_signals [list $output]
    foreach {pin_name signal} $pins { lappend gate_signals $signal }
    lassign [take_spare $function $gate_signals] inst distance x y
    $inst setDoNotTouch 0
    foreach {pin_name signal} [concat $pins [list Y $output]] {
        move_pin [pin $inst $pin_name] [signal_net $signal]
        lappend expected $inst $pin_name $signal
    }
    lappend used $inst
    lappend record [format "%-8s %-7s %-16s %-22s %6.1f %6.1f %6.1f" $name $function [$inst getName] \
        [[$inst getMaster] getName] $x $y $distance]
}

set flop_name [dict get $eco_flop name]
set data [dict get $eco_flop data]
set output [dict get $eco_flop output]
lassign [take_spare SDFH [list $data $output]] flop distance x y
move_pin [pin $flop D] [signal_net $data]

# The flop's QN is already on a scan chain. A new signal takes over that net,
# an existing one takes its pins.
set chain_net [[pin $flop QN] getNet]
if {$chain_net eq "NULL"} {
    move_pin [pin $flop QN] [signal_net $output]
} elseif {[dict exists $signals $output] || [$block findBTerm $output] ne "NULL"} {
    if {[llength [$chain_net getBTerms]]} { error "eco: [$chain_net getName] reaches a port" }
    set net [signal_net $output]
    foreach iterm [$chain_net getITerms] { move_pin $iterm $net }
    dict unset touched [$chain_net getName]
    odb::dbNet_destroy $chain_net
} else {
    dict set signals $output $chain_net
    touch $chain_net
}
lappend used $flop
lappend expected $flop D $data $flop QN $output
lappend record [format "%-8s %-7s %-16s %-22s %6.1f %6.1f %6.1f" $flop_name SDFH [$flop getName] \
    [[$flop getMaster] getName] $x $y $distance]

# Flop clock
# The spare hangs on the leaf of its nearest register. Where that is not the
# reference register's clock, it moves to the nearest leaf that is.
set reference [$block findInst [dict get $eco_flop clock]]
if {$reference eq "NULL"} { error "eco: clock reference [dict get $eco_flop clock] names no instance" }
set wanted [clock_source [[pin $reference CLK] getNet]]
set clock_net [[pin $flop CLK] getNet]
set clock_note "kept on [$clock_net getName]"
if {[clock_source $clock_net] ne $wanted} {
    lassign [centre $flop] flop_x flop_y
    set best ""
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set net [[pin $inst CLK] getNet]
        if {$net eq "NULL"} continue
        lassign [centre $inst] sink_x sink_y
        set sink_distance [expr {abs($sink_x - $flop_x) + abs($sink_y - $flop_y)}]
        if {$best ne "" && $sink_distance >= $best_distance} continue
        if {[clock_source $net] ne $wanted} continue
        set best $net
        set best_distance $sink_distance
    }
    if {$best eq ""} { error "eco: no leaf of $wanted" }
    set clock_note [format "moved from %s to %s, nearest sink %.1f um" [$clock_net getName] [$best getName] $best_distance]
    move_pin [pin $flop CLK] $best
}
puts "eco: flop clock $clock_note, source $wanted"

puts "eco: patch gate and spare, target x y and distance in um"
foreach line $record { puts "eco: $line" }
puts "eco: tie cells released: $released"

# Exactly the used gates lose their flag, and keep it off so that later
# repair may size them. Spare flops never had it.
set freed {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_([0-9]+|tie)$} [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isDoNotTouch]} { lappend freed $inst }
}
if {[lsort $freed] ne [lsort [lrange $used 0 end-1]]} {
    error "eco: spares without dont_touch [lmap inst $freed {$inst getName}], used [lmap inst $used {$inst getName}]"
}

# CONNECTIONS
# Every patch pin must sit on the net that the patch names.
set missing 0
foreach {inst pin_name signal} $expected {
    if {[[pin $inst $pin_name] getNet] ne [dict get $signals $signal]} {
        puts "eco: [$inst getName]/$pin_name is not on $signal"
        incr missing
    }
}
if {$missing} { error "eco: $missing patch pins on the wrong net" }

# ROUTING
# Only the touched nets lose their wires. Cells, fill and every other wire
# stay as they were, though the router may still move neighbours' wires.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
puts "eco: mapped and globally routed in [expr {[clock seconds] - $start}] s"

set handle [open $eco_dir/touched.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
set handle [open $eco_dir/spares.txt w]
puts $handle "# gate function spare master target_x target_y distance_um"
puts $handle [join $record "\n"]
puts $handle "# flop clock $clock_note"
puts $handle "# tie cells released: $released"
close $handle
write_db $eco_dir/patched.odb
