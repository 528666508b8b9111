source $::env(ROOT)/flow/lib/platform.tcl

read_libraries
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# A macro turned R180, a cell dropped into the keep-out and off its supply, and
# the clock pin moved to the north edge.
foreach inst [$block getInsts] {
    if {[string match *u_hist_ram* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
    }
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMax] - 10000}] [expr {[$die yMax] - 10000}]
        [$inst findITerm VDD] disconnect
        break
    }
}
foreach pin [[$block findBTerm clk] getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBPin_destroy $pin
    set moved [odb::dbBPin_create [$block findBTerm clk]]
    odb::dbBox_create $moved $layer 20000 [expr {[$die yMax] - 100}] 20100 [$die yMax]
    $moved setPlacementStatus FIRM
}
write_db $::env(BAD_DB)
