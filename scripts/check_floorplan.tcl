# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Run through the flow's environment (make check-floorplan), which names the database in FXE_CHECK_ODB.

read_db $::env(FXE_CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses 0
set items 0

proc item {name passed figure} {
    global misses items
    incr items
    if {!$passed} { incr misses }
    puts [format "%-4s  %-26s %s" [expr {$passed ? "ok" : "MISS"}] $name $figure]
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set width [microns [$die dx]]
set height [microns [$die dy]]

proc in_quarter {box} {
    global middle_x middle_y
    return [expr {[$box xMax] > $middle_x && [$box yMax] > $middle_y}]
}

proc is_physical {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
                  || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
                  || [string match DECAP* [$master getName]]}]
}

puts "check_floorplan [file tail $::env(FXE_CHECK_ODB)], outline [format %.2f $width] x [format %.2f $height] um"

# UTILIZATION
# The core is the bounding box less the compositor's quarter, which the core's notch leaves 2 margins short of
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set notch_width [expr {[$core xMax] - ($middle_x - $margin)}]
set notch_height [expr {[$core yMax] - ($middle_y - $margin)}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - [microns $notch_width] * [microns $notch_height]}]

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![is_physical $master]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set start_property [odb::dbDoubleProperty_find $block fxe_start_cell_area]
if {$start_property eq "NULL"} {
    item "start utilization" 0 "the database does not record its cell area at the floorplan"
} else {
    set start [expr {100.0 * ([$start_property getValue] + $macro_area) / $core_area}]
    item "start utilization" [expr {abs($start - 46.0) <= 1.0}] \
        [format "%.1f%% over the L (target 46 +- 1), core %.0f um2" $start $core_area]
}
puts [format "      placed utilization          %.1f%% (cells %.0f um2, macros %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

# KEEP-OUTS
set intruders {}
foreach inst [$block getInsts] {
    if {[in_quarter [$inst getBBox]]} { lappend intruders [$inst getName] }
}
foreach row [$block getRows] {
    if {[in_quarter [$row getBBox]]} { lappend intruders [$row getName] }
}
item "compositor's quarter" [expr {![llength $intruders]}] \
    "[llength $intruders] instances or rows inside [lrange $intruders 0 4]"

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set crowding {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x
            && [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
            lappend crowding "[$inst getName] at [$macro getName]"
        }
    }
}
item "macro halos" [expr {![llength $crowding]}] \
    "[llength $crowding] cells inside a [microns $halo_x] x [microns $halo_y] um halo [lrange $crowding 0 2]"

set short {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box dx]] < 14.0} { lappend short "[$row getName] [format %.2f [microns [$box dx]]] um" }
}
item "row widths" [expr {![llength $short]}] "[llength $short] rows under 14 um [lrange $short 0 2]"

# PIN SIDES
proc pin_side {bterm} {
    global die middle_x middle_y
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == $middle_x && [$box yMin] >= $middle_y} { return notch }
    if {[$box yMax] == $middle_y && [$box xMin] >= $middle_x} { return notch }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

set expected {
    frame_* west vec_* west clk west rst_n west
    pix_* notch
    reg_* south cfg_clk south cfg_rst_n south scan_* south
}
set wrong {}
set unplaced {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set side ""
    foreach {pattern edge} $expected {
        if {[string match $pattern $name]} { set side $edge; break }
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced $name
    } elseif {$side eq "" || [pin_side $bterm] ne $side} {
        lappend wrong "$name on [pin_side $bterm], not $side"
    }
}
item "pin sides" [expr {![llength $wrong] && ![llength $unplaced]}] \
    "$count ports, [llength $wrong] on a wrong edge [lrange $wrong 0 2], [llength $unplaced] unplaced"

# MACRO ORIENTATION
proc named_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

set placements {}
set faults {}
set banks [named_macros *u_lb_bank*]
set grid_macros [named_macros *u_grid_ram*]
if {[llength $banks] != 8 || [llength $grid_macros] != 2} {
    lappend faults "[llength $banks] banks and [llength $grid_macros] grid macros"
}
foreach name $banks index {0 1 2 3 4 5 6 7} {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$index < 4} {
        set arm [expr {[$box yMin] + [$box yMax] > 2 * $middle_y && [$box xMin] + [$box xMax] < 2 * $middle_x}]
        set turned [expr {$orientation ni {R0 MY}}]
        set where "northwest arm, R0 or MY"
    } else {
        set arm [expr {[$box xMin] + [$box xMax] > 2 * $middle_x && [$box yMin] + [$box yMax] < 2 * $middle_y}]
        set turned [expr {$orientation ni {MX R180}}]
        set where "southeast arm, MX or R180"
    }
    lappend placements "$index:$orientation"
    if {!$arm || $turned} { lappend faults "bank $index ($name) is $orientation, not in the $where" }
}
foreach name $grid_macros {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY MX R180} || [$box xMax] > $middle_x / 2 + [$die xMin] / 2 || [$box yMax] > $middle_y} {
        lappend faults "$name is [$inst getOrient], not unturned in the west part of the southwest quarter"
    }
    lappend placements "[lindex [split $name .] 0]:[$inst getOrient]"
}
item "macro orientation" [expr {![llength $faults]}] "[join $placements { }] [join $faults {; }]"

# ROUTING LAYERS
set top_signal [$tech findLayer M7]
set setting $::env(MAX_ROUTING_LAYER)
set layer_faults {}
if {[[$tech findLayer $setting] getRoutingLevel] > [$top_signal getRoutingLevel]} {
    lappend layer_faults "MAX_ROUTING_LAYER is $setting"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel] && [$bterm getSigType] ni {POWER GROUND}} {
                lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set supply_top {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
                if {$supply} { dict set supply_top [$layer getName] 1 } else { lappend layer_faults "[$net getName] on [$layer getName]" }
            }
        }
    }
    if {!$supply && [$net getWire] ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend layer_faults "[$net getName] routed on [$layer getName]"
                break
            }
        }
    }
}
foreach layer {M8 M9} {
    if {![dict exists $supply_top $layer]} { lappend layer_faults "no supply straps on $layer" }
}
item "routing layers" [expr {![llength $layer_faults]}] \
    "signals up to $setting, supply on [join [lsort [dict keys $supply_top]] { }] [lrange $layer_faults 0 3]"

# SCAN FLOPS
set plain {}
set scan 0
set spare 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_m* [$inst getName]]} {
        if {[string match *DF* $master]} { incr spare }
    } elseif {[string match SDF* $master]} {
        incr scan
    } elseif {[string match DFF* $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
item "scan flops" [expr {![llength $plain] && $scan > 0}] "$scan scan flops, [llength $plain] plain [lrange $plain 0 2], $spare spare flops outside the chains"
item "no-scan flop kept out" [expr {[string first DFFHQx4 $::env(DONT_USE_CELLS)] >= 0}] \
    "DONT_USE_CELLS: $::env(DONT_USE_CELLS)"

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out through SI pins, across any buffers or inverters that
# repair put in. Chains 0 to 7 must be clk flops of near equal length and chain 8 the cfg_clk flops.
proc one_input_cell {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc scan_loads {net port_name} {
    set found {}
    set reached_port 0
    set queue [list $net]
    for {set depth 0} {$depth < 16 && [llength $queue]} {incr depth} {
        set next {}
        foreach current $queue {
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $port_name} { set reached_port 1 }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[one_input_cell $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set queue $next
    }
    return [list $found $reached_port]
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[one_input_cell $source]} {
            foreach iterm [$source getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        } else {
            break
        }
    }
    return unknown
}

set chain_faults {}
set chain_lengths {}
set chained [dict create]
for {set index 0} {$index < 9} {incr index} {
    set domain [expr {$index < 8 ? "clk" : "cfg_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    while {1} {
        lassign [scan_loads $net "scan_out\[$index\]"] loads reached_port
        if {$reached_port && ![llength $loads]} break
        if {[llength $loads] != 1 || $reached_port} {
            lappend chain_faults "chain $index breaks after $length flops ([llength $loads] scan inputs next)"
            break
        }
        set flop [lindex $loads 0]
        if {[dict exists $chained $flop]} {
            lappend chain_faults "chain $index meets [$flop getName] twice"
            break
        }
        dict set chained $flop $index
        if {[clock_port $flop] ne $domain} {
            lappend chain_faults "chain $index holds [$flop getName] on [clock_port $flop]"
        }
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $index ends at [$flop getName] with no output"
            break
        }
    }
    if {$last ne "" && [regexp {sync\.first_stage} [$last getName]]} {
        lappend chain_faults "chain $index ends on the first stage [$last getName]"
    }
    lappend chain_lengths $length
}
if {[dict size $chained] != $scan} {
    lappend chain_faults "[expr {$scan - [dict size $chained]}] scan flops in no chain"
}
set core_lengths [lrange $chain_lengths 0 7]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest - $shortest > 0.01 * $longest} {
    lappend chain_faults "clk chains from $shortest to $longest flops"
}
foreach flop [dict keys $chained] {
    if {[string match spare_m* [$flop getName]]} { lappend chain_faults "chain [dict get $chained $flop] holds the spare [$flop getName]" }
}
item "scan chains" [expr {![llength $chain_faults]}] "lengths [join $chain_lengths { }] [lrange $chain_faults 0 3]"

# THRESHOLD VOLTAGES
set logic 0
set fast 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    incr logic
    if {[string match *_SL [$master getName]]} { incr fast }
}
set share [expr {$logic ? 100.0 * $fast / $logic : 0}]
item "SLVT share" [expr {$share <= $::env(SLVT_LIMIT_PCT)}] \
    [format "%.1f%% of %d cells (limit %s%%)" $share $logic $::env(SLVT_LIMIT_PCT)]

puts "check_floorplan: $items items, $misses missed"
if {$misses} {
    exit 1
}
