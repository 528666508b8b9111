set checked_db $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Cells first, since the first Liberty read sets the units (ps). The SRAMs have
# a single view, which serves every corner.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $checked_db

# CLOCK-PATH LIMITS
# set_max_transition -clock_path is recorded as the SDC is read, so that the
# limit comes from the constraints themselves.
set ::clock_path_limits {}
rename ::sta::set_max_transition ::sta::checks_set_max_transition
proc ::sta::set_max_transition {args} {
    if {"-clock_path" in $args} { lappend ::clock_path_limits $args }
    uplevel 1 [list ::sta::checks_set_max_transition {*}$args]
}
catch {rename ::set_max_transition ""}
namespace eval :: { namespace import ::sta::set_max_transition }
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through an ICG whose SE is held at 1, which leaves the
# gated branches without a slew in shift mode. SE is held at 0 on the gates
# alone instead, which does not change the slew of the clock they pass.
if {$mode eq "shift"} {
    suppress_message STA 1521
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    if {[llength $gates]} { set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"] }
}

set limits {}
foreach entry $::clock_path_limits {
    set value [lindex $entry 0]
    set edge slew_max
    if {"-rise" in $entry} { set edge slew_max_rise }
    if {"-fall" in $entry} { set edge slew_max_fall }
    foreach object [lindex $entry end] {
        if {[catch {get_name $object} clock_name]} { set clock_name $object }
        dict set limits $clock_name [list $value $edge]
    }
}

# PARASITICS
source $::env(PLATFORM_BUILD)/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set extracted [file rootname $::env(CHECK_RESULT)].spef
    write_spef $extracted
    read_spef $extracted
    set parasitics "extracted from the routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# CLOCK TREE PINS
# From each clock source through buffers, inverters, gates and any other
# combinational cell, down to flop, latch and macro clock pins.
proc tree_pins {source} {
    set pins [list $source]
    set sink_pins {}
    set cell_pins {}
    set pending {}
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set pending [get_nets [[$port getNet] getName]]
    }
    set seen {}
    set widest 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set sinks 0
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
            lappend pins $pin
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF|fakeram)} $master]} {
                lappend sink_pins $pin
                incr sinks
                continue
            }
            if {[string match ICG* $master] && [get_property $pin name] ne "CLK"} continue
            if {[string match ICG* $master]} { incr sinks }
            lappend cell_pins $pin
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend pins $output
                # The tree builder's dummy loads leave their outputs open.
                set out_net [get_nets -quiet -of_objects $output]
                if {$out_net ne "NULL"} { lappend pending {*}$out_net }
            }
        }
        set widest [expr {max($widest, $sinks)}]
    }
    return [list $pins $sink_pins $cell_pins $widest]
}

# SLEWS
set channel [open $::env(CHECK_RESULT) w]
set tree_channel [open [file rootname $::env(CHECK_RESULT)]_tree.tsv w]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set limit [expr {[dict exists $limits $clock_name] ? [lindex [dict get $limits $clock_name] 0] : ""}]
    set edge [expr {[dict exists $limits $clock_name] ? [lindex [dict get $limits $clock_name] 1] : "slew_max"}]
    foreach source [get_property $clock sources] {
        lassign [tree_pins $source] pins sink_pins cell_pins widest
        set worst_sink 0.0
        set worst_sink_pin ""
        set sinks_over 0
        foreach pin $sink_pins {
            set slew [get_property $pin $edge]
            if {$slew eq ""} continue
            if {$slew > $worst_sink} {
                set worst_sink $slew
                set worst_sink_pin [get_full_name $pin]
            }
            if {$slew > $::env(CHECK_SINK_BAR)} { incr sinks_over }
        }
        # Inputs of the tree's own buffers, inverters and gates
        set worst_cell 0.0
        set worst_cell_pin ""
        set cells_over 0
        foreach pin $cell_pins {
            set slew [get_property $pin $edge]
            if {$slew eq ""} continue
            puts $tree_channel [join [list $clock_name [get_full_name $pin] [format %.1f $slew]] "\t"]
            if {$slew > $worst_cell} {
                set worst_cell $slew
                set worst_cell_pin [get_full_name $pin]
            }
            if {$slew > $::env(CHECK_TREE_BAR)} { incr cells_over }
        }

        set worst 0.0
        set worst_pin ""
        set over 0
        set unknown 0
        foreach pin $pins {
            set slew [get_property $pin $edge]
            if {$slew eq "" || $slew <= 0} {
                incr unknown
                continue
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$limit ne "" && $slew > $limit} { incr over }
        }
        puts $channel [join [list $mode $corner $clock_name [llength $pins] $worst $worst_pin $worst_sink $limit $over $unknown $widest \
            $worst_sink_pin $sinks_over $parasitics [llength $cell_pins] $worst_cell $worst_cell_pin $cells_over] "\t"]
    }
}
close $tree_channel
close $channel
