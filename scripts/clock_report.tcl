set odb $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set errors 0
set misses 0

proc error_line {text} {
    global errors
    incr errors
    puts "ERROR $text"
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ONE CORNER
# Each corner gets a session of its own, so no arrival mixes the slow and the fast views
switch $corner {
    slow { set libraries $::env(SLOW_LIB_FILES) }
    fast { set libraries $::env(FAST_LIB_FILES) }
    default {
        puts "ERROR unknown corner $corner (slow or fast)"
        exit 1
    }
}
if {![file exists $odb]} {
    puts "ERROR no database $odb"
    exit 1
}
foreach library $libraries {
    read_liberty $library
}
read_db $odb
set block [ord::get_db_block]

# TIMING SETUP
# Wires as the flow estimates them, clock nets on M5; a SPEF beside the database wins
set ::clock_tree_built 1
read_sdc $::env(FXE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set spef [file rootname $odb].spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
sta::worst_slack_cmd max
puts "clock_report [file tail $odb] $corner corner, $parasitics, late clock arrivals"

# The clock whose rising edge reaches a register clock pin, empty if none does
proc clock_of {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [[$paths next] tag] -> found]} break
    }
    $paths finish
    return $found
}

# Late or early arrival of the rising clock edge at a pin, for one clock
proc clock_arrival {pin clock side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
        if {$name ne $clock} continue
        set time [$path arrival]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
    }
    $paths finish
    return $found
}

# FLOPS
# Flop clock pins sorted by the clock that reaches them. all_registers misses the scan flops (SDFH)
# in this OpenSTA, so flops are found by their cells.
set flop_arrival {}
set clock_pins {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {[string match spare_m* [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    set pin [sta::find_pin [$iterm getName]]
    dict lappend clock_pins [clock_of $pin] $pin
}
foreach clock {clk cfg_clk} {
    if {[sta::find_clock $clock] eq "NULL"} {
        error_line "no clock $clock in [file tail $::env(FXE_SDC)]"
        continue
    }
    if {![dict exists $clock_pins $clock]} {
        error_line "no flop on $clock has a clock arrival"
        continue
    }
    set times {}
    set ordered {}
    foreach pin [dict get $clock_pins $clock] {
        set time [clock_arrival $pin $clock max]
        dict set flop_arrival [get_full_name $pin] $time
        lappend times $time
        lappend ordered [list $time [string map {\\ {}} [get_full_name [$pin instance]]]]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "%-8s %6d flops, insertion %s / %s / %s ps (min / mean / max), skew %s ps" \
        $clock [llength $times] [ps $earliest] [ps [mean $times]] [ps $latest] [ps [expr {$latest - $earliest}]]]
    set ordered [lsort -real -index 0 $ordered]
    puts "         earliest: [join [lmap entry [lrange $ordered 0 2] {format {%s %s ps} [lindex $entry 1] [ps [lindex $entry 0]]}] {, }]"
    puts "         latest:   [join [lmap entry [lreverse [lrange $ordered end-2 end]] {format {%s %s ps} [lindex $entry 1] [ps [lindex $entry 0]]}] {, }]"
}
if {[dict exists $clock_pins ""]} {
    error_line "[llength [dict get $clock_pins {}]] flops have no propagated clock arrival"
}

# PORT REGISTERS
# A port register is a flop that a data input reaches through logic, or one whose output reaches a
# data output. The walk follows the netlist from every port but the clocks, the resets and the scan
# enable and test mode, which enter no port budget. Each must be clocked within 5% of its clock's
# period of the mean arrival at the flops of that clock, at every corner, since the port budgets count
# from that mean.
set port_misses 0
set excluded_ports {clk cfg_clk rst_n cfg_rst_n scan_en scan_mode}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

set ::port_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $excluded_ports || [$bterm getNet] eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list [$bterm getNet]]
    set seen {}
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[sequential $inst]} {
                # The scan pins of a flop are no data path of a port
                if {!$input || [[$iterm getMTerm] getName] ni {SE SI}} { dict set port_registers [$inst getName] 1 }
                continue
            }
            foreach other [$inst getITerms] {
                if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                if {[$other getNet] ne "NULL"} { lappend todo [$other getNet] }
            }
        }
    }
}

set port_arrivals {}
foreach name [dict keys $port_registers] {
    set iterm [[$block findInst $name] findITerm CLK]
    if {$iterm eq "NULL"} continue
    set pin [sta::find_pin [$iterm getName]]
    set key [get_full_name $pin]
    if {![dict exists $flop_arrival $key]} continue
    set clock [clock_of $pin]
    dict lappend port_arrivals $clock [list [dict get $flop_arrival $key] $name]
}
foreach clock {clk cfg_clk} {
    if {![dict exists $port_arrivals $clock]} {
        error_line "no port register on $clock"
        continue
    }
    set port_window [expr {0.05 * [[sta::find_clock $clock] period]}]
    set times [lmap pin [dict get $clock_pins $clock] {dict get $flop_arrival [get_full_name $pin]}]
    set flop_mean [mean $times]
    set worst 0.0
    set worst_name ""
    set outside 0
    set entries [dict get $port_arrivals $clock]
    foreach entry $entries {
        lassign $entry time name
        set offset [expr {$time - $flop_mean}]
        if {abs($offset) > $port_window} { incr outside }
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name [string map {\\ {}} $name]
        }
    }
    set port_times [lmap entry $entries {lindex $entry 0}]
    set passed [expr {$outside == 0}]
    if {!$passed} { incr port_misses }
    puts [format "%-4s port registers %-8s %4d, %s to %s ps against a flop mean of %s, widest %+.1f ps (%s), %d outside %s ps" \
        [expr {$passed ? "ok" : "MISS"}] $clock [llength $entries] [ps [tcl::mathfunc::min {*}$port_times]] \
        [ps [tcl::mathfunc::max {*}$port_times]] [ps $flop_mean] [expr {$worst * 1e12}] $worst_name $outside [ps $port_window]]
}

# FLOPS ON BRANCH NETS
# A flop on a clock net that also feeds a buffer of the tree is clocked one buffer level ahead of its
# neighbours. The tree step moves every such flop below a buffer; only its lifts of port registers, and
# the buffers that it gives port registers of their own, leave flops beside a buffer. So every flop but a
# port register that sits on a net with a buffer whose output reaches more than port registers is named.
set branch_flops {}
proc port_buffer_only {buffer} {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![dict exists $::port_registers [[$iterm getInst] getName]]} { return 0 }
    }
    return 1
}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [string match spare_m* [$inst getName]]} continue
    if {[dict exists $port_registers [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set other [$load getInst]
        if {![string match BUF* [[$other getMaster] getName]] || [port_buffer_only $other]} continue
        lappend branch_flops "[string map {\\ {}} [$inst getName]] on [$net getName]"
        break
    }
}
if {[llength $branch_flops]} {
    puts "MISS branch flops [llength $branch_flops] beside a buffer of the tree: [join $branch_flops {; }]"
} else {
    puts "ok   branch flops 0 beside a buffer of the tree"
}

# SRAM LEAD
# Lead of each SRAM's clock over the flops that drive its inputs: their mean arrival minus the SRAM's
# latest clock pin, and the same against the earliest of them. The plan asks 30 to 60 ps over the mean.
set lead_low 30e-12
set lead_high 60e-12
set srams 0
set sram_inputs 0
set held_inputs 0

proc held {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [regexp {^hold[0-9]+$} [[$iterm getInst] getName]] }
    }
    return 0
}

foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {
    set inst [lindex $inst 1]
    if {![[$inst getMaster] isBlock]} continue
    incr srams
    set name [$inst getName]
    set clock_times {}
    set flop_times {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend clock_times [clock_arrival $pin clk max]
            continue
        }
        incr sram_inputs
        if {[held [$iterm getNet]]} { incr held_inputs }
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            set key "[get_full_name [$start instance]]/CLK"
            if {[dict exists $flop_arrival $key]} {
                dict set flop_times $key [dict get $flop_arrival $key]
            }
        }
    }
    if {![llength $clock_times] || "" in $clock_times} {
        error_line "$name has no clock pin that clk reaches"
        continue
    }
    if {![dict size $flop_times]} {
        error_line "$name has no clk flop driving its inputs"
        continue
    }
    set clock_time [tcl::mathfunc::max {*}$clock_times]
    set times [dict values $flop_times]
    set lead [expr {[mean $times] - $clock_time}]
    set lead_earliest [expr {[tcl::mathfunc::min {*}$times] - $clock_time}]
    set passed [expr {$lead >= $lead_low && $lead <= $lead_high}]
    if {!$passed} { incr misses }
    puts [format "%-4s sram %-20s clock %s ps, %3d flops %s to %s ps, lead %s ps over their mean, %s ps over the earliest" \
        [expr {$passed ? "ok" : "MISS"}] $name [ps $clock_time] [llength $times] [ps [tcl::mathfunc::min {*}$times]] \
        [ps [tcl::mathfunc::max {*}$times]] [ps $lead] [ps $lead_earliest]]
}
if {!$srams} {
    error_line "no SRAM macro in [file tail $odb]"
}

# HOLD BUFFERS
# repair_timing names its hold buffers hold<N>. Taps, fill and decap count on neither side.
set logic 0
set hold 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} continue
    incr logic
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr hold }
}
puts [format "hold buffers %d of %d logic cells (%.1f%%), on %d of %d SRAM inputs" \
    $hold $logic [expr {$logic ? 100.0 * $hold / $logic : 0}] $held_inputs $sram_inputs]

if {$errors} {
    puts "clock_report failed: $errors errors, $misses SRAM leads outside 30 to 60 ps"
    exit 1
}
if {$misses || $port_misses || [llength $branch_flops]} {
    puts "clock_report: $misses of $srams SRAM leads outside 30 to 60 ps, port registers outside the window on $port_misses clocks, [llength $branch_flops] flops on branch nets"
    exit 1
}
puts "clock_report passed: $srams SRAM leads within 30 to 60 ps, port registers within 5% of the period"
