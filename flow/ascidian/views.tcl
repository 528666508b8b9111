source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/lib/corners.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl

# One corner a session, because with several loaded every timing model takes
# the slow corner's clock-to-output and the fast view hides hold. Each corner
# runs twice: the layout step extracts and writes the layout views, the model
# step writes the timing model from the extracted parasitics.
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
source $platform_dir/liberty_suppressions.tcl
set libs [expr {$corner eq "SS" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] { read_liberty $lib }
read_db $::env(FINAL_DIR)/ascidian.odb
source $derived_dir/setRC.tcl
set spef $views_dir/ascidian_$corner.spef
set model_sdc $views_dir/ascidian_${corner}_model.sdc

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

if {$step eq "layout"} {
    # PARASITICS
    # ASAP7 has one set of extraction rules, so both corners get the same RC.
    # The extraction alone does not annotate the timer, so the SPEF is read back.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef

    # SIGNED-OFF TIMING
    set ::clock_tree_built 1
    read_constraints $::env(ROOT)/constraints/func.sdc
    report_slack "views: $corner func"
    foreach clock {clk clk_ring} {
        puts [format "views: %s mean arrival of %s at its registers %.1f ps" $corner $clock [mean_clock_arrival $clock]]
    }

    # MODEL CONSTRAINTS
    # write_timing_model counts a port's driving cell into its arcs, and the
    # SoC's timer adds its own driver, so the inputs get the slew that the
    # budget's driver gives at each pin instead. The clock ports get no driver.
    # Uncertainty is left to the SoC. Ports are timed from their clock with
    # zero external delay, so that the slack at a pin gives the model's figure.
    set text [read_text $::env(ROOT)/constraints/func.sdc]
    if {![regexp {^(.*?)\n# PORT BUDGETS\n} $text -> text]} { error "views: func.sdc has no PORT BUDGETS section" }
    set drives {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {$name in {VDD VSS scan_en}} continue
        append drives [format "set_input_transition %.1f \[get_ports {%s}\]\n" [get_property $port slew_max] $name]
    }
    set count [regsub -line {^set_driving_cell .* \[all_inputs\]$} $text [string trimright $drives] text]
    if {$count != 1} { error "views: func.sdc has $count set_driving_cell lines on all inputs, expected 1" }
    regsub -all -line {^set_clock_uncertainty .*\n} $text {} text

    # The budget's wire load on the inputs would end up in the model's pin
    # capacitance, where the SoC's own wire takes its place.
    if {[regsub -line {^set_load .* \[all_inputs\]\n} $text {} text] != 1} { error "views: func.sdc has no set_load on all inputs" }
    append text "\n# PORTS\nset_propagated_clock \[all_clocks\]\n"
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in {VDD VSS scan_en}} continue
        set clock [expr {[regexp {^(ring_.*|rst_ring_n|scan_in\[7\]|scan_out\[7\])$} $name] ? "clk_ring" : "clk"}]
        set command [expr {[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
        append text "$command 0 -clock $clock \[get_ports {$name}\]\n"
    }
    append text "# The resets enter their own synchronisers, so hold is not checked on them.\n"
    append text "set_false_path -hold -from \[get_ports {rst_n rst_ring_n}\]\n"
    write_text $model_sdc $text

    # LAYOUT VIEWS
    # Written once, from the slow session.
    if {$corner eq "SS"} {
        write_verilog -remove_cells {FILLER*} $views_dir/ascidian.v
        write_verilog -include_pwr_gnd -remove_cells {FILLER*} $views_dir/ascidian_pg.v
        foreach mode {func shift} { file copy -force $::env(ROOT)/constraints/$mode.sdc $views_dir/$mode.sdc }

        # ABSTRACT
        # The tool obstructs every layer it finds over the whole outline, implants
        # included. Its obstructions are replaced by M1 to M7 over the outline less
        # the monitor keep-out, and each pin is cut out of its layer with one
        # spacing on either side, so that the SoC's router reaches the pin from
        # outside the edge.
        set lef $views_dir/ascidian.lef
        write_abstract_lef -bloat_occupied_layers $lef

        proc subtract {rects hole} {
            lassign $hole hx1 hy1 hx2 hy2
            set pieces {}
            foreach rect $rects {
                lassign $rect x1 y1 x2 y2
                if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
                    lappend pieces $rect
                    continue
                }
                if {$hx1 > $x1} { lappend pieces [list $x1 $y1 $hx1 $y2] }
                if {$hx2 < $x2} { lappend pieces [list $hx2 $y1 $x2 $y2] }
                set mx1 [expr {max($x1, $hx1)}]
                set mx2 [expr {min($x2, $hx2)}]
                if {$hy1 > $y1} { lappend pieces [list $mx1 $y1 $mx2 $hy1] }
                if {$hy2 < $y2} { lappend pieces [list $mx1 $hy2 $mx2 $y2] }
            }
            return $pieces
        }

        set block [ord::get_db_block]
        set die [$block getDieArea]
        set die_width [$die xMax]
        set die_height [$die yMax]
        set keepout [expr {round($keepout_size * [$block getDbUnitsPerMicron])}]
        set outline [list \
            [list 0 0 $die_width [expr {$die_height - $keepout}]] \
            [list 0 [expr {$die_height - $keepout}] [expr {$die_width - $keepout}] $die_height]]

        set metals {M1 M2 M3 M4 M5 M6 M7}
        foreach layer $metals { dict set obstructions $layer $outline }
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    set spacing [[$box getTechLayer] getSpacing]
                    if {[$box xMin] == 0 || [$box xMax] == $die_width} {
                        set hole [list [$box xMin] [expr {[$box yMin] - $spacing}] [$box xMax] [expr {[$box yMax] + $spacing}]]
                    } else {
                        set hole [list [expr {[$box xMin] - $spacing}] [$box yMin] [expr {[$box xMax] + $spacing}] [$box yMax]]
                    }
                    dict set obstructions $layer [subtract [dict get $obstructions $layer] $hole]
                }
            }
        }

        set units [expr {double([$block getDbUnitsPerMicron])}]
        set section "  OBS\n"
        foreach layer $metals {
            append section "    LAYER $layer ;\n"
            foreach rect [dict get $obstructions $layer] {
                append section "     RECT [join [lmap value $rect { format %.3f [expr {$value / $units}] }] { }] ;\n"
            }
        }
        append section "  END\n"
        set text [read_text $lef]
        if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$section" text] != 1} { error "views: no OBS section in $lef" }
        write_text $lef $text
        puts "views: $lef obstructs [join $metals {, }] outside the [format %.0f $keepout_size] um keep-out"
    }
} else {
    # TIMING MODEL
    read_spef $spef
    read_constraints $model_sdc

    # FIGURES FROM FULL STA
    # write_timing_model leaves out the derates, and its output tables miss the
    # resistance of long output wires (1.3 ps a fF on scan_out[6] at SS, where
    # full STA gives 4.7). So it gives only the structure of the model, and
    # every figure comes from full STA of this session: setup and hold at each
    # input pin, and the late and early clock-to-output and slew of each
    # output over a load index. The early figures go into a second library,
    # which the SoC reads for hold. All are taken before write_timing_model,
    # which leaves the loads changed.
    proc worst {args} {
        set ends [find_timing_paths {*}$args]
        if {![llength $ends]} { return "" }
        return [lindex $ends 0]
    }

    # find_timing_paths does not split a through pin by its transition, so an
    # input's worst path over both transitions gives its rise and fall figures.
    set figures {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        set late [worst -through $port -path_delay max]
        if {$late ne ""} {
            set period [sta::time_sta_ui [[$late target_clk] period]]
            set setup [expr {$period - [sta::time_sta_ui [$late slack]]}]
            foreach rf {rise fall} { dict set figures $name setup_rising $rf $setup }
        }
        set early [worst -through $port -path_delay min]
        if {$early ne ""} {
            set hold [expr {-[sta::time_sta_ui [$early slack]]}]
            foreach rf {rise fall} { dict set figures $name hold_rising $rf $hold }
        }
    }

    regexp -line {^set_load ([\d.]+) \[all_outputs\]} [read_text $model_sdc] -> budget_load
    # A new load on a port does not reach the reduced parasitics of its
    # driver, so the SPEF is read again after each one. The index starts at
    # the budget's load.
    set loads [lsort -real -unique [list $budget_load 10 20 40 80]]   ;# fF
    foreach load $loads {
        set_load $load [all_outputs]
        read_spef $spef
        foreach port [all_outputs] {
            set name [get_full_name $port]
            foreach rf {rise fall} {
                foreach {side min_max} {late max early min} {
                    set end [worst -${rf}_to $port -path_delay $min_max]
                    if {$end eq ""} continue
                    dict set figures $name $side $rf delay $load [sta::time_sta_ui [$end data_arrival_time]]
                    dict set figures $name $side $rf slew $load [get_property $port slew_${min_max}_$rf]
                }
            }
        }
    }
    set_load $budget_load [all_outputs]
    read_spef $spef

    set model $views_dir/ascidian_$corner.lib
    write_timing_model -library_name ascidian_$corner -cell_name ascidian $model

    # Rewrites the tool's model with the figures of one side (late or early).
    # Output pins lose their capacitance, so that the tables are looked up at
    # the SoC's load alone, as they were measured.
    proc fit {text side library} {
        upvar figures figures loads loads
        set out {}
        set pin ""
        set type ""
        set table ""
        set direction ""
        set missing {}
        foreach line [split $text "\n"] {
            if {[regexp {^library\s*\(} $line]} { set line "library ($library) \{" }
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set type "" }
            regexp {^\s*direction\s*:\s*(\w+)} $line -> direction
            if {$direction eq "output" && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
                set line "${indent}capacitance : 0.0000;"
            }
            regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
            regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
            set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
            set kind [expr {[string match cell_* $table] ? "delay" : "slew"}]
            if {$type eq "rising_edge" && [regexp {^(\s*)index_1\(} $line -> indent]} {
                set line "${indent}index_1(\"[join [lmap load $loads { format %.5f $load }] {, }]\");"
            }
            if {[regexp {^(\s*)values\(} $line -> indent]} {
                if {$type in {setup_rising hold_rising}} {
                    if {[dict exists $figures $pin $type $rf]} {
                        set line [format {%svalues("%.5f");} $indent [dict get $figures $pin $type $rf]]
                    } else {
                        lappend missing "$pin $type $rf"
                    }
                } elseif {$type eq "rising_edge"} {
                    if {[dict exists $figures $pin $side $rf $kind]} {
                        set values [dict get $figures $pin $side $rf $kind]
                        set line "${indent}values(\"[join [lmap load $loads { format %.5f [dict get $values $load] }] {,}]\");"
                    } else {
                        lappend missing "$pin $side $rf $kind"
                    }
                }
            }
            lappend out $line
        }
        if {[llength $missing]} { error "views: no full STA figure for [llength $missing] arcs, such as [lrange $missing 0 3]" }
        return [join $out "\n"]
    }

    set text [read_text $model]

    # SUPPLY PINS OF THE MODEL
    # The tool writes VDD and VSS as plain inputs. They become supply pins at the
    # corner's voltage, so that the SoC's netlist need not connect them.
    if {![regexp -line {^\s*nom_voltage\s*:\s*([\d.]+)\s*;} $text -> volts]} { error "views: $model has no nom_voltage" }
    set count [regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0);" text]
    foreach {net type} {VDD primary_power VSS primary_ground} {
        incr count [regsub "\n(\\s*)pin\\(\"$net\"\\) \{\n\[^\}\]*\}" $text \
            "\n\\1pg_pin(\"$net\") {\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1}" text]
    }
    if {$count != 3} { error "views: $model has not the expected VDD and VSS pins" }

    write_text $model [fit $text late ascidian_$corner]
    write_text $views_dir/ascidian_${corner}_early.lib [fit $text early ascidian_${corner}_early]
    puts "views: $model and its early library fitted to full STA at [dict size $figures] ports"
}
