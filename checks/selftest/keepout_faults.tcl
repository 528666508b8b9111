read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set corner_x [expr {[$die xMax] - 10 * $dbu}]
set corner_y [expr {[$die yMax] - 10 * $dbu}]

switch $::env(FAULT) {
    wire {
        set encoder [odb::new_dbWireEncoder]
        foreach {name layer offset} {keepout_segment M2 0 keepout_via M4 2 keepout_patch M2 4} {
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            $encoder begin [odb::dbWire_create $net]
            $encoder newPath [$tech findLayer $layer] ROUTED
            set y [expr {$corner_y + $offset * $dbu}]
            switch $name {
                keepout_segment {
                    $encoder addPoint [expr {$corner_x - 15 * $dbu}] $y
                    $encoder addPoint $corner_x $y
                }
                keepout_via {
                    $encoder addPoint $corner_x $y
                    $encoder addTechVia [$tech findVia VIA45]
                }
                keepout_patch {
                    $encoder addPoint [expr {$corner_x - 11 * $dbu}] $y
                    $encoder addRect -9 -9 [expr {2 * $dbu}] 9
                }
            }
            $encoder end
        }
    }
    cell {
        foreach inst [$block getInsts] {
            if {[string match NAND2* [[$inst getMaster] getName]]} {
                $inst setLocation $corner_x $corner_y
                break
            }
        }
    }
}
write_db $::env(BAD_DB)
