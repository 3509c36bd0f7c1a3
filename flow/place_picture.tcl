# Writes the outlines of a placed design for flow/place_picture.py, one shape a line in microns:
# KIND x0 y0 x1 y1, with KIND row, cell, spare, used (a spare in use), macro, region or pin. With PICTURE_SPARES set, the
# other cells are left out.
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
set logic [expr {![info exists ::env(PICTURE_SPARES)]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        write_box $out macro [$inst getBBox]
    } elseif {[string match spare_m* [$inst getName]]} {
        # A spare gate or flop whose output reaches another pin is in use; ties always drive their module
        set kind spare
        foreach iterm [expr {[string match TIE* [[$inst getMaster] getName]] ? {} : [$inst getITerms]}] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set kind used
            }
        }
        write_box $out $kind [$inst getBBox]
    } elseif {$logic} {
        write_box $out cell [$inst getBBox]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { write_box $out region $box }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { write_box $out pin [$bterm getBBox] }
}
close $out
