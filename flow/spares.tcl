# SPARE CELLS
# Modules of spare gates on a square grid over the L, placed after global placement so that detailed
# placement legalizes them among the logic. Gate inputs sit on the module's TIEHI net and flop inputs,
# the clock included, on its TIELO net, so no spare is a sink of the tree or part of a chain.

namespace eval fxe_spares {}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set notch_x [expr {([$die xMax] + [$die xMin]) / 2 - $margin}]
set notch_y [expr {([$die yMax] + [$die yMin]) / 2 - $margin}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fxe_spares::core $core
set fxe_spares::row_height $row_height
set fxe_spares::site_width $site_width

# MODULE
# Kind, master and count. The flops are the block's own scan flop.
set module_cells {
    tielo TIELOx1 1
    tiehi TIEHIx1 1
    inv INVx2 2
    nand2 NAND2x1 2
    nor2 NOR2x1 1
    aoi22 AOI22x1 1
    oai22 OAI22x1 1
    xnor2 XNOR2x1 1
    ao22 AO22x1 1
    buf BUFx4f 1
    sdf SDFHx1 2
}

# GRID
# Points at the centres of an even grid over the core box, without those in the notch
set columns $::env(FXE_SPARE_GRID)
set rows $::env(FXE_SPARE_GRID)
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
        if {$x > $notch_x && $y > $notch_y} continue
        lappend points [list $x $y]
    }
}

# MACRO KEEP-OUT
# A point on a macro or its halo moves east or west, whichever is nearer, to the first free spot.
set halo [expr {round(2.5 * $dbu)}]
set module_width [expr {round(8.0 * $dbu)}]
set fxe_spares::module_width $module_width
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set fxe_spares::blocked $blocked

proc spare_blocked {x y width blocked} {
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x + $width > $x0 && $x < $x1 && $y + 1 > $y0 && $y < $y1} { return $box }
    }
    return {}
}

proc spare_free_x {x y width blocked core} {
    set box [spare_blocked $x $y $width $blocked]
    if {$box eq {}} { return $x }
    set candidates {}
    foreach direction {-1 1} {
        set probe $x
        for {set tries 0} {$tries < 8} {incr tries} {
            set box [spare_blocked $probe $y $width $blocked]
            if {$box eq {}} break
            lassign $box x0 y0 x1 y1
            set probe [expr {$direction < 0 ? $x0 - $width : $x1}]
        }
        if {$box eq {} && $probe >= [$core xMin] && $probe + $width <= [$core xMax]} {
            lappend candidates [list [expr {abs($probe - $x)}] $probe]
        }
    }
    if {![llength $candidates]} {
        utl::error FLW 964 "No free spot for a spare module near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
    }
    return [lindex [lsort -integer -index 0 $candidates] 0 1]
}

proc spare_spot {x y} {
    namespace upvar fxe_spares core core row_height row_height site_width site_width module_width module_width \
        blocked blocked
    set x [expr {$x - $module_width / 2}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2 * $row_height)}]
    set x [spare_free_x $x $y $module_width $blocked $core]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    return [list $x $y]
}

set spots [lmap point $points { spare_spot {*}$point }]

# FILL
# Modules moved off the macros leave holes in the grid's reach. The point of the rows farthest from any
# module, on a 1 um grid over the L, gets a module at the nearest free spot until none is beyond the reach,
# which leaves 3 um of the 30 um for legalization. Points over a macro or its 2 um halo hold no row.
set reach [expr {round($::env(FXE_SPARE_REACH) * $dbu)}]
set sample [expr {round(1.0 * $dbu)}]
set rowless {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend rowless [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
        [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
}
set samples {}
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $sample} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $sample} {
        if {$x > $notch_x && $y > $notch_y} continue
        set free 1
        foreach box $rowless {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set free 0 }
        }
        if {$free} { lappend samples $x $y }
    }
}
set fxe_spares::samples $samples
set fxe_spares::nearest [lrepeat [expr {[llength $samples] / 2}] 1e12]
proc spare_update {spot} {
    namespace upvar fxe_spares samples samples nearest nearest module_width module_width row_height row_height
    lassign $spot module_x module_y
    set centre_x [expr {$module_x + $module_width / 4}]
    set centre_y [expr {$module_y + $row_height}]
    set index 0
    foreach {x y} $samples {
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < [lindex $nearest $index]} { lset nearest $index $distance }
        incr index
    }
}
foreach spot $spots {
    spare_update $spot
}
set filled 0
while {1} {
    set nearest $fxe_spares::nearest
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $reach} break
    set at [lsearch -exact -real $nearest $worst]
    set x [lindex $samples [expr {2 * $at}]]
    set y [lindex $samples [expr {2 * $at + 1}]]
    set spot [spare_spot [expr {$x + $module_width / 4}] [expr {$y - $row_height}]]
    spare_update $spot
    set nearest $fxe_spares::nearest
    if {[lindex $nearest $at] >= $worst || $filled >= 40} {
        utl::error FLW 967 "A module near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) leaves it [expr {[lindex $nearest $at] / double($dbu)}] um from the nearest"
    }
    lappend spots $spot
    incr filled
}
utl::info FLW 968 "[llength $points] modules on the grid and $filled to fill the macros' holes, none farther than [expr {[tcl::mathfunc::max {*}$fxe_spares::nearest] / double($dbu)}] um"

# INSERTION
set index 0
set added 0
set untouchable {}
foreach spot $spots {
    lassign $spot x y
    set prefix [format spare_m%02d $index]

    set nets [dict create]
    foreach level {lo hi} {
        dict set nets $level [odb::dbNet_create $block ${prefix}_tie$level]
    }

    set cursor $x
    set line 0
    foreach {kind base count} $module_cells {
        set master [$db findMaster ${base}_ASAP7_75t_L]
        if {$master eq "NULL"} {
            utl::error FLW 965 "No master ${base}_ASAP7_75t_L for the spare modules"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
                if {$kind in {tielo tiehi}} {
                    if {[$iterm isOutputSignal]} { $iterm connect [dict get $nets [string range $kind 3 end]] }
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect [dict get $nets [expr {$kind eq "sdf" ? "lo" : "hi"}]]
                }
            }

            # Two rows of about 4 um
            if {$cursor + [$master getWidth] > $x + $module_width / 2} {
                set cursor $x
                incr line
            }
            $inst setLocation $cursor [expr {$y + $line * $row_height}]
            $inst setOrient [expr {(($y - [$core yMin]) / $row_height + $line) % 2 ? "MX" : "R0"}]
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + [$master getWidth]}]

            if {$kind ne "sdf"} { lappend untouchable $inst }
            incr added
        }
    }
    dict for {level net} $nets { $net setDoNotTouch 1 }
    incr index
}

# DONT TOUCH
# After the supply pins are joined, since global_connect skips a dont_touch cell. A dont_touch flop stops
# the tree builder, so only gates and ties keep theirs.
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}
utl::info FLW 966 "Added $added spare cells in $index modules at a pitch of [format %.2f [expr {$step_x / $dbu}]] um"
