source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl

open_stage 1_synth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / $::dbu}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

# OUTLINE
# The outline was frozen with the RTL. A netlist whose area would no longer
# give the target utilization within the tolerance stops the stage, rather
# than moving the die, the rows, the macros and the pins.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $die_size die_width die_height
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$die_width - $core_margin}]
set core_uy [expr {$die_height - $core_margin}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $derived_dir/make_tracks.tcl

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height [expr {$core_width / $core_height}] [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    error [format "floorplan: the netlist gives %.2f%% utilization in the frozen outline, outside %.0f%% +- %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# KEEP-OUT
# The monitor corner is blocked for placement and on every routing layer, so
# that neither cells, grid, pins nor signal wires reach it.
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
lassign $keepout keepout_lx keepout_ly keepout_ux keepout_uy
create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer \
        [expr {round($keepout_lx * $dbu)}] [expr {round($keepout_ly * $dbu)}] \
        [expr {round($keepout_ux * $dbu)}] [expr {round($keepout_uy * $dbu)}]
}

# Rows that reach into the keep-out are shortened to end one gap short of it,
# so that their rails stay clear of its obstructions.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] <= $keepout_ly || [microns [$box xMax]] <= $keepout_lx} continue
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {int((round(($keepout_lx - $pin_edge_gap) * $dbu) - [lindex $origin 0]) / $spacing)}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# MACROS
# The north row runs west to east from HIST, the south row east to west from
# SUMS. A pair faces its pin channel and abuts the next pair back to back.
# Netlist names keep the escapes of their brackets, which are dropped here.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] $inst }
}
proc macro {name} {
    if {![dict exists $::macros $name]} { error "floorplan: macro $name not found" }
    return [dict get $::macros $name]
}
set north_row [list u_hist_ram.u_macro]
for {set i 0} {$i < 8} {incr i} { lappend north_row g_raw\[$i\].u_raw_ram.u_macro }
lappend north_row g_label\[0\].u_label_ram.u_macro g_label\[1\].u_label_ram.u_macro
set south_row [list u_sums_ram.u_macro u_queue_ram.u_macro]
for {set i 7} {$i >= 0} {incr i -1} { lappend south_row g_sorted\[$i\].u_sorted_ram.u_macro }

if {[lsort [dict keys $macros]] ne [lsort [concat $north_row $south_row]]} {
    error "floorplan: the netlist's macros are not the planned 21: [lsort [dict keys $macros]]"
}

proc place {name x y orient} {
    set inst [macro $name]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    $inst setOrient $orient
    # An MY copy has its origin on the east side of its outline.
    set origin_x [expr {$orient eq "MY" ? $x + $width : $x}]
    $inst setOrigin [expr {round($origin_x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-32s %-3s x %8.3f .. %8.3f  y %8.3f .. %8.3f" $name $orient $x [expr {$x + $width}] $y [expr {$y + $height}]]
    return [expr {$x + $width}]
}

# north row: HIST faces west, then pairs MY and R0
# The row stands one clock strip below the core edge. Its clock pins are at the
# north end of the pin channels, and the strip's rows hold their drivers.
set north_top [expr {$core_uy - $clock_strip}]
set x [expr {$core_lx + $pin_channel}]
set orient R0
foreach name $north_row {
    set inst [macro $name]
    set y [expr {$north_top - [microns [[$inst getMaster] getHeight]]}]
    set x_end [place $name $x $y $orient]
    if {$orient eq "R0"} {
        set orient MY
        set x $x_end
    } else {
        set orient R0
        set x [expr {$x_end + $pin_channel}]
    }
}
set north_tall_ux $x_end

# south row: SUMS at the east end, clear of the keep-out column
set tall_width [microns [[[macro u_sums_ram.u_macro] getMaster] getWidth]]
set x [snap_down [expr {$keepout_lx - $pin_edge_gap - $tall_width}] 0.054]
set orient R0
foreach name $south_row {
    set inst [macro $name]
    set width [microns [[$inst getMaster] getWidth]]
    place $name $x $core_ly $orient
    if {$orient eq "R0"} {
        set orient MY
        set x [expr {$x - $pin_channel - $width}]
    } else {
        set orient R0
        set x [expr {$x - $width}]
    }
}
set queue_lx [microns [[[macro u_queue_ram.u_macro] getBBox] xMin]]
set south_lx [microns [[[macro g_sorted\[0\].u_sorted_ram.u_macro] getBBox] xMin]]
if {$queue_lx < $north_tall_ux} {
    error [format "floorplan: the south 84 um pair starts at %.3f, under the north pair that ends at %.3f" $queue_lx $north_tall_ux]
}
if {$north_tall_ux > $keepout_lx} {
    error [format "floorplan: the north row ends at %.3f, under the keep-out column" $north_tall_ux]
}
if {$south_lx < $core_lx + 4 * $pin_edge_gap} {
    error [format "floorplan: the south row reaches %.3f and leaves no room for the south pins" $south_lx]
}

# ROWS AND TAPS
# Pin channels keep no rows, so they are left to the pins' wiring. Rows shorter
# than two M7 strap pitches are dropped, since their rails could miss a strap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [expr {$pin_channel / 2}] -halo_width_y $macro_halo -row_min_width [expr {2 * $m7_pitch}]

# CLOCK STRIP
# A soft blockage keeps the global placer's logic out of the strip over the
# north row, so that its rows are left to the SRAM clock drivers.
set strip_lx $core_lx
set strip_ly [expr {$north_top + $macro_halo}]
set strip_ux [expr {$north_tall_ux + $pin_channel / 2}]
set strip_uy $core_uy
set strip_blockage [odb::dbBlockage_create $block [expr {round($strip_lx * $dbu)}] [expr {round($strip_ly * $dbu)}] \
    [expr {round($strip_ux * $dbu)}] [expr {round($strip_uy * $dbu)}]]
$strip_blockage setSoft
puts [format "floorplan: clock strip x %.3f .. %.3f  y %.3f .. %.3f" $strip_lx $strip_ux $strip_ly $strip_uy]

# PINS
set south_top [expr {$core_ly + [microns [[[macro g_sorted\[0\].u_sorted_ram.u_macro] getMaster] getHeight]]}]
set north_bottom [microns [[[macro u_hist_ram.u_macro] getBBox] yMin]]
set band_low [expr {$south_top + $pin_edge_gap}]
set band_high [expr {$north_bottom - $pin_edge_gap}]
set east_high [expr {$keepout_ly - $pin_edge_gap}]
set south_high [expr {$south_lx - $pin_edge_gap}]
set south_low [expr {$core_lx + $pin_edge_gap}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}
set west_pins [port_names {rst_n det_valid det_last det_data[*] det_ready}]
set east_pins [port_names {clu_valid clu_last clu_data[*] clu_ready}]
set south_pins [port_names {clk clk_ring rst_ring_n ring_in ring_shift ring_update ring_out scan_en scan_in[*] scan_out[*]}]
set edge_count [llength [concat $west_pins $east_pins $south_pins]]
if {$edge_count != [llength [$block getBTerms]]} {
    error "floorplan: [expr {[llength [$block getBTerms]] - $edge_count}] ports have no edge"
}
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" $band_low $band_high]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.3f-%.3f" $band_low $east_high]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.3f-%.3f" $south_low $south_high]
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_south

save_stage 2_floorplan
