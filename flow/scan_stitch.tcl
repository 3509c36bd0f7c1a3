# SCAN CHAINS
# Chains 0 to 7 take the clk flops and chain 8 the cfg_clk flops. Each domain's flops are ordered along a
# snake of horizontal bands over the placement and cut into equal runs, so every hop is short. A
# synchronizer's stages stay together in stage order, so no chain ends on a stage that only the next stage
# may read.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc single_input_cell {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Clock port that reaches a flop, through clock gates and buffers
proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[single_input_cell $inst]} {
            set net [[input_iterm $inst] getNet]
        } else {
            break
        }
    }
    utl::error FLW 930 "No clock port found for [$flop getName]"
}

# SCAN FLOPS BY DOMAIN
set domains [dict create clk {} cfg_clk {}]
set negative {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] || [string match spare_m* [$inst getName]]} continue
    if {[string match SDFL* $master]} { lappend negative [$inst getName] }
    set source [clock_source $inst]
    if {![dict exists $domains $source]} {
        utl::error FLW 931 "[$inst getName] is clocked from $source"
    }
    dict lappend domains $source $inst
}
if {[llength $negative]} {
    utl::error FLW 932 "Falling-edge scan flops would need lockup latches: [lrange $negative 0 9]"
}

# SYNCHRONIZER SEGMENTS
# A first stage's next stage is the flop that its output reaches directly or through one inverter
proc next_stage {flop} {
    set net [[$flop findITerm QN] getNet]
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[single_input_cell $inst]} {
            foreach load [[[output_iterm $inst] getNet] getITerms] {
                set target [$load getInst]
                if {[string match SDF* [[$target getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                    lappend found $target
                }
            }
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 933 "[$flop getName] feeds [llength $found] flops, not one next stage"
    }
    return [lindex $found 0]
}

proc segments_of {flops} {
    set follower [dict create]
    set followed [dict create]
    foreach flop $flops {
        if {[regexp {sync\.first_stage} [$flop getName]]} {
            set second [next_stage $flop]
            dict set follower $flop $second
            dict set followed $second $flop
        }
    }
    set segments {}
    foreach flop $flops {
        if {[dict exists $followed $flop]} continue
        set segment [list $flop]
        while {[dict exists $follower [lindex $segment end]]} {
            lappend segment [dict get $follower [lindex $segment end]]
        }
        lappend segments $segment
    }
    return $segments
}

# SNAKE ORDER
set band_height [expr {round(5.4 * $dbu)}]

proc snake_order {segments band_height} {
    set keyed {}
    foreach segment $segments {
        lassign [[lindex $segment 0] getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $segment]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# PORT NETS
# The RTL ties scan_out low and leaves scan_in unread. A chain's first flop reads scan_in's net, or the
# output of the port buffer that the flow put there, and its last flop drives the scan_out port, or the
# input of its port buffer in place of the tie cell.
# A port that synthesis left without a buffer gets one of its own beside it
proc port_buffer {name port} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set pin [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc scan_input_net {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![single_input_cell $inst]} break
        set net [[output_iterm $inst] getNet]
    }
    if {[llength [$net getBTerms]]} {
        set buffer [port_buffer "scan_in_${index}_buffer" $port]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
        [$buffer findITerm Y] connect $net
    }
    return $net
}

proc drive_scan_output {index net} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set driver [net_driver $port_net]
    while {$driver ne "NULL" && [single_input_cell [$driver getInst]]} {
        set input [input_iterm [$driver getInst]]
        set upstream [$input getNet]
        if {$upstream eq "NULL" || [net_driver $upstream] eq "NULL" ||
            ![single_input_cell [[net_driver $upstream] getInst]]} {
            $input disconnect
            $input connect $net
            return [list $upstream]
        }
        set driver [net_driver $upstream]
    }
    set buffer [port_buffer "scan_out_${index}_buffer" $port]
    $port disconnect
    set buffered [odb::dbNet_create $block "scan_out_${index}_buffered"]
    $port connect $buffered
    [$buffer findITerm Y] connect $buffered
    [$buffer findITerm A] connect $net
    return [list $port_net]
}

proc remove_dead_ties {nets} {
    foreach net $nets {
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads || [llength [$net getBTerms]]} continue
        set driver [net_driver $net]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set others 0
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
                    [$iterm getNet] ne $net} { incr others }
            }
            if {!$others} { odb::dbInst_destroy [$driver getInst] }
        }
        odb::dbNet_destroy $net
    }
}

proc flop_output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# STITCH
proc stitch_chain {index flops} {
    set previous [scan_input_net $index]
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [flop_output_net $flop]
    }
    remove_dead_ties [drive_scan_output $index $previous]
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain_index 0
foreach {domain chain_count} {clk 8 cfg_clk 1} {
    set order [snake_order [segments_of [dict get $domains $domain]] $band_height]
    set total 0
    foreach segment $order { incr total [llength $segment] }

    set chain {}
    set done 0
    set first $chain_index
    foreach segment $order {
        lappend chain {*}$segment
        incr done [llength $segment]
        set boundary [expr {($chain_index - $first + 1) * $total / $chain_count}]
        if {$done >= $boundary && $chain_index - $first < $chain_count - 1} {
            stitch_chain $chain_index $chain
            puts $chain_file "$chain_index $domain [llength $chain] [join [lmap flop $chain {$flop getName}]]"
            utl::info FLW 934 "Chain $chain_index on $domain: [llength $chain] flops"
            incr chain_index
            set chain {}
        }
    }
    stitch_chain $chain_index $chain
    puts $chain_file "$chain_index $domain [llength $chain] [join [lmap flop $chain {$flop getName}]]"
    utl::info FLW 934 "Chain $chain_index on $domain: [llength $chain] flops"
    incr chain_index
}
close $chain_file

# The port buffers go to legal sites
detailed_placement
