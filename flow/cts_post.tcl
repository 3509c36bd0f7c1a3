source [file join [file dirname [info script]] checks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_port_net [[$block findBTerm clk] getNet]

# Latest rising arrival at a pin, over the corners
proc latest_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\(clock (prop|ideal)\)} [$path tag]]} continue
        if {$latest eq "" || [$path arrival] > $latest} { set latest [$path arrival] }
    }
    $paths finish
    return $latest
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# A clock net is ungated when buffers alone lead back to the clk port
proc ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $::clock_port_net} { return 1 }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean clock arrival at the clk flops, behind clock gates and without
proc flop_latencies {} {
    sta::worst_slack_cmd max
    set gated {}
    set direct {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
        set net [$clock_pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set time [latest_arrival [sta::find_pin [$clock_pin getName]]]
        if {$time eq ""} continue
        if {[ungated $net]} {
            lappend direct $time
        } elseif {[ungated_source $net]} {
            lappend gated $time
        }
    }
    return [list [mean $gated] [mean $direct] [llength $gated] [llength $direct]]
}

# Gated nets of clk, not of cfg_clk
proc ungated_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [ungated [[$inst findITerm CLK] getNet]]
        }
        if {![string match BUF* $master]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# CLOCK TREE TIMING
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# GATED AND DIRECT BRANCHES
# The tree builder balances the direct flops, among them most port registers, against the first branch's
# sinks (the clock gates), not against the flops behind the gates. The direct branch is brought to
# the gated flops' mean here: by buffers in front of it when early, or by taking out the builder's delay
# buffers at its head when late.

# What a tree load leads to: gated (a clock gate below), direct (flops and no gate) or empty (a dummy
# load, or SRAMs alone)
proc branch_kind {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return empty }
    if {[string match ICG* $master]} { return gated }
    if {![string match BUF* $master]} { return direct }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} { return empty }
    set kind empty
    foreach next [$output getITerms] {
        if {![$next isInputSignal]} continue
        set below [branch_kind $next]
        if {$below eq "gated"} { return gated }
        if {$below eq "direct"} { set kind direct }
    }
    return $kind
}

# The highest buffer below clk whose fanout holds flops but no clock gate
proc direct_branch {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set kind [branch_kind $iterm]
        if {$kind eq "direct"} { return $iterm }
        if {$kind eq "empty"} continue
        set found [direct_branch [[[$iterm getInst] findITerm Y] getNet]]
        if {$found ne ""} { return $found }
    }
    return ""
}

set direct_root [direct_branch $::clock_port_net]
if {$direct_root eq ""} {
    utl::error FLW 944 "No branch of the clk tree without clock gates"
}
utl::info FLW 947 "Direct branch starts at [[$direct_root getInst] getName]"

lassign [flop_latencies] gated_mean direct_mean gated_count direct_count
utl::info FLW 945 [format "Before balancing: %d gated flops at %.1f ps, %d direct flops at %.1f ps" \
    $gated_count [expr {$gated_mean * 1e12}] $direct_count [expr {$direct_mean * 1e12}]]

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set step 23e-12
set added 0
set removed 0
for {set round 0} {$round < 16} {incr round} {
    set missing [expr {$gated_mean - $direct_mean}]
    if {abs($missing) < $step / 2} break
    if {$missing > 0} {
        lassign [[$direct_root getInst] getLocation] root_x root_y
        set name "balance_[incr added]_clk"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        set upstream [$direct_root getNet]
        $direct_root disconnect
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $net
        $direct_root connect $net
        $buffer setLocation $root_x $root_y
        $buffer setPlacementStatus PLACED
        set direct_root [$buffer findITerm A]
    } else {
        # Only a delay buffer with a single load at the head can go
        set head [$direct_root getInst]
        set downstream [[$head findITerm Y] getNet]
        set loads {}
        foreach iterm [$downstream getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {![string match delaybuf* [$head getName]] || [llength $loads] != 1} break
        set upstream [$direct_root getNet]
        set next [lindex $loads 0]
        $next disconnect
        $direct_root disconnect
        $next connect $upstream
        odb::dbInst_destroy $head
        odb::dbNet_destroy $downstream
        set direct_root $next
        incr removed
    }
    estimate_parasitics -placement
    set before $direct_mean
    lassign [flop_latencies] gated_mean direct_mean
    if {abs($direct_mean - $before) > 5e-12} { set step [expr {abs($direct_mean - $before)}] }
}
global_connect
utl::info FLW 946 [format "After %d buffers added and %d removed: gated flops at %.1f ps, direct flops at %.1f ps" \
    $added $removed [expr {$gated_mean * 1e12}] [expr {$direct_mean * 1e12}]]

# SRAM CLOCKS
# The SRAM clock pins came off clk before the tree. Each SRAM now gets a buffer of its own beside its
# clock pin, fed by repeaters from the ungated tree, and delay buffers in front of it set its lead over
# the flops that drive its inputs. The macros need 55 ps of hold, which a flop's clock-to-output at FF
# does not cover, so the plan asks 30 to 60 ps of lead at every corner.

# Latest rising arrival of clk at a pin, per corner
proc corner_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} continue
        set time [$path arrival]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} { dict set found $corner $time }
    }
    $paths finish
    return $found
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {name master x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The delay buffers ahead of an SRAM's own buffer are rebuilt for each try
proc set_delays {sram count x y} {
    foreach buffer [dict get $::sram_delays $sram] {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    set input [dict get $::sram_feed $sram]
    set delays {}
    for {set index 1} {$index <= $count} {incr index} {
        set buffer [new_buffer "sram_delay_${sram}_$index" BUFx12_ASAP7_75t_L $x $y $input]
        set input [[$buffer findITerm Y] getNet]
        lappend delays $buffer
    }
    set own [[dict get $::sram_own $sram] findITerm A]
    $own disconnect
    $own connect $input
    dict set ::sram_delays $sram $delays
}

# Net at the input of a buffer or clock gate, and the net above it, up to the clk port
proc ancestors {net} {
    set found [list $net]
    for {set depth 0} {$depth < 64 && $net ne $::clock_port_net} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
        lappend found $net
    }
    return $found
}

# Mean arrival per corner of the flops behind an SRAM's inputs
proc flop_means {targets sram} {
    set sums {}
    foreach clock_pin [dict get $::sram_flops $sram] {
        dict for {corner time} [corner_arrivals $clock_pin] { dict lappend sums $corner $time }
    }
    dict for {corner times} $sums { dict set targets $sram $corner [mean $times] }
    return $targets
}

# The flops behind each SRAM's inputs
set ::sram_flops {}
set micron $dbu
set ::sram_own {}
set ::sram_feed {}
set ::sram_delays {}
set segment [expr {50 * $micron}]
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set sram_names {}
set sram_target {}
foreach pin_name $::sram_clock_pins {
    set inst [$block findInst [file dirname $pin_name]]
    set sram [regsub -all {\W} [file dirname $pin_name] _]
    if {[lsearch $sram_names $sram] >= 0} continue
    lappend sram_names $sram
    dict set sram_inst $sram $inst
    set flops {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        foreach start [get_fanin -to [sta::find_pin [$iterm getName]] -startpoints_only -flat] {
            set clock_pin [sta::find_pin "[get_full_name [$start instance]]/CLK"]
            if {$clock_pin ne "NULL" && $clock_pin ne ""} { dict set flops [get_full_name $clock_pin] $clock_pin }
        }
    }
    if {![dict size $flops]} {
        utl::error FLW 941 "No flop drives the inputs of [$inst getName]"
    }
    dict set ::sram_flops $sram [dict values $flops]
    set sram_target [flop_means $sram_target $sram]
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

# Feed and own buffer. The feed is the latest net above the nearest clock gate from which the
# repeaters (about 55 ps a stage at SS, 33 ps at FF) still arrive 50 ps ahead of the flops at every
# corner, so delay buffers can close the rest.
set stage_delay {slow 55e-12 fast 33e-12}
foreach sram $sram_names {
    set inst [dict get $sram_inst $sram]
    set pins [lsearch -all -inline -glob $::sram_clock_pins "[$inst getName]/*"]
    set box [[$inst findITerm [file tail [lindex $pins 0]]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [$inst getBBox]
    set side [expr {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax]) ? -1 : 1}]
    set own_x [expr {$pin_x + $side * 3 * $micron}]

    set nearest ""
    foreach gate $gates {
        lassign [location $gate] x y
        set distance [expr {abs($x - $own_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $gate
            set nearest_distance $distance
        }
    }
    set feed ""
    foreach net [ancestors [[$nearest findITerm CLK] getNet]] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        lassign [location [$driver getInst]] start_x start_y
        set length [expr {abs($own_x - $start_x) + abs($pin_y - $start_y)}]
        set stages [expr {int(ceil($length / $segment))}]
        set feed $net
        set feed_start [list $start_x $start_y]
        set early 1
        dict for {corner arrival} [corner_arrivals [sta::find_pin [$driver getName]]] {
            set step [expr {[dict exists $stage_delay $corner] ? [dict get $stage_delay $corner] : 55e-12}]
            set reach [expr {$arrival + ($stages + 1) * $step}]
            if {$reach > [dict get $sram_target $sram $corner] - 50e-12} { set early 0 }
        }
        if {$early} break
    }
    if {$feed eq ""} {
        utl::error FLW 942 "No buffered net of clk above [$nearest getName] to feed [$inst getName]"
    }

    # Repeaters every 50 um from the feed to the mouth of the SRAM's channel, turning where the path
    # stays clear of the notch, then down the channel to the pin. The first one stands at the feed's
    # driver, so the tree net takes one more input and no long wire.
    set mouth_y [expr {$pin_y > ([$macro yMin] + [$macro yMax]) / 2 ? [$macro yMin] - 5 * $micron : [$macro yMax] + 5 * $micron}]
    lassign $feed_start start_x start_y
    if {$start_x > $notch_x && $mouth_y > $notch_y || $start_x > $notch_x && $start_y > $notch_y} {
        set corner [list $own_x $start_y]
    } else {
        set corner [list $start_x $mouth_y]
    }
    if {[lindex $corner 0] > $notch_x && [lindex $corner 1] > $notch_y} {
        set corner [list $start_x $mouth_y]
    }
    set points [list $feed_start $corner [list $own_x $mouth_y] [list $own_x $pin_y]]
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set stages [expr {max(1, int(ceil($length / $segment)))}]
    set input $feed
    for {set index 0} {$index < $stages} {incr index} {
        set along [expr {$length * $index / $stages}]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            set piece [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            if {$along <= $piece} break
            set along [expr {$along - $piece}]
        }
        set fraction [expr {$piece > 0 ? $along / $piece : 0}]
        set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
        set repeater [new_buffer "sram_repeater_${sram}_$index" BUFx12_ASAP7_75t_L $x $y $input]
        set input [[$repeater findITerm Y] getNet]
    }
    dict set ::sram_feed $sram $input
    set own [new_buffer "sram_clock_$sram" BUFx12_ASAP7_75t_L $own_x $pin_y $input]
    foreach pin $pins {
        [$inst findITerm [file tail $pin]] connect [[$own findITerm Y] getNet]
    }
    dict set ::sram_own $sram $own
    dict set ::sram_delays $sram {}
    dict set sram_place $sram [list [expr {$own_x + $side * 2 * $micron}] $pin_y]
    utl::info FLW 950 [format "%s fed from %s by %d repeaters" [$inst getName] [$feed getName] $stages]
}

# Delay buffers. Each try predicts the count from the leads measured so far (a buffer takes off
# about 27 ps at SS and 17 ps at FF), keeps the best count seen and stops once every SRAM is inside.
# The flops' tree is faster at FF (0.55 of its SS delay) than a buffer chain (0.6), so the window at
# both corners is narrow.
# A lead short of the window counts five times, since it costs hold buffers at FF, while one beyond it
# only takes setup slack from the address and write paths.
proc lead_miss {leads} {
    set miss 0.0
    foreach lead $leads {
        set miss [expr {$miss + 5 * max(0.0, $::lead_low - $lead) + max(0.0, $lead - $::lead_high)}]
    }
    return $miss
}
set ::lead_low 30e-12
set ::lead_high 60e-12
set step {slow 27e-12 fast 17e-12}
set best {}
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set settled 1
    foreach sram $sram_names {
        set sram_target [flop_means $sram_target $sram]
        set count [llength [dict get $::sram_delays $sram]]
        set pin [lindex [lsearch -all -inline -glob $::sram_clock_pins "[[dict get $sram_inst $sram] getName]/*"] 0]
        set arrivals [corner_arrivals [sta::find_pin $pin]]
        set leads {}
        dict for {corner time} $arrivals {
            dict set leads $corner [expr {[dict get $sram_target $sram $corner] - $time}]
        }
        dict set sram_leads $sram $count $leads
        set miss [lead_miss [dict values $leads]]
        if {![dict exists $best $sram] || $miss < [lindex [dict get $best $sram] 1]} {
            dict set best $sram [list $count $miss]
        }
        if {$miss == 0} continue

        # Pick the count whose predicted leads miss the window least
        set chosen $count
        set chosen_miss $miss
        for {set next 0} {$next <= 12} {incr next} {
            if {[dict exists $sram_leads $sram $next]} {
                set predicted [dict values [dict get $sram_leads $sram $next]]
            } else {
                set predicted {}
                dict for {corner lead} $leads {
                    lappend predicted [expr {$lead - ($next - $count) * [dict get $step $corner]}]
                }
            }
            set predicted_miss [lead_miss $predicted]
            if {$predicted_miss < $chosen_miss - 1e-12} {
                set chosen $next
                set chosen_miss $predicted_miss
            }
        }
        if {$chosen != $count && ![dict exists $sram_leads $sram $chosen]} {
            set settled 0
            set_delays $sram $chosen {*}[dict get $sram_place $sram]
        }
    }
    if {$settled} break
}

# Best count of each SRAM, and its leads into the log
foreach sram $sram_names {
    set count [lindex [dict get $best $sram] 0]
    if {$count != [llength [dict get $::sram_delays $sram]]} {
        set_delays $sram $count {*}[dict get $sram_place $sram]
    }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach sram $sram_names {
    set sram_target [flop_means $sram_target $sram]
    set inst [dict get $sram_inst $sram]
    set pin [lindex [lsearch -all -inline -glob $::sram_clock_pins "[$inst getName]/*"] 0]
    set text {}
    dict for {corner time} [corner_arrivals [sta::find_pin $pin]] {
        lappend text [format "%s %.1f ps, %.1f ps ahead" $corner [expr {$time * 1e12}] \
            [expr {([dict get $sram_target $sram $corner] - $time) * 1e12}]]
    }
    utl::info FLW 943 "[$inst getName] clock behind [llength [dict get $::sram_delays $sram]] delay buffers: [join $text {, }]"
}
global_connect

# PORT REGISTERS
# Sign-off holds every register on a port path within 5% of the period (44.4 ps) of the mean arrival at
# the registers, at every corner. The builder balances whole branches, so single leaves at the far ends
# of the arms come out up to 70 ps late, and leaves of the output gate near its root up to 50 ps early.
# Each round moves a late register's clock pin to the net above its leaf buffer, which takes one buffer
# out of its path, and puts an early group behind a buffer of its own. Moves stay below the register's
# clock gate. The aim is 30 ps at SS, which leaves room for extraction.
proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# Flops that a data input reaches through logic, or whose output reaches a data output
set port_flops {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk cfg_clk rst_n cfg_rst_n scan_en scan_mode} || [$bterm getNet] eq "NULL"} continue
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
                if {!$input || [[$iterm getMTerm] getName] ni {SE SI}} { dict set port_flops [$inst getName] $inst }
                continue
            }
            foreach other [$inst getITerms] {
                if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                if {[$other getNet] ne "NULL"} { lappend todo [$other getNet] }
            }
        }
    }
}
set port_clock_pins {}
foreach inst [dict values $port_flops] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst getMaster] eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {[ungated $net] || [ungated_source $net]} { lappend port_clock_pins $clock_pin }
}
if {![llength $port_clock_pins]} {
    utl::error FLW 939 "No port register on clk"
}

# Mean arrival per corner at every clk flop
proc clock_means {} {
    set sums {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
        set net [$clock_pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {![ungated $net] && ![ungated_source $net]} continue
        dict for {corner time} [corner_arrivals [sta::find_pin [$clock_pin getName]]] { dict lappend sums $corner $time }
    }
    set means {}
    dict for {corner times} $sums { dict set means $corner [mean $times] }
    return $means
}

# Offsets from the mean per corner, and the worst of them
proc port_offsets {pins means} {
    set offsets {}
    foreach clock_pin $pins {
        set arrivals [corner_arrivals [sta::find_pin [$clock_pin getName]]]
        set entry {}
        dict for {corner mean} $means {
            if {[dict exists $arrivals $corner]} { dict set entry $corner [expr {[dict get $arrivals $corner] - $mean}] }
        }
        dict set offsets $clock_pin $entry
    }
    return $offsets
}

proc port_summary {offsets limit} {
    set outside 0
    set text {}
    foreach entry [dict values $offsets] {
        set beyond 0
        dict for {corner offset} $entry {
            if {abs($offset) > $limit} { set beyond 1 }
            dict lappend extremes $corner $offset
        }
        incr outside $beyond
    }
    dict for {corner values} $extremes {
        lappend text [format "%s %+.1f to %+.1f ps" $corner [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
            [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
    }
    return [list $outside [join $text {, }]]
}

proc centre {pins} {
    set x 0
    set y 0
    foreach clock_pin $pins {
        lassign [location [$clock_pin getInst]] pin_x pin_y
        set x [expr {$x + $pin_x / double([llength $pins])}]
        set y [expr {$y + $pin_y / double([llength $pins])}]
    }
    return [list $x $y]
}

proc clock_gate_above {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {![string match BUF* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Clock nets that a buffer drives, ungated or by their clock gate, as sources for late flops
set direct_nets {}
set gated_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $::clock_port_net} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[ungated $net]} {
        lappend direct_nets $net
    } else {
        set gate [clock_gate_above $net]
        if {$gate ne ""} { dict lappend gated_nets $gate $net }
    }
}

set port_limit 30e-12
set port_reach [expr {40 * $dbu}]
set fed 0
estimate_parasitics -placement
sta::worst_slack_cmd max

# Worst slew at the given clock pins, over corners, in the timer's unit (ps)
proc pins_slew {pins} {
    set worst 0.0
    foreach clock_pin $pins {
        set worst [expr {max($worst, [get_property [sta::find_pin [$clock_pin getName]] slew_max])}]
    }
    return $worst
}

# Every flop's clock pin on the clock tree
proc tree_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
        set net [$clock_pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        lappend pins $clock_pin
    }
    return $pins
}

# FLOPS ON BRANCH NETS
# The builder can hang a flop on a branch net, beside the buffers that the net feeds, so that the flop is
# clocked one buffer level ahead of its neighbours (about 27 ps at SS). Every such flop, whatever its
# slew, goes to the output of the nearest buffer on its net whose output clocks flops, one buffer later,
# as its neighbours are; where no buffer there clocks flops, below the nearest buffer. The balancing's
# lifts of port registers further down are a separate move and come after this step.

# Flop clock pins on a clock net that also feeds a buffer
proc branch_flops {} {
    set found {}
    foreach clock_pin [tree_clock_pins] {
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend found $clock_pin
                break
            }
        }
    }
    return $found
}

# Whether a buffer's output clocks a flop
proc clocks_flops {buffer} {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] eq $iterm && ![string match ICG* [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

set rehung 0
foreach clock_pin [branch_flops] {
    set slew [pins_slew [list $clock_pin]]
    set net [$clock_pin getNet]
    lassign [location [$clock_pin getInst]] x y
    set nearest ""
    foreach leaves {1 0} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            if {$leaves && ![clocks_flops $inst]} continue
            lassign [location $inst] buffer_x buffer_y
            set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $inst
                set nearest_distance $distance
            }
        }
        if {$nearest ne ""} break
    }
    $clock_pin disconnect
    $clock_pin connect [[$nearest findITerm Y] getNet]
    incr rehung
    utl::info FLW 923 [format "%s had %.1f ps of slew on the branch net %s and goes below %s, %.1f um away" \
        [$clock_pin getName] $slew [$net getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}
set left [branch_flops]
if {[llength $left]} {
    utl::error FLW 922 "[llength $left] flops stay on clock nets that also feed a buffer: [join [lmap pin $left {$pin getName}] {, }]"
}
utl::info FLW 957 "$rehung flops moved off branch nets of the tree"
if {$rehung} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# A lift puts a register on a net that also feeds leaf buffers, and can be long (156.9 ps on a trial of
# the tree step). A lift stands only if the moved pins' slew stays within the worst that the builder
# left at any flop's clock pin; otherwise the registers take a feed buffer of their own, as where the net
# above runs far off.
set tree_slew [pins_slew [tree_clock_pins]]
utl::info FLW 954 [format "Worst slew at a flop's clock pin after the tree step: %.1f ps" $tree_slew]
set port_means [clock_means]
set offsets [port_offsets $port_clock_pins $port_means]
lassign [port_summary $offsets $port_limit] outside text
utl::info FLW 938 "[llength $port_clock_pins] port registers on clk, $outside beyond 30 ps of the flop mean: $text"

# Each round keeps a journal of its moves, so a round that widens the spread is taken back
proc move_clock_pin {clock_pin net} {
    lappend ::port_journal [list pin $clock_pin [$clock_pin getNet]]
    $clock_pin disconnect
    $clock_pin connect $net
}

proc port_buffer {name x y input} {
    set buffer [new_buffer $name BUFx12_ASAP7_75t_L $x $y $input]
    lappend ::port_journal [list buffer $buffer]
    return $buffer
}

proc widest {offsets} {
    set widest 0.0
    foreach entry [dict values $offsets] {
        foreach offset [dict values $entry] { set widest [expr {max($widest, abs($offset))}] }
    }
    return $widest
}

set lifted 0
set delayed 0
for {set round 0} {$round < 4 && $outside} {incr round} {
    set ::port_journal {}
    set before [widest $offsets]
    set late {}
    set early {}
    dict for {clock_pin entry} $offsets {
        set worst 0.0
        dict for {corner offset} $entry {
            if {abs($offset) > abs($worst)} { set worst $offset }
        }
        if {$worst > $port_limit} { dict lappend late [$clock_pin getNet] $clock_pin }
        if {$worst < -$port_limit} { dict lappend early [$clock_pin getNet] $clock_pin }
    }

    # Late: up past the leaf buffer, never past a clock gate. Where the net above runs far off, as on the
    # long branches to the top of the northwest arm, the flops take a buffer of their own from the nearest
    # net within 80 um below the same clock gate, or ungated for ungated flops, that arrives 20 to 120 ps
    # ahead of the mean at SS. Delay buffers in the next rounds take up what it brings too early.
    dict for {net pins} $late {
        lassign [centre $pins] x y
        set driver [net_driver $net]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set upstream [[[$driver getInst] findITerm A] getNet]
            set above [net_driver $upstream]
            if {$above ne "NULL"} {
                lassign [location [$above getInst]] above_x above_y
                if {abs($above_x - $x) + abs($above_y - $y) < $port_reach} {
                    foreach clock_pin $pins {
                        move_clock_pin $clock_pin $upstream
                    }
                    estimate_parasitics -placement
                    set slew [pins_slew $pins]
                    if {$slew <= $tree_slew} {
                        incr lifted [llength $pins]
                        continue
                    }
                    foreach clock_pin $pins {
                        $clock_pin disconnect
                        $clock_pin connect $net
                    }
                    set ::port_journal [lrange $::port_journal 0 end-[llength $pins]]
                    utl::info FLW 955 [format "%d late port registers on %s stay below its buffer: %.1f ps of slew on %s against %.1f ps" \
                        [llength $pins] [$net getName] $slew [$upstream getName] $tree_slew]
                }
            }
        }
        set source ""
        set candidates {}
        set gate [clock_gate_above $net]
        if {[ungated $net]} {
            set candidates $direct_nets
        } elseif {[dict exists $gated_nets $gate]} {
            set candidates [dict get $gated_nets $gate]
        }
        foreach candidate $candidates {
            if {$candidate eq $net} continue
            set driver [net_driver $candidate]
            lassign [location [$driver getInst]] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance >= 2 * $port_reach || ($source ne "" && $distance >= $source_distance)} continue
            set arrivals [corner_arrivals [sta::find_pin [$driver getName]]]
            if {![dict exists $arrivals slow]} continue
            set ahead [expr {[dict get $port_means slow] - [dict get $arrivals slow]}]
            if {$ahead < 20e-12 || $ahead > 120e-12} continue
            set source $candidate
            set source_distance $distance
        }
        if {$source eq ""} {
            utl::warn FLW 937 "[llength $pins] late port registers on [$net getName] have no clock net near them to move to"
            continue
        }
        set buffer [port_buffer "port_feed_[incr fed]_clk" $x $y $source]
        foreach clock_pin $pins {
            move_clock_pin $clock_pin [[$buffer findITerm Y] getNet]
        }
    }

    # Early: a buffer of their own, at their centre
    dict for {net pins} $early {
        lassign [centre $pins] x y
        set buffer [port_buffer "port_delay_[incr delayed]_clk" $x $y $net]
        foreach clock_pin $pins {
            move_clock_pin $clock_pin [[$buffer findITerm Y] getNet]
        }
    }

    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set port_means [clock_means]
    set offsets [port_offsets $port_clock_pins $port_means]
    lassign [port_summary $offsets $port_limit] outside text
    utl::info FLW 936 "Round [expr {$round + 1}]: $lifted clock pins lifted, $fed feed and $delayed delay buffers, $outside beyond 30 ps: $text"
    if {[widest $offsets] <= $before} continue

    # Moves load the nets that feed them and can delay other port registers there
    foreach step [lreverse $::port_journal] {
        if {[lindex $step 0] eq "pin"} {
            lassign $step kind clock_pin net
            $clock_pin disconnect
            $clock_pin connect $net
        } else {
            set buffer [lindex $step 1]
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set port_means [clock_means]
    set offsets [port_offsets $port_clock_pins $port_means]
    lassign [port_summary $offsets $port_limit] outside text
    utl::info FLW 940 "Round [expr {$round + 1}] widened the spread and is taken back: $text"
    break
}
utl::info FLW 935 "Port registers after balancing: $outside beyond 30 ps of the flop mean, $text"
utl::info FLW 956 [format "Worst slew at a flop's clock pin after balancing: %.1f ps (%.1f ps after the tree step)" \
    [pins_slew [tree_clock_pins]] $tree_slew]
global_connect

# PORT BUDGETS
# The port budgets count from the mean arrival of the built tree, so the SDC is read again
source $::env(FXE_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
