# Writes the outlines of a placed design for flow/place_picture.py, one shape a line in microns:
# KIND x0 y0 x1 y1, with KIND die, cell, macro, region or pin.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_SHAPES) w]

proc write_box {out kind box} {
    global dbu
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

foreach row [$block getRows] {
    write_box $out row [$row getBBox]
}
foreach inst [$block getInsts] {
    write_box $out [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$inst getBBox]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { write_box $out region $box }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { write_box $out pin [$bterm getBBox] }
}
close $out
