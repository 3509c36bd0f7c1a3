set database $::env(FXE_CHECK_ODB)
set misses 0
set items 0

proc item {name passed figure} {
    global misses items
    incr items
    if {!$passed} { incr misses }
    puts [format "%-4s  %-26s %s" [expr {$passed ? "ok" : "MISS"}] $name $figure]
}

puts "check_spares [file tail $database]"
if {![file isfile $database]} {
    item "database" 0 "$database does not exist"
    puts "check_spares: $items items, $misses missed"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc cell_class {master} {
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} { return macro }
    if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} { return tap }
    if {[string match DECAP* $name]} { return decap }
    if {$type eq "CORE_SPACER" || [string match FILLER* $name]} { return fill }
    if {$type eq "CORE_ANTENNACELL" || [string match ENDCAP* $type]} { return end }
    return logic
}

proc role {master} {
    set name [$master getName]
    if {[string match TIEHI* $name]} { return tiehi }
    if {[string match TIELO* $name]} { return tielo }
    if {[$master isSequential]} { return flop }
    return gate
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} continue
        lappend pins $iterm
    }
    return $pins
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc counted {count noun} {
    return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

proc summary {faults} {
    set text [join [lrange $faults 0 2] "; "]
    if {[llength $faults] > 3} { append text "; and [expr {[llength $faults] - 3}] more" }
    return $text
}

# Each item runs on its own, so one that cannot be read misses and the others still report. An item may
# end early with return, which is not an error.
proc check {name script} {
    global spares
    if {![llength $spares]} {
        item $name 0 "no spare cells to check"
    } elseif {[catch {uplevel #0 $script} error] == 1} {
        item $name 0 "could not be read: $error"
    }
}

# SPARE CELLS
# A spare is named spare_mNN_KIND_INDEX, and its module is the spare_mNN_ prefix
set spares {}
set strays {}
set logic 0
set placed_spares 0
set modules [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] eq "logic" && [$inst isPlaced]} { incr logic }
    set name [$inst getName]
    if {![string match spare_m* $name]} continue
    if {![regexp {^(spare_m[0-9]{2})_} $name -> module]} {
        lappend strays $name
        continue
    }
    lappend spares $inst
    if {[$inst isPlaced]} { incr placed_spares }
    dict lappend modules $module $inst
    set module_of($name) $module
    set role_of($name) [role $master]
    set kind_of($name) [$master getName]
    set function_of($name) [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] ""]
}

# Kinds are counted by master. A module is complete when it has every cell function, whatever its
# threshold voltage, which has an item of its own.
if {[catch {
    set kinds [dict create]
    set functions [dict create]
    foreach module [dict keys $modules] {
        foreach inst [dict get $modules $module] {
            dict incr mix($module) $kind_of([$inst getName])
            dict set present($module) $function_of([$inst getName]) 1
            dict set functions $function_of([$inst getName]) 1
        }
        foreach kind [dict keys $mix($module)] {
            dict lappend kinds $kind [dict get $mix($module) $kind]
        }
    }
    set lacking {}
    foreach module [lsort [dict keys $modules]] {
        set absent {}
        foreach function [lsort [dict keys $functions]] {
            if {![dict exists $present($module) $function]} { lappend absent $function }
        }
        if {[llength $absent]} { lappend lacking "$module lacks [join $absent {, }]" }
    }
    set share [expr {$logic ? 100.0 * $placed_spares / $logic : 0.0}]
    if {![llength $spares]} {
        set figure "no instance named spare_mNN_ among $logic placed logic cells"
    } else {
        set figure [format "%d in %d modules, %d placed, %.2f%% of %d placed logic cells" \
            [llength $spares] [dict size $modules] $placed_spares $share $logic]
    }
    if {[llength $strays]} {
        append figure ", [llength $strays] named spare_m without a two-digit module: [summary $strays]"
    }
    if {[llength $lacking]} {
        append figure ", a kind missing in [llength $lacking] of them: [summary $lacking]"
    } elseif {[llength $spares]} {
        append figure ", every module has every kind"
    }
    item "spare cells" [expr {[llength $spares] && ![llength $strays] && ![llength $lacking]}] $figure

    if {[llength $spares]} {
        puts [format "      %-24s %6s %8s %11s" kind cells modules "per module"]
        foreach kind [lsort [dict keys $kinds]] {
            set counts [lsort -integer -unique [dict get $kinds $kind]]
            set total 0
            foreach count [dict get $kinds $kind] { incr total $count }
            set range [expr {[llength $counts] > 1 ? "[lindex $counts 0] to [lindex $counts end]" : $counts}]
            puts [format "      %-24s %6d %8d %11s" $kind $total [llength [dict get $kinds $kind]] $range]
        }
    }
} error]} {
    item "spare cells" 0 "could not be read: $error"
}

# Tie cells by module and polarity, and the nets they drive
foreach inst $spares {
    set name [$inst getName]
    if {$role_of($name) ni {tiehi tielo}} continue
    lappend ties($module_of($name),$role_of($name)) $name
    foreach iterm [signal_pins $inst OUTPUT] {
        if {[$iterm getNet] ne "NULL"} { set tie_net([[$iterm getNet] getName]) $module_of($name) }
    }
}

# USED AND FREE
# A metal-only change uses a spare when the spare's output has a reader and at least one of its inputs
# comes from outside the module's ties. A spare that drives logic from its ties alone stays free and
# fails the free spares' items.
proc readers {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach other [$net getITerms] {
        if {[pin_name $other] ne [pin_name $iterm]} { lappend found $other }
    }
    foreach port [$net getBTerms] { lappend found "port [$port getName]" }
    return $found
}

set free_spares {}
set used_spares {}
foreach inst $spares {
    set name [$inst getName]
    set driven 0
    set fed 0
    if {$role_of($name) ni {tiehi tielo}} {
        foreach iterm [signal_pins $inst OUTPUT] {
            if {[llength [readers $iterm]]} { set driven 1 }
        }
        foreach iterm [signal_pins $inst INPUT] {
            if {[$iterm getNet] ne "NULL" && ![info exists tie_net([[$iterm getNet] getName])]} { set fed 1 }
        }
    }
    if {$driven && $fed} {
        lappend used_spares $inst
    } else {
        lappend free_spares $inst
    }
}

# USED SPARES
# Count by kind and module. Each used flop is clocked, has the scan enable of functional flops, and sits
# in a chain: its scan input comes from a flop and its output feeds the next flop's scan input.
check "used spares" {
    set faults {}
    set counts [dict create]
    foreach inst $used_spares {
        set name [$inst getName]
        dict lappend counts $function_of($name) $module_of($name)
        foreach iterm [signal_pins $inst INPUT] {
            if {[$iterm getNet] eq "NULL"} { lappend faults "[pin_name $iterm] is open" }
        }
        if {$role_of($name) ne "flop"} continue
        set nets [dict create]
        foreach pin {CLK SE SI QN} {
            set iterm [$inst findITerm $pin]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            if {$net eq "NULL" || [info exists tie_net([$net getName])]} {
                lappend faults "$name/$pin is [expr {$net eq "NULL" ? "open" : "on a tie"}]"
                continue
            }
            dict set nets $pin $net
        }
        if {[dict size $nets] < 4} continue
        set functional 0
        foreach other [[dict get $nets SE] getITerms] {
            if {[[$other getMTerm] getName] eq "SE" && ![info exists module_of([[$other getInst] getName])]} { incr functional }
        }
        if {!$functional} { lappend faults "$name/SE is on no functional flop's scan enable" }
        set source NULL
        foreach other [[dict get $nets SI] getITerms] {
            if {[$other isOutputSignal]} { set source [$other getInst] }
        }
        if {$source eq "NULL" || ![[$source getMaster] isSequential]} {
            lappend faults "$name/SI comes from no flop"
        }
        set next 0
        foreach other [readers [$inst findITerm QN]] {
            if {![string match "port *" $other] && [[$other getMTerm] getName] eq "SI"} { incr next }
        }
        if {$next != 1} { lappend faults "$name/QN feeds $next scan inputs, not one" }
    }
    set figure [expr {[llength $used_spares] ? "[llength $used_spares] used, [llength $free_spares] free" : "no spare is used"}]
    dict for {function homes} $counts {
        append figure ", $function [llength $homes] ([join [lsort -unique $homes] { }])"
    }
    item "used spares" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? "[counted [llength $faults] fault]: [summary $faults]" : $figure}]
}

# INPUTS ON TIES
# Gate inputs go to the module's TIEHI, flop inputs to its TIELO
check "inputs on ties" {
    set faults {}
    set pins 0
    foreach inst $free_spares {
        set name [$inst getName]
        set module $module_of($name)
        set polarity [expr {$role_of($name) eq "flop" ? "tielo" : "tiehi"}]
        set wanted [expr {[info exists ties($module,$polarity)] ? $ties($module,$polarity) : {}}]
        foreach iterm [signal_pins $inst INPUT] {
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[pin_name $iterm] is open"
                continue
            }
            set sources {}
            foreach other [$net getITerms] {
                if {[[$other getMTerm] getIoType] in {OUTPUT INOUT}} { lappend sources [[$other getInst] getName] }
            }
            foreach port [$net getBTerms] { lappend sources "port [$port getName]" }
            if {[llength $sources] != 1 || [lindex $sources 0] ni $wanted} {
                set from [expr {[llength $sources] ? [join $sources {, }] : "nothing"}]
                lappend faults "[pin_name $iterm] is on [$net getName], driven by $from, not by the module's [string toupper $polarity]"
            }
        }
    }
    item "inputs on ties" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? "[llength $faults] of $pins input pins: [summary $faults]"
            : "$pins input pins, each on its module's tie (gates TIEHI, flops TIELO)"}]
}

# OUTPUTS UNREAD
check "outputs unread" {
    set faults {}
    set open 0
    set unloaded 0
    foreach inst $free_spares {
        if {$role_of([$inst getName]) in {tiehi tielo}} continue
        foreach iterm [signal_pins $inst OUTPUT] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                incr open
                continue
            }
            set readers {}
            foreach other [$net getITerms] {
                if {[pin_name $other] ne [pin_name $iterm]} { lappend readers [pin_name $other] }
            }
            foreach port [$net getBTerms] { lappend readers "port [$port getName]" }
            if {[llength $readers]} {
                lappend faults "[pin_name $iterm] drives [join [lrange $readers 0 2] {, }] on [$net getName]"
            } else {
                incr unloaded
            }
        }
    }
    set loads 0
    foreach net_name [array names tie_net] {
        set net [$block findNet $net_name]
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[info exists role_of($name)] && $role_of($name) in {tiehi tielo}} continue
            if {![info exists module_of($name)] || $module_of($name) ne $tie_net($net_name)} {
                lappend faults "tie net $net_name of $tie_net($net_name) feeds [pin_name $other]"
            } else {
                incr loads
            }
        }
        foreach port [$net getBTerms] { lappend faults "tie net $net_name reaches port [$port getName]" }
    }
    item "outputs unread" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? "[counted [llength $faults] fault]: [summary $faults]"
            : "[expr {$open + $unloaded}] gate and flop outputs unread ($open open, $unloaded on a net without load), [array size tie_net] tie nets feed $loads pins of their own module"}]
}

# CLOCK AND SCAN
# The flops hold their clock, scan enable and scan input on a tie, and no spare net reaches a functional cell
check "clock and scan" {
    set faults {}
    set flops 0
    foreach inst $free_spares {
        set name [$inst getName]
        if {$role_of($name) ne "flop"} continue
        incr flops
        foreach pin {CLK SE SI} {
            set iterm [$inst findITerm $pin]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            if {$net eq "NULL" || ![info exists tie_net([$net getName])]
                || $tie_net([$net getName]) ne $module_of($name)} {
                lappend faults "$name/$pin is not on a tie of $module_of($name)"
            }
        }
    }
    set nets [dict create]
    foreach inst $free_spares {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            dict set nets [[$iterm getNet] getName] 1
        }
    }
    foreach net_name [dict keys $nets] {
        set net [$block findNet $net_name]
        if {[$net getSigType] eq "CLOCK"} { lappend faults "$net_name is a clock net" }
        set others {}
        foreach other [$net getITerms] {
            if {![info exists module_of([[$other getInst] getName])]} { lappend others [pin_name $other] }
        }
        foreach port [$net getBTerms] { lappend others "port [$port getName]" }
        if {[llength $others]} {
            lappend faults "$net_name reaches [counted [llength $others] pin] outside the spares ([join [lrange $others 0 1] {, }])"
        }
    }
    item "clock and scan" [expr {$flops && ![llength $faults]}] \
        [expr {[llength $faults] ? "[counted [llength $faults] fault]: [summary $faults]"
            : !$flops ? "no spare flop"
            : "$flops flops with CLK, SE and SI on their module's tie, [dict size $nets] spare nets reach no other cell or port"}]
}

# DONT_TOUCH
# A dont_touch flop would stop the clock tree step, so only gates and ties carry it
check "dont_touch" {
    set faults {}
    set held 0
    set free 0
    foreach inst $spares {
        set name [$inst getName]
        set wanted [expr {$role_of($name) ne "flop"}]
        if {[$inst isDoNotTouch] != $wanted} {
            lappend faults "$name [expr {$wanted ? "is not dont_touch" : "is dont_touch"}]"
        } elseif {$wanted} {
            incr held
        } else {
            incr free
        }
    }
    item "dont_touch" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? "[counted [llength $faults] spare]: [summary $faults]"
            : "$held gates and ties dont_touch, $free flops not"}]
}

# THRESHOLD VOLTAGE
check "threshold voltage" {
    set faults {}
    foreach inst $spares {
        if {![string match *_L $kind_of([$inst getName])]} {
            lappend faults "[$inst getName] is $kind_of([$inst getName])"
        }
    }
    item "threshold voltage" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? "[counted [llength $faults] spare] not LVT: [summary $faults]"
            : "[llength $spares] of [llength $spares] spares LVT"}]
}

# DISTANCE TO A MODULE
# The core is its box less the notches of the die's outline, each grown by the core margin. Points over a
# macro or its 2 um halo, where no row runs, are reported apart and do not count against the limit.
proc in_outline {x y} {
    global outline
    set inside 0
    set previous [lindex $outline end]
    foreach vertex $outline {
        lassign $previous x0 y0
        lassign $vertex x1 y1
        if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($x1 - $x0) * ($y - $y0) / ($y1 - $y0)} {
            set inside [expr {!$inside}]
        }
        set previous $vertex
    }
    return $inside
}

check "distance to module" {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set margin [expr {[$core xMin] - [$die xMin]}]
    set outline {}
    set points [[$block getDieAreaPolygon] getPoints]
    for {set index 0} {$index < [odb::Points_size $points]} {incr index} {
        set point [odb::Points_get $points $index]
        lappend outline [list [$point getX] [$point getY]]
    }
    if {[lindex $outline 0] eq [lindex $outline end]} { set outline [lrange $outline 0 end-1] }

    set xs {}
    set ys {}
    foreach vertex $outline {
        lappend xs [lindex $vertex 0]
        lappend ys [lindex $vertex 1]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set notches {}
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            if {![in_outline [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]} {
                lappend notches [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                    [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
            }
        }
    }

    set core_area [expr {double([$core dx]) * [$core dy]}]
    foreach notch $notches {
        lassign $notch x0 y0 x1 y1
        set core_area [expr {$core_area - double(max(0, min($x1, [$core xMax]) - max($x0, [$core xMin])))
            * max(0, min($y1, [$core yMax]) - max($y0, [$core yMin]))}]
    }

    # Cell centres, and each module's centre and spread
    set centres {}
    set unplaced {}
    foreach module [lsort [dict keys $modules]] {
        set cells {}
        foreach inst [dict get $modules $module] {
            if {$inst in $used_spares} continue
            if {![$inst isPlaced]} {
                lappend unplaced [$inst getName]
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            lappend cells [list $x $y]
            lappend centres [list $x $y $module]
        }
        if {![llength $cells]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $cells {
            set sum_x [expr {$sum_x + [lindex $cell 0]}]
            set sum_y [expr {$sum_y + [lindex $cell 1]}]
        }
        set centre_x [expr {$sum_x / [llength $cells]}]
        set centre_y [expr {$sum_y / [llength $cells]}]
        set spread 0.0
        foreach cell $cells {
            lassign $cell x y
            set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
        }
        dict set placed $module [list [llength $cells] $centre_x $centre_y $spread]
    }
    set centres [lsort -real -index 0 $centres]
    if {![llength $centres]} {
        item "distance to module" 0 "no spare is placed"
        return
    }

    # Grid of 0.5 um over the core box, with the core's edges and the notch corners as extra lines
    set step [expr {$dbu / 2}]
    set grid_x [list [$core xMax]]
    set grid_y [list [$core yMax]]
    for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} { lappend grid_x $x }
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} { lappend grid_y $y }
    foreach notch $notches {
        lassign $notch x0 y0 x1 y1
        foreach x [list $x0 $x1] { if {$x > [$core xMin] && $x < [$core xMax]} { lappend grid_x $x } }
        foreach y [list $y0 $y1] { if {$y > [$core yMin] && $y < [$core yMax]} { lappend grid_y $y } }
    }
    set grid_x [lsort -integer -unique $grid_x]
    set grid_y [lsort -integer -unique $grid_y]
    set reversed_x [lreverse $grid_x]
    set count [llength $centres]
    set halo [expr {2 * $dbu}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }

    # Manhattan distance to the nearest centre along each row: a sweep from the west takes the centres
    # west of the point, one from the east those east of it
    set limit 30.0
    set worst -1.0
    set worst_over_macro -1.0
    set grid_points 0
    set macro_points 0
    set far_points 0
    foreach y $grid_y {
        set blocked {}
        foreach notch $notches {
            lassign $notch x0 y0 x1 y1
            if {$y > $y0 && $y < $y1} { lappend blocked [list $x0 $x1] }
        }
        set covered {}
        foreach box $macros {
            lassign $box x0 y0 x1 y1
            if {$y > $y0 && $y < $y1} { lappend covered [list $x0 $x1] }
        }
        set heights {}
        foreach centre $centres { lappend heights [expr {abs($y - [lindex $centre 1])}] }
        set index 0
        set best Inf
        foreach x $grid_x {
            while {$index < $count && [lindex $centres $index 0] <= $x} {
                set best [expr {min($best, [lindex $heights $index] - [lindex $centres $index 0])}]
                incr index
            }
            set west($x) [expr {$best + $x}]
        }
        set index [expr {$count - 1}]
        set best Inf
        foreach x $reversed_x {
            while {$index >= 0 && [lindex $centres $index 0] >= $x} {
                set best [expr {min($best, [lindex $heights $index] + [lindex $centres $index 0])}]
                incr index -1
            }
            set inside 1
            foreach span $blocked {
                if {$x > [lindex $span 0] && $x < [lindex $span 1]} { set inside 0 }
            }
            if {!$inside} continue
            set distance [expr {min($west($x), $best - $x)}]
            set over_macro 0
            foreach span $covered {
                if {$x > [lindex $span 0] && $x < [lindex $span 1]} { set over_macro 1 }
            }
            if {$over_macro} {
                incr macro_points
                if {$distance > $worst_over_macro} {
                    set worst_over_macro $distance
                    set macro_x $x
                    set macro_y $y
                }
                continue
            }
            incr grid_points
            if {$distance > $limit * $dbu} { incr far_points }
            if {$distance > $worst} {
                set worst $distance
                set worst_x $x
                set worst_y $y
            }
        }
    }

    set nearest ""
    set nearest_distance Inf
    foreach centre $centres {
        lassign $centre x y module
        set distance [expr {abs($x - $worst_x) + abs($y - $worst_y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $module
        }
    }
    set largest_spread 0.0
    set widest ""
    dict for {module figures} $placed {
        if {[lindex $figures 3] > $largest_spread} {
            set largest_spread [lindex $figures 3]
            set widest $module
        }
    }

    set figure [format "%.1f um at (%.1f, %.1f), nearest %s, limit %.0f um, %d of %d points at 0.5 um over it, %d modules over %.0f um2 of core, largest spread %.1f um (%s)" \
        [microns $worst] [microns $worst_x] [microns $worst_y] $nearest $limit $far_points $grid_points \
        [dict size $placed] [expr {$core_area / $dbu / $dbu}] [microns $largest_spread] $widest]
    if {$macro_points} {
        append figure [format ", over macros and their halo %.1f um at (%.1f, %.1f) of %d points, not counted" \
            [microns $worst_over_macro] [microns $macro_x] [microns $macro_y] $macro_points]
    }
    if {[llength $unplaced]} { append figure ", [llength $unplaced] spares unplaced: [summary $unplaced]" }
    item "distance to module" [expr {[microns $worst] <= $limit && ![llength $unplaced]}] $figure

    puts [format "      %-10s %5s %9s %9s %7s" module cells "x um" "y um" spread]
    dict for {module figures} $placed {
        lassign $figures cells x y spread
        puts [format "      %-10s %5d %9.1f %9.1f %7.1f" $module $cells [microns $x] [microns $y] [microns $spread]]
    }
}

puts "check_spares: $items items, $misses missed"
if {$misses} {
    exit 1
}
