# Usage: tclsh flow/setup.tcl PLATFORM_DIR OUT_DIR

lassign $argv platform_dir out_dir
file mkdir $out_dir

set removed_layers {V7 M8 V8 M9 V9 Pad}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# TECHNOLOGY LEF
# Layers, vias and via rules are dropped whole when they name a layer above M7.
set lines [split [read_file $platform_dir/lef/asap7_tech_1x_201209.lef] \n]
set kept {}
set block {}
set block_end ""
set dropped {}
foreach line $lines {
    if {$block_end eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)(\s+\S+)*\s*$} $line -> kind name]} {
            set block [list $line]
            set block_end $name
            set block_kind $kind
            continue
        }
        lappend kept $line
        continue
    }
    lappend block $line
    if {![regexp "^\\s*END\\s+$block_end\\s*$" $line]} continue
    set drop 0
    if {$block_kind eq "LAYER" && $block_end in $removed_layers} { set drop 1 }
    foreach entry $block {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $entry -> layer] && $layer in $removed_layers} { set drop 1 }
    }
    if {$drop} {
        lappend dropped "$block_kind $block_end"
    } else {
        lappend kept {*}$block
    }
    set block_end ""
}
if {$block_end ne ""} { error "unterminated $block_kind $block_end in the technology LEF" }
write_file $out_dir/asap7_tech_1x_201209_m7.lef [join $kept \n]
puts "setup: dropped [join $dropped {, }]"

# ROUTING TRACKS
set tracks {}
foreach line [split [read_file $platform_dir/openRoad/make_tracks.tcl] \n] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed_layers} continue
    lappend tracks $line
}
write_file $out_dir/make_tracks.tcl [join $tracks \n]

# LAYER RC
set rc {}
foreach line [split [read_file $platform_dir/setRC.tcl] \n] {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind layer] && $layer in $removed_layers} continue
    lappend rc $line
}
write_file $out_dir/setRC.tcl [join $rc \n]
