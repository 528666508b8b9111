read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set fault $::env(FAULT)

switch -- $fault {
    wide_grid {
        # Eight more VDD straps on M7, one every 36 um, take the layer over its cap.
        set layer [[ord::get_db_tech] findLayer M7]
        set swire [lindex [[$block findNet VDD] getSWires] 0]
        set core [$block getCoreArea]
        set dbu [$block getDbUnitsPerMicron]
        set width [expr {round(0.544 * $dbu)}]
        for {set strap 1} {$strap <= 8} {incr strap} {
            set x [expr {[$core xMin] + $strap * round(36.0 * $dbu) + round(2.368 * $dbu)}]
            odb::dbSBox_create $swire $layer $x [$core yMin] [expr {$x + $width}] [$core yMax] STRIPE
        }
        puts "corrupt: 8 M7 VDD straps added"
    }
    slvt {
        # Every third logic cell goes to its SLVT twin.
        set swapped 0
        set index 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || ![regexp {^(.*)_(L|R)$} [$master getName] -> base]} continue
            if {[incr index] % 3} continue
            set twin [$db findMaster ${base}_SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped
        }
        puts "corrupt: $swapped cells swapped to SLVT"
    }
    macro_removed {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                puts "corrupt: [$inst getName] removed"
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    default { error "corrupt: unknown fault $fault" }
}
write_db $::env(BAD_DB)
