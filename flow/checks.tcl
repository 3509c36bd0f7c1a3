# Checks that stop the flow. Each one raises an error, so the stage and its make target fail.

# Constraints that match nothing are dropped when the flow writes its own SDC, so the
# source file is read once more here and every warning that it raises fails the stage.
proc check_constraints_match {sdc} {
    utl::teeStringBegin
    set failed [catch {source $sdc} message]
    set log [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $log]
    if {$failed} {
        utl::error FLW 910 "Reading $sdc failed: $message"
    }
    if {[llength $misses]} {
        utl::error FLW 911 "[llength $misses] warnings from $sdc, such as a name that matches nothing:\n[join $misses \n]"
    }
    utl::info FLW 912 "Every constraint in [file tail $sdc] matches"
}

proc check_constrained_endpoints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    if {[string trim $log] ne ""} {
        utl::error FLW 913 "check_setup found unconstrained endpoints, multiple clocks or loops"
    }

    # Spare flops have their clock pin tied, so they are the only unclocked registers allowed
    utl::teeStringBegin
    check_setup -verbose -no_clock
    set log [utl::teeStringEnd]
    set unclocked {}
    set spares 0
    foreach line [split $log \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Warning: There (are|is) \d+ unclocked register/latch pins?\.$} $line]} continue
        if {[regexp {^spare_m\d+_sdf_\d+/CLK$} $line]} {
            incr spares
            continue
        }
        lappend unclocked $line
    }
    if {[llength $unclocked]} {
        utl::error FLW 919 "check_setup found [llength $unclocked] unclocked registers beside the spares:\n[join [lrange $unclocked 0 9] \n]"
    }
    utl::info FLW 914 "Every endpoint is constrained, and the $spares unclocked register pins are the spare flops' clocks"
}

# Every macro is fixed, inside the core, on the placement grid, clear of the other macros,
# and not turned by 90 degrees.
proc check_macros_legal {} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set core [$block getCoreArea]
    set errors {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend errors "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend errors "$name is turned ([$inst getOrient])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        if {![inside_core_polygon $box]} {
            lappend errors "$name lies in the compositor's quarter"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            lappend errors "$name is off the placement grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend errors "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $errors]} {
        utl::error FLW 915 "Illegal macros:\n[join $errors \n]"
    }
    utl::info FLW 916 "[llength $macros] macros are legal"
}

# The core of this block is an L: a box counts as inside when it clears the compositor's quarter.
proc inside_core_polygon {box} {
    set die [[ord::get_db_block] getDieArea]
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    return [expr {[$box xMax] <= $middle_x || [$box yMax] <= $middle_y}]
}

proc check_supply_pins {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        utl::error FLW 917 "[llength $open] supply pins are unconnected, such as [lrange $open 0 9]"
    }
    utl::info FLW 918 "Every supply pin is connected"
}
