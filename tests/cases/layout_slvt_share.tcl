read_db $::env(FXE_CHECK_ODB)
set block [ord::get_db_block]

# Logic cells go to their SLVT twins until the share is 5 points over the limit
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[$inst isDoNotTouch]} continue
    lappend logic $inst
}
set wanted [expr {int(ceil([llength $logic] * ($::env(SLVT_LIMIT_PCT) + 5) / 100.0))}]
set swapped 0
foreach inst $logic {
    if {$swapped >= $wanted} break
    set name [[$inst getMaster] getName]
    if {[string match *_SL $name]} {
        incr swapped
        continue
    }
    set twin [[ord::get_db] findMaster [regsub {_[A-Z]+$} $name _SL]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
if {$swapped < $wanted} {
    utl::error FLW 974 "Only $swapped of $wanted cells have an SLVT twin in [file tail $::env(FXE_CHECK_ODB)]"
}

write_db $::env(FXE_BAD_ODB)
puts "$swapped of [llength $logic] logic cells are SLVT in [file tail $::env(FXE_BAD_ODB)]"
