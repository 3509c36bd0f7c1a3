# STATE
# Hook scripts run inside a procedure, so the ECO keeps its state and procedures in a namespace
namespace eval fxe_eco {
    variable block [ord::get_db_block]
    variable twins [dict create]
    variable original [dict create]
    variable report {}
    variable scratch $::env(OBJECTS_DIR)/eco_check.txt
    variable logic 0
    variable fast 0
}

# PROCEDURES
# Size, site, pin shapes and routing obstructions of a master, in a form that compares as a string
proc fxe_eco::footprint {master} {
    set terms {}
    foreach term [$master getMTerms] {
        set boxes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend boxes [list [fxe_eco::layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend terms [list [$term getName] [$term getSigType] [$term getIoType] [lsort $boxes]]
    }
    # Implant obstructions mark the flavor itself, so only metal and cut obstructions count
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
        lappend obstructions [list [fxe_eco::layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
        [lsort -index 0 $terms] [lsort $obstructions]]
}

proc fxe_eco::layer {box} {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} { return via }
    return [$layer getName]
}

# Fastest flavor of a standard cell that both the database and the Liberty hold
proc fxe_eco::fastest {master} {
    variable twins
    set name [$master getName]
    if {[dict exists $twins $name]} { return [dict get $twins $name] }
    set twin $master
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem]} {
        foreach flavor {SL L R} {
            set candidate [[ord::get_db] findMaster $stem$flavor]
            if {$candidate eq "NULL" || ![llength [get_lib_cells -quiet */$stem$flavor]]} continue
            set twin $candidate
            break
        }
    }
    if {$twin ne $master && [fxe_eco::footprint $twin] ne [fxe_eco::footprint $master]} {
        utl::error FLW 990 "Swap table: $name and [$twin getName] differ in size, pins or obstructions"
    }
    dict set twins $name $twin
    return $twin
}

proc fxe_eco::swap {inst master} {
    variable original
    set name [$inst getName]
    if {![dict exists $original $name]} { dict set original $name [[$inst getMaster] getName] }
    fxe_eco::replace $inst [$master getName]
}

proc fxe_eco::replace {inst master_name} {
    variable fast
    incr fast [expr {[string match *_SL $master_name] - [fxe_eco::is_slvt $inst]}]
    replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
}

proc fxe_eco::is_slvt {inst} {
    return [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
}

# Fill, tap and decap cells count on neither side, as in the layout check
proc fxe_eco::count_cells {} {
    variable block
    variable logic 0
    variable fast 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr logic
        incr fast [fxe_eco::is_slvt $inst]
    }
}

proc fxe_eco::slvt_share {} {
    variable logic
    variable fast
    return [expr {100.0 * $fast / $logic}]
}

# Worst slack, total negative slack and endpoints under a margin at one corner, in ps.
# find_timing_paths takes the margin in ps, and a path end gives its slack in seconds.
proc fxe_eco::timing {scene side {margin 0.0}} {
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set worst ""
    if {![llength $ends]} {
        set worst [expr {[[lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0] slack] * 1e12}]
    }
    set total 0.0
    foreach end $ends {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    return [list $worst $total [llength $ends] $ends]
}

# Pins over a Liberty limit in one corner, from report_check_types
proc fxe_eco::limit_pins {scene check} {
    variable scratch
    report_check_types -$check -corner $scene -no_line_splits -digits 2 > $scratch
    set summary [fxe_eco::read_text $scratch]
    set header [string map {_ " "} [string range $check 4 end]]
    if {![regexp "max $header" $summary]} {
        utl::error FLW 991 "report_check_types gave no max $header section at $scene"
    }
    report_check_types -$check -violators -corner $scene -no_line_splits -max_count 1000000 -digits 2 > $scratch
    set pins {}
    set worst ""
    foreach line [split [fxe_eco::read_text $scratch] \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit value]} {
            utl::error FLW 992 "Unparsed line of max $header at $scene: $line"
        }
        lappend pins $pin
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    return [list [llength $pins] $worst $pins]
}

proc fxe_eco::read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

proc fxe_eco::summary {stage} {
    variable report
    lassign [fxe_eco::timing slow max] worst total count
    lappend report [format "%-6s setup SS   WNS %8.1f ps  TNS %9.1f ps  %d endpoints" $stage $worst $total $count]
    foreach scene {slow fast} corner {SS FF} {
        lassign [fxe_eco::timing $scene min] worst total count
        set close [lindex [fxe_eco::timing $scene min $::env(FXE_ECO_HOLD_MARGIN)] 2]
        lappend report [format "%-6s hold %s    WNS %8.1f ps  %d endpoints, %d under the margin" \
            $stage $corner $worst $count $close]
    }
    foreach check {max_slew max_capacitance} unit {ps fF} {
        foreach scene {slow fast} corner {SS FF} {
            lassign [fxe_eco::limit_pins $scene $check] count worst
            if {$worst eq ""} { set worst - }
            lappend report [format "%-6s %-15s %s  %d pins over, worst %s %s" $stage $check $corner $count $worst $unit]
        }
    }
}

proc fxe_eco::driver {pin_name} {
    variable block
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        # The database keeps the brackets of a register's name escaped
        set iterm [$block findITerm [string map [list "\[" "\\\[" "\]" "\\\]"] $pin_name]]
    }
    if {$iterm eq "NULL"} { return NULL }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { return NULL }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { return [$candidate getInst] }
    }
    return NULL
}

# Standard cell of a path pin, or NULL for a port, a macro or a clock tree cell
proc fxe_eco::path_inst {pin} {
    set instance [$pin instance]
    if {$instance eq "NULL" || $instance eq [sta::top_instance]} { return NULL }
    set inst [sta::sta_to_db_inst $instance]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { return NULL }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return NULL }
    }
    return $inst
}

# Instances on hold paths under the margin that the ECO has swapped
proc fxe_eco::hold_offenders {margin} {
    variable original
    set found [dict create]
    foreach scene {slow fast} {
        set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 4 -slack_max $margin]
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set inst [fxe_eco::path_inst $pin]
                if {$inst ne "NULL" && [dict exists $original [$inst getName]]} { dict set found [$inst getName] $inst }
            }
        }
    }
    return [dict values $found]
}

# INPUT
# The flow drops HOLD_SLACK_MARGIN after global routing, so config.mk passes it on as FXE_ECO_HOLD_MARGIN
set hold_margin $::env(FXE_ECO_HOLD_MARGIN)
set slvt_limit $::env(SLVT_LIMIT_PCT)
set eco_start [clock seconds]
set masters_before [dict create]
foreach inst [$fxe_eco::block getInsts] {
    dict set masters_before [$inst getName] [$inst getMaster]
}

# SWAP TABLE
# Every master in use gets its fastest flavor here, so a twin that differs stops the stage before any work
foreach master [lsort -unique [dict values $masters_before]] {
    fxe_eco::fastest $master
}

# PARASITICS
set wired 0
foreach net [$fxe_eco::block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr wired }
}
if {!$wired} {
    utl::error FLW 993 "No signal net has routed wires, so there is nothing to extract"
}
# Extraction reorders the wires that it reads, which moved metal shapes in the GDS, so it runs in a session of
# its own on the routed database. A Vt swap changes no wire, so its SPEF holds for the swapped design.
set spef $::env(RESULTS_DIR)/5_2_1_eco.spef
set extract_script $::env(OBJECTS_DIR)/eco_extract.tcl
set stream [open $extract_script w]
puts $stream [join [list \
    "read_db $::env(RESULTS_DIR)/5_2_route.odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $spef"] \n]
close $stream
file delete $spef
if {[catch {exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $extract_script \
        > $::env(LOG_DIR)/5_2_1_eco_extract.log 2>@1} message]} {
    utl::error FLW 994 "Extraction stopped, see 5_2_1_eco_extract.log: $message"
}
set extracted 0
if {[file exists $spef]} {
    set extracted [exec grep -c {^\*D_NET} $spef]
}
if {$extracted < $wired} {
    utl::error FLW 989 "Extraction wrote $extracted nets for $wired routed signal nets"
}
read_spef -corner slow $spef
read_spef -corner fast $spef
set_propagated_clock [all_clocks]
lappend fxe_eco::report "parasitics     $extracted nets from $wired routed signal nets, read at SS and FF"

# BEFORE
fxe_eco::summary before
fxe_eco::count_cells
set slvt_before [fxe_eco::slvt_share]

# SETUP
# repair_timing -sequence vt_swap stops with signal 11 in the global router's callback on a routed database
# without global routes, so the cells of each failing path at SS get their fastest flavor here, pass by pass.
set setup_swaps 0
for {set pass 0} {$pass < 10} {incr pass} {
    set swapped 0
    foreach end [lindex [fxe_eco::timing slow max] 3] {
        foreach pin [[$end path] pins] {
            set inst [fxe_eco::path_inst $pin]
            if {$inst eq "NULL"} continue
            set twin [fxe_eco::fastest [$inst getMaster]]
            if {$twin eq [$inst getMaster] || [fxe_eco::slvt_share] >= $slvt_limit} continue
            fxe_eco::swap $inst $twin
            incr swapped
        }
    }
    incr setup_swaps $swapped
    if {!$swapped} break
}

# SLEW
# Each pin over its limit gets the fastest flavor of its net's driver, and hold is checked after
set slew_swaps 0
set remaining_slew [dict create]
foreach scene {slow fast} corner {SS FF} {
    foreach pin [lindex [fxe_eco::limit_pins $scene max_slew] 2] {
        set inst [fxe_eco::driver $pin]
        if {$inst eq "NULL"} {
            dict lappend remaining_slew "a port, a macro or the clock tree" "$corner $pin"
            continue
        }
        set twin [fxe_eco::fastest [$inst getMaster]]
        if {$twin eq [$inst getMaster]} {
            dict lappend remaining_slew "[$inst getName] ([$twin getName], the fastest flavor)" "$corner $pin"
            continue
        }
        if {[fxe_eco::slvt_share] >= $slvt_limit} {
            dict lappend remaining_slew "[$inst getName] (SLVT share at its limit)" "$corner $pin"
            continue
        }
        fxe_eco::swap $inst $twin
        incr slew_swaps
    }
}

# HOLD
# A swap on a hold path under the margin at either corner is undone, and the loop runs until none is left
set undone 0
for {set pass 0} {$pass < 10} {incr pass} {
    set offenders [fxe_eco::hold_offenders $hold_margin]
    if {![llength $offenders]} break
    foreach inst $offenders {
        set name [$inst getName]
        fxe_eco::replace $inst [dict get $fxe_eco::original $name]
        dict unset fxe_eco::original $name
        incr undone
    }
}
if {[llength [fxe_eco::hold_offenders $hold_margin]]} {
    utl::error FLW 998 "Swapped cells remain on hold paths under $hold_margin ps after $pass passes"
}

# AFTER
# The extracted wires still hold, so the SPEF is read again in case repair replaced any net's parasitics
read_spef -corner slow $spef
read_spef -corner fast $spef
fxe_eco::summary after
fxe_eco::count_cells
set slvt_after [fxe_eco::slvt_share]

# FINAL AUDIT
if {[llength [$fxe_eco::block getInsts]] != [dict size $masters_before]} {
    utl::error FLW 997 "The ECO added or removed instances, which needs new routing"
}
set changed 0
foreach inst [$fxe_eco::block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        utl::error FLW 995 "The ECO added $name, which needs new routing"
    }
    set before [dict get $masters_before $name]
    if {[$inst getMaster] eq $before} continue
    if {[fxe_eco::footprint [$inst getMaster]] ne [fxe_eco::footprint $before]} {
        utl::error FLW 996 "[$inst getName] changed from [$before getName] to [[$inst getMaster] getName], which differ in size or pins"
    }
    incr changed
}
if {$slvt_after > $slvt_limit} {
    utl::error FLW 999 [format "SLVT share %.1f%% is over the limit of %s%%" $slvt_after $slvt_limit]
}

# ROUTED REPAIR
source [file join [file dirname [info script]] eco_route.tcl]

# REPORT
lassign [fxe_eco::timing slow max] worst total count setup_ends
set lines $fxe_eco::report
lappend lines [format "swaps          %d kept (%d for setup, %d for slew, %d undone for hold at a margin of %s ps)" \
    $changed $setup_swaps $slew_swaps $undone $hold_margin]
lappend lines [format "SLVT share     %.1f%% before, %.1f%% after, limit %s%%" $slvt_before $slvt_after $slvt_limit]
lappend lines [format "run time       %d s" [expr {[clock seconds] - $eco_start}]]
lappend lines "remaining setup endpoints at SS: $count"
foreach end $setup_ends {
    set slower 0
    foreach pin [[$end path] pins] {
        set inst [fxe_eco::path_inst $pin]
        if {$inst ne "NULL" && [fxe_eco::fastest [$inst getMaster]] ne [$inst getMaster]} { incr slower }
    }
    set reason [expr {$slower ? "$slower cells not swapped (hold or SLVT limit)" : "every cell on the path has its fastest flavor"}]
    lappend lines [format "  %8.1f ps  %s: %s" [expr {[$end slack] * 1e12}] [get_full_name [[$end path] pin]] $reason]
}
lappend lines "remaining slew pins: [lindex [fxe_eco::limit_pins slow max_slew] 0] at SS, [lindex [fxe_eco::limit_pins fast max_slew] 0] at FF"
lappend lines "pins over the slew limit before the slew swaps, by the driver that no swap can speed up:"
dict for {driver pins} $remaining_slew {
    set corners [lmap entry $pins { lindex $entry 0 }]
    lappend lines [format "  %s drives %d at SS and %d at FF, such as %s" $driver \
        [llength [lsearch -all $corners SS]] [llength [lsearch -all $corners FF]] [lindex $pins 0 1]]
}
set stream [open $::env(REPORTS_DIR)/eco.rpt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

write_db $::env(RESULTS_DIR)/5_2_1_eco.odb
