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
            if {[$inst isDoNotTouch]} continue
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
    spares {
        # One spare resized, one driving a load, one input moved off its tie
        # and one removed.
        foreach name {spare_3_2 spare_5_0 spare_6_2 spare_7_4} { [$block findInst $name] setDoNotTouch 0 }
        foreach name {spare_6_low spare_7_low} { [$block findNet $name] setDoNotTouch 0 }
        [$block findInst spare_3_2] swapMaster [$db findMaster NAND2x2_ASAP7_75t_L]
        set probe [odb::dbNet_create $block spare_probe]
        [[$block findInst spare_5_0] findITerm Y] connect $probe
        [[$block findInst spare_6_2] findITerm A] connect $probe
        odb::dbInst_destroy [$block findInst spare_7_4]
        puts "corrupt: four spares changed"
    }
    default { error "corrupt: unknown fault $fault" }
}
write_db $::env(BAD_DB)
