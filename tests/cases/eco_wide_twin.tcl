read_db $::env(FXE_CHECK_ODB)
set widened 0
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![string match *_ASAP7_75t_SL [$master getName]]} continue
        $master setWidth [expr {[$master getWidth] + [[$master getSite] getWidth]}]
        incr widened
    }
}
if {!$widened} {
    utl::error FLW 986 "[file tail $::env(FXE_CHECK_ODB)] has no SLVT master"
}

write_db $::env(FXE_BAD_ODB)
puts "Widened $widened SLVT masters by one site in [file tail $::env(FXE_BAD_ODB)]"
