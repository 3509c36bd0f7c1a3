read_db $::env(FXE_CHECK_ODB)
set block [ord::get_db_block]

# Middle of the arm under the notch, whose corner is the outline's one vertex inside the die's box
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set corner {}
for {set index 0} {$index < [odb::Points_size $points]} {incr index} {
    set point [odb::Points_get $points $index]
    set x [$point getX]
    set y [$point getY]
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set corner [list $x $y]
    }
}
if {![llength $corner]} {
    utl::error FLW 959 "[file tail $::env(FXE_CHECK_ODB)] has no notch in its outline"
}
lassign $corner corner_x corner_y
set middle_x [expr {($corner_x + [$die xMax]) / 2.0}]
set middle_y [expr {([$die yMin] + $corner_y) / 2.0}]

# The module nearest to it goes, and with it every module that has a cell within 31 um, the check's limit
# and its grid step. On a square grid the neighbours of one removed module are still a pitch away, so the
# hole must be wider than one module to exceed the limit.
set reach [expr {31 * [$block getDbUnitsPerMicron]}]
set modules [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_m[0-9]{2})_} [$inst getName] -> module]} { dict lappend modules $module $inst }
}
set chosen {}
set nearest Inf
set nearest_module ""
dict for {module cells} $modules {
    set sum_x 0.0
    set sum_y 0.0
    set close 0
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {abs($x - $middle_x) + abs($y - $middle_y) <= $reach} { set close 1 }
    }
    set distance [expr {abs($sum_x / [llength $cells] - $middle_x) + abs($sum_y / [llength $cells] - $middle_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set nearest_module $module
    }
    if {$close} { lappend chosen $module }
}
if {$nearest_module eq ""} {
    utl::error FLW 963 "[file tail $::env(FXE_CHECK_ODB)] has no spare module"
}
if {$nearest_module ni $chosen} { lappend chosen $nearest_module }
set removed {}
foreach module $chosen { lappend removed {*}[dict get $modules $module] }

# Their cells, then the nets that they leave without pins. The database refuses to disconnect a pin
# of a dont_touch cell or net, or to destroy such a cell, so both lose the flag first.
set nets [dict create]
foreach inst $removed {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        [$iterm getNet] setDoNotTouch 0
        dict set nets [[$iterm getNet] getName] 1
    }
}
foreach inst $removed {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && [$net getSigType] eq "SIGNAL"} {
        odb::dbNet_destroy $net
    }
}

write_db $::env(FXE_BAD_ODB)
puts [format "Removed the %d cells of %s, within 31 um of the arm's middle at (%.1f, %.1f) or nearest to it, in %s" \
    [llength $removed] [join [lsort $chosen] {, }] [expr {$middle_x / [$block getDbUnitsPerMicron]}] \
    [expr {$middle_y / [$block getDbUnitsPerMicron]}] [file tail $::env(FXE_BAD_ODB)]]
