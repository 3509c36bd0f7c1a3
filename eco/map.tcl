# SPARE MAPPING
# The change table names each new cell by its kind and the signal on each input, and each existing pin
# that moves to a new signal. A signal is an output pin of a release cell (INSTANCE/PIN, as the database
# spells the instance), a port, a cell of the table (its output, QN for a flop) or the chosen spare's own
# tie (tiehi, tielo). Cells take spares in table order: each takes the free spare of its kind nearest to
# the mean of the pins that it connects and that are placed by then, and a flop also counts the register
# whose clock leaf and scan enable it shares.

namespace eval eco {
    variable block [ord::get_db_block]
    variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
    variable entries {}
    variable moves {}
    variable cells [dict create]
    variable touched [dict create]
    variable pending [dict create]
    variable chosen [dict create]
    variable report {}
}

# TABLE
proc gate {name kind pins} {
    lappend eco::entries [list gate $name $kind $pins {}]
    dict set eco::pending $name 1
}

# A flop takes its clock and scan enable from the register that it sits beside in the clock tree, and
# joins that register's chain
proc flop {name data register} {
    lappend eco::entries [list flop $name sdf [list D $data] [list -register $register]]
    dict set eco::pending $name 1
}

proc move {pins signal} {
    foreach pin $pins {
        lappend eco::moves [list $pin $signal]
    }
}

# PROCEDURES
proc eco::iterm {pin} {
    variable block
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
        utl::error FLW 1001 "$pin is not INSTANCE/PIN"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 1002 "No instance $inst_name for $pin" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { utl::error FLW 1003 "[[$inst getMaster] getName] has no pin $pin_name ($pin)" }
    return $iterm
}

proc eco::output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc eco::module {inst} {
    regexp {^(spare_m[0-9]+)_} [$inst getName] -> module
    return $module
}

proc eco::tie {inst level} {
    variable block
    set tie [$block findInst [eco::module $inst]_tie${level}_0]
    return [[eco::output $tie] getNet]
}

proc eco::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net of a signal, and the point that it is driven from (empty for a tie)
proc eco::source {signal inst} {
    variable block
    variable cells
    if {$signal in {tiehi tielo}} {
        return [list [eco::tie $inst [string range $signal 3 end]] {}]
    }
    if {[dict exists $cells $signal]} {
        set cell [dict get $cells $signal]
        return [list [[eco::output $cell] getNet] [eco::centre $cell]]
    }
    if {[string first / $signal] >= 0} {
        set iterm [eco::iterm $signal]
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            utl::error FLW 1004 "$signal is not a driven output pin"
        }
        lassign [$iterm getAvgXY] found x y
        return [list [$iterm getNet] [list $x $y]]
    }
    set port [$block findBTerm $signal]
    if {$port eq "NULL"} { utl::error FLW 1005 "$signal is no pin, port or cell of the table" }
    set box [$port getBBox]
    return [list [$port getNet] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Pins that a cell changes leave or join nets, and those nets lose their wires
proc eco::rewire {iterm net} {
    variable touched
    set old [$iterm getNet]
    if {$old eq $net} return
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach changed [list $old $net] {
        if {$changed eq "NULL"} continue
        if {![dict exists $touched [$changed getName]]} { dict set touched [$changed getName] [$changed isDoNotTouch] }
        $changed setDoNotTouch 0
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    $inst setDoNotTouch $held
}

# A spare is free while no cell of the table has taken it and its output has no reader
proc eco::free {inst} {
    variable chosen
    if {[dict exists $chosen [$inst getName]]} { return 0 }
    set net [[eco::output $inst] getNet]
    return [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}]
}

proc eco::nearest {kind point} {
    variable block
    lassign $point x y
    set best NULL
    set distance Inf
    foreach inst [$block getInsts] {
        if {![regexp "^spare_m\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]] || ![eco::free $inst]} continue
        lassign [eco::centre $inst] cx cy
        set here [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$here < $distance} {
            set distance $here
            set best $inst
        }
    }
    if {$best eq "NULL"} { utl::error FLW 1006 "No free spare $kind is left" }
    return $best
}

proc eco::mean {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc eco::microns {value} {
    variable dbu
    return [expr {double($value) / $dbu}]
}

# SCAN
# The new flop goes into the chain just ahead of the nearest flop on the same clock net whose scan input
# comes from another flop. A synchronizer's second stage is skipped, so its stages stay together.
proc eco::chain_after {spare clock_net} {
    set best NULL
    set distance Inf
    lassign [eco::centre $spare] x y
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $spare || [$inst findITerm SI] eq "NULL" || [string match spare_m* [$inst getName]]} continue
        set scan_net [[$inst findITerm SI] getNet]
        if {$scan_net eq "NULL"} continue
        set previous NULL
        foreach driver [$scan_net getITerms] {
            if {[$driver isOutputSignal]} { set previous [$driver getInst] }
        }
        if {$previous eq "NULL" || ![[$previous getMaster] isSequential]
            || [string match *first_stage* [$previous getName]]} continue
        lassign [eco::centre $inst] cx cy
        set here [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$here < $distance} {
            set distance $here
            set best $inst
        }
    }
    if {$best eq "NULL"} { utl::error FLW 1007 "No chain flop on [$clock_net getName] for [$spare getName]" }
    return $best
}

# MAPPING
# Spares are chosen first, in table order, so that a cell may read one that comes later (a flop's D, or a
# register's own output), and connected after
proc eco::map {} {
    variable block
    variable entries
    variable moves
    variable cells
    variable report
    variable touched
    variable pending
    variable chosen

    set placed [dict create]
    foreach entry $entries {
        lassign $entry type name kind pins options
        if {[dict exists $cells $name]} { utl::error FLW 1008 "$name appears twice in the change table" }
        set options [dict create {*}$options]

        # Near the drivers of its inputs that are placed by now, the pins that it will drive and, for a
        # flop, its register
        set points {}
        foreach {pin signal} $pins {
            if {$signal in {tiehi tielo} || ([string first / $signal] < 0 && [dict exists $pending $signal])} continue
            lappend points [lindex [eco::source $signal NULL] 1]
        }
        foreach move $moves {
            lassign $move pin signal
            if {$signal ne $name} continue
            lassign [[eco::iterm $pin] getAvgXY] found x y
            lappend points [list $x $y]
        }
        if {[dict exists $options -register]} {
            set register [$block findInst [dict get $options -register]]
            if {$register eq "NULL"} { utl::error FLW 1009 "No register [dict get $options -register] for $name" }
            lappend points [eco::centre $register]
        }
        if {![llength $points]} { utl::error FLW 1013 "$name reads only cells that come after it and drives no pin" }
        set point [eco::mean $points]
        set spare [eco::nearest $kind $point]

        set output [eco::output $spare]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco_$name]
            eco::rewire $output $net
        }
        dict set touched [$net getName] 0
        dict set cells $name $spare
        dict set chosen [$spare getName] 1
        dict unset pending $name
        dict set placed $name $point
    }

    foreach entry $entries {
        lassign $entry type name kind pins options
        set options [dict create {*}$options]
        set spare [dict get $cells $name]

        # Inputs
        set inputs {}
        foreach iterm [$spare getITerms] {
            if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal]} { lappend inputs [[$iterm getMTerm] getName] }
        }
        set listed [dict keys $pins]
        if {$type eq "flop"} { lappend listed CLK SE SI }
        if {[lsort $listed] ne [lsort $inputs]} {
            utl::error FLW 1010 "$name lists pins [lsort $listed], and a $kind has [lsort $inputs]"
        }
        foreach {pin signal} $pins {
            eco::rewire [$spare findITerm $pin] [lindex [eco::source $signal $spare] 0]
        }

        # Clock, scan enable and chain: the new flop takes the scan input of the chain flop beside it,
        # which takes the new output
        set chained ""
        if {$type eq "flop"} {
            set register [$block findInst [dict get $options -register]]
            set clock_net [[$register findITerm CLK] getNet]
            eco::rewire [$spare findITerm CLK] $clock_net
            eco::rewire [$spare findITerm SE] [[$register findITerm SE] getNet]
            set next [eco::chain_after $spare $clock_net]
            set scan_input [$next findITerm SI]
            eco::rewire [$spare findITerm SI] [$scan_input getNet]
            eco::rewire $scan_input [[eco::output $spare] getNet]
            set chained " on [$clock_net getName], ahead of [$next getName] in its chain"
        }

        lassign [dict get $placed $name] x y
        lassign [eco::centre $spare] sx sy
        lappend report [format "%-26s %-6s %-20s %6.1f um from its pins%s" $name $kind [$spare getName] \
            [eco::microns [expr {abs($sx - $x) + abs($sy - $y)}]] $chained]
    }

    # Existing pins onto new signals
    foreach move $moves {
        lassign $move pin signal
        set iterm [eco::iterm $pin]
        if {![$iterm isInputSignal]} { utl::error FLW 1011 "$pin is not an input" }
        set from [[$iterm getNet] getName]
        eco::rewire $iterm [lindex [eco::source $signal NULL] 0]
        lappend report [format "%-26s moves from %s to %s" $pin $from $signal]
    }

    # Nets that were dont_touch (the spare ties) keep the flag
    dict for {net_name held} $touched {
        if {$held} { [$block findNet $net_name] setDoNotTouch 1 }
    }
    utl::info FLW 1012 "Mapped [dict size $cells] cells of the change onto spares and moved [llength $moves] pins; [dict size $touched] nets changed"
}
