# ROUTED REPAIR
# Sourced at the end of eco.tcl, after the Vt swaps and their audit. What no swap can mend gets new cells
# and new wires:
# - a hold miss at SS or FF: buffers in front of the endpoint, beside it, one at a time until the endpoint
#   has FXE_ECO_HOLD_MARGIN at both corners (at most six; a buffer that leaves setup negative is taken out);
# - pins over the slew limit on a net whose driver is already the fastest flavor: one buffer at the centre of
#   those pins, driving every load of the net within 5 um of the farthest of them, if the paths through the
#   loads that it takes keep 30 ps of setup at SS.
# Every other cell is locked while the new ones are legalized. The nets whose pins changed lose their
# wires and are routed again with every net that has a port (global route for their guides, then the
# detailed router, which keeps the wires of every other net). The block is then extracted again in a session of its own and reported.
# With nothing to mend, the stage says so and changes nothing.

source [file join [file dirname [info script]] eco_route_check.tcl]

namespace eval fxe_eco {
    variable added {}
    variable touched [dict create]
}

proc fxe_eco::pin_slack {pin_name scene side {how -to}} {
    set paths [find_timing_paths -path_delay $side -scenes $scene $how [get_pins $pin_name] -group_path_count 1]
    if {![llength $paths]} { return 1e9 }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# The timer gives pin names with plain brackets, and the database keeps the brackets of a register's name
# escaped (u_gather.select_left\[0\]\[40\]$_DFF_P_), so a name that is not found plain is tried escaped
proc fxe_eco::iterm {pin_name} {
    variable block
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map [list "\[" "\\\[" "\]" "\\\]"] $pin_name]]
    }
    return $iterm
}

proc fxe_eco::touch_net {net} {
    variable touched
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc fxe_eco::new_buffer {master_name load_pins x y prefix} {
    variable added
    variable block
    set name ${prefix}_[llength $added]
    fxe_eco::touch_net [[fxe_eco::iterm [lindex $load_pins 0]] getNet]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master_name] 0] -load_pins [get_pins $load_pins] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
    # insert_buffer may append a number to the names that it is given, so the new cell is found as the
    # driver of the first load's net
    set inst NULL
    foreach iterm [[[fxe_eco::iterm [lindex $load_pins 0]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        utl::error FLW 970 "insert_buffer put no $master_name in front of [lindex $load_pins 0]"
    }
    lappend added $inst
    foreach iterm [$inst getITerms] { fxe_eco::touch_net [$iterm getNet] }
    return $inst
}

proc fxe_eco::remove_buffer {inst} {
    variable added
    variable touched
    variable block
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads [$iterm getName] }
    }
    set out_name [$out_net getName]
    delete_instance [$inst getName]
    foreach load $loads {
        disconnect_pin $out_name [get_pins $load]
        connect_pin [$in_net getName] [get_pins $load]
    }
    delete_net $out_name
    dict unset touched $out_name
    set added [lrange $added 0 end-1]
}

# The detailed router can stop with DRT-1231 (a pin without an access point) on a net that the repair did
# not touch: in release 1.2's second run it stopped so on u_gather.u_xbar_odd.window[24]$_DFF_P_/SE, ten
# minutes in. A second detailed_route in the same session then made no progress (374 violations through
# 64 iterations), so the stage is run again instead: the router's log is kept while it runs, the pins
# that it names there are added to eco_route_clear.txt in the objects folder, and the stage stops with
# FLW-0925. The flow's route target runs the stage again while that list grows (at most three times). On
# each run the cells in the list lose the wires of their signal nets (their clock net only if the pin is
# on it) before routing. The router gives the error's number alone, so a stop whose log names no pin is
# passed on as it is.
set fxe_eco::clear_file $::env(OBJECTS_DIR)/eco_route_clear.txt

proc fxe_eco::clear_cells {} {
    variable block
    variable clear_file
    if {![file exists $clear_file]} return
    set stream [open $clear_file]
    set text [string trim [read $stream]]
    close $stream
    if {$text eq ""} { utl::error FLW 926 "$clear_file is empty" }
    set lines [split $text \n]
    set nets {}
    foreach line $lines {
        if {![regexp {^(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} {
            utl::error FLW 926 "$clear_file: cannot read the line '$line'"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { utl::error FLW 926 "$clear_file names no cell $inst_name" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $pin_name} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            dict set nets [$net getName] 1
        }
    }
    utl::info FLW 924 "[llength $lines] pins had no access point in an earlier run of the stage; [dict size $nets] nets of their cells lose their wires: [lrange [dict keys $nets] 0 4]"
}

proc fxe_eco::route {route_args report} {
    variable clear_file
    file delete $report
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message options]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
        lappend pins $pin
    }
    if {![llength $pins]} {
        return -options $options $message
    }
    set stream [open $clear_file a]
    puts $stream [join [lsort -unique $pins] \n]
    close $stream
    utl::error FLW 925 "The router found no access point on [llength [lsort -unique $pins]] pins ([lindex $pins 0]); they are listed in $clear_file for the next run of the stage"
}

set routed_lines {}

# HOLD MISSES
set hold_ends [dict create]
foreach scene {slow fast} {
    foreach end [lindex [fxe_eco::timing $scene min] 3] {
        dict set hold_ends [get_full_name [[$end path] pin]] 1
    }
}
set hold_left 0
foreach pin_name [dict keys $hold_ends] {
    set iterm [fxe_eco::iterm $pin_name]
    if {$iterm eq "NULL"} {
        lappend routed_lines "  hold  $pin_name: a port, left as it is"
        incr hold_left
        continue
    }
    lassign [$iterm getAvgXY] ok x y
    set count 0
    while {$count < 6} {
        if {min([fxe_eco::pin_slack $pin_name slow min], [fxe_eco::pin_slack $pin_name fast min]) >= $hold_margin} break
        set inst [fxe_eco::new_buffer BUFx2_ASAP7_75t_L [list $pin_name] $x $y eco_hold]
        incr count
        if {[fxe_eco::pin_slack $pin_name slow max] < 0} {
            fxe_eco::remove_buffer $inst
            incr count -1
            break
        }
    }
    set worst [expr {min([fxe_eco::pin_slack $pin_name slow min], [fxe_eco::pin_slack $pin_name fast min])}]
    lappend routed_lines [format "  hold  %s: %d buffers, hold %.1f ps at the worse corner before routing" \
        $pin_name $count $worst]
    if {$worst < 0} { incr hold_left }
}

# SLEW MISSES
set slew_pins [dict create]
foreach scene {slow fast} {
    foreach pin_name [lindex [fxe_eco::limit_pins $scene max_slew] 2] {
        set inst [fxe_eco::driver $pin_name]
        if {$inst eq "NULL" || [fxe_eco::fastest [$inst getMaster]] ne [$inst getMaster]} continue
        set net [[fxe_eco::iterm $pin_name] getNet]
        dict lappend slew_pins [$net getName] $pin_name
    }
}
set slew_left 0
dict for {net_name pins} $slew_pins {
    set pins [lsort -unique $pins]
    set net [$fxe_eco::block findNet $net_name]
    set cx 0
    set cy 0
    foreach pin_name $pins {
        lassign [[fxe_eco::iterm $pin_name] getAvgXY] ok x y
        incr cx $x
        incr cy $y
    }
    set cx [expr {$cx / [llength $pins]}]
    set cy [expr {$cy / [llength $pins]}]
    set reach 0
    foreach pin_name $pins {
        lassign [[fxe_eco::iterm $pin_name] getAvgXY] ok x y
        set reach [expr {max($reach, abs($x - $cx) + abs($y - $cy))}]
    }
    set reach [expr {$reach + 5000}]
    set far {}
    set setup_worst 1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        if {abs($x - $cx) + abs($y - $cy) > $reach} continue
        lappend far [$iterm getName]
        set setup_worst [expr {min($setup_worst, [fxe_eco::pin_slack [$iterm getName] slow max -through])}]
    }
    if {$setup_worst < 30} {
        lappend routed_lines [format "  slew  %s: %d pins over, left as it is (setup through its far loads %.1f ps)" \
            $net_name [llength $pins] $setup_worst]
        incr slew_left
        continue
    }
    set inst [fxe_eco::new_buffer BUFx4_ASAP7_75t_L $far $cx $cy eco_slew]
    lappend routed_lines [format "  slew  %s: %d pins over; %s drives %d of its loads (setup through them %.1f ps before)" \
        $net_name [llength $pins] [$inst getName] [llength $far] $setup_worst]
}

if {![llength $fxe_eco::added]} {
    lappend fxe_eco::report "routed repair  nothing to mend: no hold miss, and no slew pin on a driver at its fastest flavor"
    lappend fxe_eco::report {*}$routed_lines
    return
}

# PLACEMENT
# Only the new cells move: the others are locked and get their status back afterwards
set status [dict create]
foreach inst [$fxe_eco::block getInsts] {
    if {[lsearch -exact $fxe_eco::added $inst] >= 0} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$fxe_eco::block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    } elseif {[lsearch -exact $fxe_eco::added $inst] < 0} {
        utl::error FLW 971 "$name appeared during legalization"
    }
}
foreach inst $fxe_eco::added {
    if {![$inst isPlaced]} { utl::error FLW 972 "[$inst getName] was not placed" }
}

# ROUTING
# The router checks every net's connectivity again. On run post-1.0-signoff it stopped (DRT-0206) on two
# nets that the repair had not touched, pix_tdata[229] and cfg_clk, whose kept wires did not reach their
# port pins, so every net with a port is routed again too.
foreach bterm [$fxe_eco::block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { fxe_eco::touch_net $net }
}
set rerouted 0
foreach net_name [dict keys $fxe_eco::touched] {
    set net [$fxe_eco::block findNet $net_name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
fxe_eco::clear_cells
# NOTCH EDGE STRIPS
# In release 1.2's first run the router, routing the port nets again, left an M2 shape of pix_tdata[54]
# 13 nm from the notch obstruction on the vertical edge (M2 spacing) through every iteration and a retry.
# The first detailed route had kept M1 to M3 away from that edge. For the repair's routing only, M1 to M3
# are kept off a strip inside both inner edges of the notch: 0.2 um on the layers that run along the
# edge, so that no track there can take a via, and 0.1 um on the layer that runs into it, so that a via
# cap on the nearest free track still clears the strip. Cells start 2.16 um from the edge and the pins
# there are on M4 and M5, so the strips take no pin and no cell. They are removed again before the
# database is written.
set die [$fxe_eco::block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set wide [expr {round(0.2 * [$fxe_eco::block getDbUnitsPerMicron])}]
set narrow [expr {round(0.1 * [$fxe_eco::block getDbUnitsPerMicron])}]
set strips {}
foreach layer_name {M1 M2 M3} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [list $wide $narrow] along_x along_y
    } else {
        lassign [list $narrow $wide] along_x along_y
    }
    # the vertical edge, x = notch_x above notch_y, and the horizontal edge, y = notch_y right of notch_x
    lappend strips [odb::dbObstruction_create $fxe_eco::block $layer \
        [expr {$notch_x - $along_x}] $notch_y $notch_x [$die yMax]]
    lappend strips [odb::dbObstruction_create $fxe_eco::block $layer \
        $notch_x [expr {$notch_y - $along_y}] [$die xMax] $notch_y]
}
utl::info FLW 953 "Kept M1 to M3 off [llength $strips] strips along the notch edges for the repair's routing"

global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_2_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
fxe_eco::route $route_args $::env(REPORTS_DIR)/5_2_2_eco_route_drc.rpt

# A net that the router leaves with a violation loses its wires and is routed again on its own, up to twice.
# In release 1.2's first run one port net on the notch edge (pix_tdata[54]) kept an M2 spacing violation to
# the die boundary through all 64 iterations.
for {set pass 1} {$pass <= 2 && [file exists $::env(REPORTS_DIR)/5_2_2_eco_route_drc.rpt]} {incr pass} {
    set stream [open $::env(REPORTS_DIR)/5_2_2_eco_route_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    set nets {}
    foreach name $names {
        set name [string range $name 4 end]
        set net [$fxe_eco::block findNet $name]
        if {$net eq "NULL"} { set net [$fxe_eco::block findNet [regsub -all {([][])} $name {\\\1}]] }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend nets $net }
    }
    if {![llength $nets]} break
    utl::info FLW 979 "Routing [llength $nets] nets again that the router left with violations: [lmap net [lrange $nets 0 4] {$net getName}]"
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    fxe_eco::route $route_args $::env(REPORTS_DIR)/5_2_2_eco_route_drc.rpt
}
foreach strip $strips { odb::dbObstruction_destroy $strip }
fxe_eco::check_routing $fxe_eco::block $::env(REPORTS_DIR)/5_2_2_eco_route_drc.rpt

# EXTRACTION AGAIN
set routed_odb $::env(RESULTS_DIR)/5_2_2_eco_route.odb
write_db $routed_odb
set spef $::env(RESULTS_DIR)/5_2_2_eco_route.spef
set stream [open $extract_script w]
puts $stream [join [list \
    "read_db $routed_odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $spef"] \n]
close $stream
file delete $spef
if {[catch {exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $extract_script \
        > $::env(LOG_DIR)/5_2_2_eco_extract.log 2>@1} message]} {
    utl::error FLW 975 "Extraction after the routed repair stopped, see 5_2_2_eco_extract.log: $message"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

set fxe_eco::report [concat $fxe_eco::report [list \
    "routed repair  [llength $fxe_eco::added] cells added, $rerouted nets routed again, 0 router violations; before routing $hold_left hold endpoints and $slew_left slew nets left"] \
    $routed_lines]
fxe_eco::summary routed
