set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final/ascidian.odb"}]
set limit 0.28

if {![file exists $checked_db]} {
    puts "check-slvt: FAIL $checked_db is missing (not built yet)"
    exit 1
}
read_db $checked_db
set block [ord::get_db_block]

# SHARE OF INSTANCES
# Standard cells are counted without fill, decap and taps, which carry no
# logic and would only dilute the share. Macros have no threshold flavour.
set cells 0
set slvt 0
set all 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr all
    if {[string match BLOCK* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP} \
            || [string match ENDCAP* [$master getType]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} {
    puts "check-slvt: FAIL no standard cells in $checked_db"
    exit 1
}

set share [expr {double($slvt) / $cells}]
set line [format "SLVT %.1f%% (%d) of %d standard cells without fill, decap or tap, %.1f%% of all %d instances, limit %.0f%%, in %s" \
    [expr {100 * $share}] $slvt $cells [expr {100.0 * $slvt / $all}] $all [expr {100 * $limit}] $checked_db]
if {$share > $limit} {
    puts "check-slvt: FAIL $line"
    exit 1
}
puts "check-slvt: PASS $line"
