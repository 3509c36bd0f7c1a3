# MACRO PLACEMENT
# Line-buffer banks stand in the two arms of the L, in facing pairs around pin channels, with their
# read data toward the elbow: banks 0 to 3 (even lines) fill the northwest arm under its top edge,
# banks 4 to 7 (odd lines) fill the southeast arm on its bottom edge. Each group spans its arm from
# edge to edge, so no row beside a macro is narrower than a channel. The two grid macros face each
# other in the west part of the southwest quarter.

global dbu core_left core_bottom core_top site_width row_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set margin [expr {$core_left - double([$die xMin]) / $dbu}]
set notch_x [expr {double([$die xMax] + [$die xMin]) / 2 / $dbu - $margin}]
set notch_y [expr {double([$die yMax] + [$die yMin]) / 2 / $dbu - $margin}]

proc macros_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# The lower left corner goes on the site grid at or right of x, and on the row nearest to y, inside
# the core, where the macro's signal pins fall on the M4 tracks.
proc place_on_grid {inst x y orientation} {
    global core_left core_bottom core_top site_width row_height dbu
    set block [ord::get_db_block]
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} break
    }
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$orientation in {MX R180}} {
        set pin_y [expr {[$master getHeight] - $pin_y}]
    }
    lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_step

    set x [snap_up $x $core_left $site_width]
    set row_step [expr {round($row_height * $dbu)}]
    set lowest [expr {round($core_bottom * $dbu)}]
    set highest [expr {round($core_top * $dbu) - [$master getHeight]}]
    set nearest [expr {round([snap_down $y $core_bottom $row_height] * $dbu)}]
    set bottom ""
    for {set step 0} {$bottom eq "" && $step < 16} {incr step} {
        foreach candidate [list [expr {$nearest - $step * $row_step}] [expr {$nearest + $step * $row_step}]] {
            if {$candidate >= $lowest && $candidate <= $highest && ($candidate + $pin_y - $track_origin) % $track_step == 0} {
                set bottom $candidate
                break
            }
        }
    }
    if {$bottom eq ""} {
        utl::error FLW 931 "No row near $y puts the pins of [$inst getName] on the M4 tracks"
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr {double($bottom) / $dbu}]] \
        -orientation $orientation -exact
}

# Places a group of macros in a row from left to right, each with its orientation. A gap of
# channel follows every macro whose pins face east, so each facing pair encloses one channel.
proc place_group {macros orientations left bottom channel} {
    global dbu
    set x $left
    foreach inst $macros orientation $orientations {
        place_on_grid $inst $x $bottom $orientation
        set x [expr {double([[$inst getBBox] xMax]) / $dbu}]
        if {$orientation in {MY R180}} {
            set x [expr {$x + $channel}]
        }
    }
}

set banks [macros_named *u_lb_bank*]
set grid_macros [macros_named *u_grid_ram*]
if {[llength $banks] != 8 || [llength $grid_macros] != 2} {
    utl::error FLW 930 "Expected 8 line-buffer banks and 2 grid macros, found [llength $banks] and [llength $grid_macros]"
}
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]

# NORTHWEST ARM
# R0 has its pins on the west edge and MY on the east edge, both with read data at the bottom
set arm_width [expr {$notch_x - $core_left}]
set channel [snap_down [expr {($arm_width - 4 * $bank_width) / 2 - 4 * $site_width}] 0 $site_width]
place_group [lrange $banks 0 3] {MY R0 MY R0} $core_left [expr {$core_top - $bank_height}] $channel

# SOUTHEAST ARM
# R180 has its pins on the east edge and MX on the west edge, both with read data at the top
set arm_width [expr {$core_right - $notch_x}]
set channel [snap_down [expr {($arm_width - 4 * $bank_width) / 2 - 4 * $site_width}] 0 $site_width]
place_group [lrange $banks 4 7] {R180 MX R180 MX} $notch_x $core_bottom $channel

# GRID MACROS
# 18 um of rows to the west of the pair and a channel of 20 um between its pin edges
set grid_height [expr {double([[[lindex $grid_macros 0] getMaster] getHeight]) / $dbu}]
place_group $grid_macros {MY R0} [expr {$core_left + 18}] [expr {$notch_y / 2 - $grid_height / 2}] 20

foreach inst [concat $banks $grid_macros] {
    $inst setPlacementStatus FIRM
}

# CROSSBAR REGION
# Where the 960 read bits land: stage 1 of the even lines in the band under banks 0 to 3, stage 1 of
# the odd lines in the band over banks 4 to 7 (where their read data leaves) and west of them, and the
# elbow at the inner corner. A later track report finds it by the name crossbar. It constrains no placement.
set even_bottom [expr {double([[[lindex $banks 0] getBBox] yMin]) / $dbu}]
set odd_top [expr {double([[[lindex $banks 4] getBBox] yMax]) / $dbu}]
set elbow 45
set region [odb::dbRegion_create $block crossbar]
$region setRegionType SUGGESTED
foreach {x0 y0 x1 y1} [list \
    $core_left $notch_y $notch_x $even_bottom \
    [expr {$notch_x - $elbow}] [expr {$notch_y - $elbow}] $notch_x $notch_y \
    $notch_x $odd_top $core_right $notch_y] {
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
