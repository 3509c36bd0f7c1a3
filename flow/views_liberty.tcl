read_db $::env(VIEWS_ODB)

# MODE AND CORNER
# One corner a session: with both loaded, the fast model takes the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set libraries [dict get [dict create SS $::env(SLOW_LIB_FILES) FF $::env(FAST_LIB_FILES)] $corner]
foreach file $libraries {
    read_liberty $file
}
read_spef $::env(VIEWS_WORK)/fxe_$corner.spef
set model_sdc $::env(VIEWS_WORK)/model_$mode.sdc
read_sdc $model_sdc
set name [expr {$mode eq "func" ? "fxe_$corner" : "fxe_${mode}_$corner"}]

# DERATES
# write_timing_model sets the SDC's derates aside and would give nominal arcs. So the corner's delays are
# written out, derated here as the SDC derates them, and read back as annotations, which the model keeps.
set channel [open $model_sdc]
set sdc [read $channel]
close $channel
set derates [dict create]
foreach {line edge factor} [regexp -all -inline -line {^set_timing_derate -(early|late) ([0-9.]+)$} $sdc] {
    dict set derates $edge $factor
}
set macros [dict create]
foreach {line edge factor cell} [regexp -all -inline -line \
        {^set_timing_derate -cell_delay -(early|late) ([0-9.]+) \[get_lib_cells \{[^/]+/(\w+)\}\]$} $sdc] {
    dict set macros $cell $edge $factor
}
if {[dict size $derates] != 2 || [dict size $macros] != 2} {
    error "views_liberty: expected early and late derates for all cells and two macros in $model_sdc"
}

# EARLY CLOCK-TO-OUTPUT
# Liberty holds one delay an arc, and write_timing_model gives the latest path's. The hold view shifts each
# clock-to-output table by the spread between the latest and the earliest arrival at the pin, which the
# SDC's derates give here before the delays are annotated.
set spreads [dict create]
foreach port [get_ports -filter "direction == output"] {
    foreach rf {rise fall} {
        foreach delay {max min} {
            foreach end [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 1] {
                set clock [get_name [get_property $end startpoint_clock]]
                set arrival [get_property [lindex [get_property $end points] end] arrival]
                dict set spreads [get_name $port] $clock $rf $delay $arrival
            }
        }
    }
}

write_sdf -digits 4 -no_timestamp -no_version $::env(VIEWS_WORK)/$name.sdf

# Each delay is a (min::max) pair, derated early and late as the SDC derates it
proc derate_sdf {source target early late macros} {
    set input [open $source]
    set output [open $target w]
    set early_factor $early
    set late_factor $late
    while {[gets $input line] >= 0} {
        if {[regexp {\(CELLTYPE "(\w+)"\)} $line -> cell]} {
            set early_factor [expr {[dict exists $macros $cell] ? [dict get $macros $cell early] : $early}]
            set late_factor [expr {[dict exists $macros $cell] ? [dict get $macros $cell late] : $late}]
        }
        if {[regexp {\((IOPATH|INTERCONNECT) } $line -> kind]} {
            set cell_early [expr {$kind eq "INTERCONNECT" ? $early : $early_factor}]
            set cell_late [expr {$kind eq "INTERCONNECT" ? $late : $late_factor}]
            set text ""
            set start 0
            foreach {range min max} [regexp -all -inline -indices {\(([-0-9.]+)::([-0-9.]+)\)} $line] {
                append text [string range $line $start [expr {[lindex $range 0] - 1}]]
                append text [format "(%.4f::%.4f)" [expr {[string range $line {*}$min] * $cell_early}] \
                    [expr {[string range $line {*}$max] * $cell_late}]]
                set start [expr {[lindex $range 1] + 1}]
            }
            set line "$text[string range $line $start end]"
        }
        puts $output $line
    }
    close $input
    close $output
}

# MODEL
derate_sdf $::env(VIEWS_WORK)/$name.sdf $::env(VIEWS_WORK)/${name}_derated.sdf \
    [dict get $derates early] [dict get $derates late] $macros
read_sdf $::env(VIEWS_WORK)/${name}_derated.sdf
write_timing_model -library_name $name -cell_name fxe $::env(VIEWS_WORK)/$name.lib
file delete $::env(VIEWS_WORK)/$name.sdf $::env(VIEWS_WORK)/${name}_derated.sdf

# SUPPLY PINS
# The model lists VDD and VSS as plain inputs, which the netlist does not have, so they become pg_pins.
proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
proc supply_pins {text} {
    regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts
    regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0);\n" text
    foreach {name type} {VDD primary_power VSS primary_ground} {
        set count [regsub "pin\\(\"$name\"\\) \{\[^\}\]*\}" $text \
            "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}" text]
        if {$count != 1} {
            error "views_liberty: found $count $name pins in the model"
        }
    }
    return $text
}

# HOLD VIEW
# The late model with each clock-to-output table moved by its pin's spread. The top reads it with
# read_liberty -min.
set late_text [supply_pins [read_text $::env(VIEWS_WORK)/$name.lib]]
set lines {}
set pin ""
set shifted 0
foreach line [split $late_text "\n"] {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name_found]} {
        set pin $name_found
    } elseif {[regexp {related_pin : "(\w+)";} $line -> clock]} {
    } elseif {[regexp {^\s+cell_(rise|fall)\(} $line -> rf]} {
    } elseif {[regexp {^(\s+values\(")([^"]+)("\);)$} $line -> before values after] && [info exists rf]
              && [dict exists $spreads $pin $clock $rf max] && [dict exists $spreads $pin $clock $rf min]} {
        set spread [expr {[dict get $spreads $pin $clock $rf max] - [dict get $spreads $pin $clock $rf min]}]
        set moved {}
        foreach value [split $values ","] {
            lappend moved [format "%.5f" [expr {[string trim $value] - $spread}]]
        }
        set line "$before[join $moved ,]$after"
        incr shifted
        unset rf
    }
    if {[regexp {^\s+(rise|fall)_transition\(} $line]} {
        unset -nocomplain rf
    }
    lappend lines $line
}
set min_text [join $lines "\n"]
regsub {library \((\w+)\)} $min_text {library (\1_min)} min_text
puts "views_liberty: $shifted clock-to-output tables moved to the earliest arrival"
set arcs [regexp -all {timing_type : rising_edge;} $late_text]
if {$shifted != 2 * $arcs} {
    error "views_liberty: $arcs clock-to-output arcs, but $shifted tables moved"
}

foreach {library text} [list $name $late_text ${name}_min $min_text] {
    set channel [open $::env(VIEWS_WORK)/$library.lib w]
    puts -nonewline $channel $text
    close $channel
}
