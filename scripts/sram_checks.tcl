# Worst setup and hold slack at the SRAM inputs of a database, one mode and one corner a session, and a check
# that the SDC derates the SRAMs' setup and hold checks by 10% (doc/plan.rst, "Memories").
#
# SRAM_ODB     the database; a SPEF of the same name beside it is read, else the placement estimate is used
# SRAM_CORNER  SS, TT or FF
# SRAM_SDC     the SDC of the mode
# SRAM_MODE    the mode's name, for the report
#
# For the worst setup pin and the worst hold pin, the check derates of both SRAM kinds are then set to 1.0
# and the slack is taken again. The checks are about 50 ps, so the 10% derate is worth about 5 ps: a slack
# that grows by less than 1 ps means that the SDC left the checks underated. Exits 1 on an error or on a
# negative slack.
set odb $::env(SRAM_ODB)
set corner $::env(SRAM_CORNER)
set sdc $::env(SRAM_SDC)
set mode $::env(SRAM_MODE)
set errors 0

proc error_line {text} {
    global errors
    incr errors
    puts "ERROR $text"
}

proc ps {seconds} {
    return [format %+.1f [expr {$seconds * 1e12}]]
}

# ONE CORNER
switch $corner {
    SS { set libraries $::env(SLOW_LIB_FILES) }
    FF { set libraries $::env(FAST_LIB_FILES) }
    TT { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    default {
        puts "ERROR unknown corner $corner (SS, TT or FF)"
        exit 1
    }
}
foreach file [list $odb $sdc] {
    if {![file exists $file]} {
        puts "ERROR no file $file"
        exit 1
    }
}
foreach library $libraries {
    read_liberty $library
}
read_db $odb
set block [ord::get_db_block]
read_sdc $sdc
# A database with a SPEF beside it has its clock tree, and its clocks are propagated; without one the
# clocks stay ideal and the wires are estimated from the placement
set spef [file rootname $odb].spef
if {[file exists $spef]} {
    set_propagated_clock [all_clocks]
    read_spef $spef
    set parasitics "extracted ([file tail $spef]), propagated clocks"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate, ideal clocks"
}

# SRAM INPUTS
set srams {fakeram_256x128 fakeregfile_128x64}
set pins {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $srams [[$inst getMaster] getName]] < 0} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] == 1} { lappend pins $pin }
        }
    }
}
if {[llength $pins] == 0} {
    puts "ERROR no connected SRAM input in $odb"
    exit 1
}

# A pin's slack in seconds; get_property gives it in the Liberty's time unit, and an empty value or INF
# for an untimed pin
proc slack_of {pin property} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return ""
    }
    return [sta::time_ui_sta $slack]
}

# The worst slack of a kind over the SRAM inputs, and its pin
proc worst {pins property} {
    set worst_slack 1.0
    set worst_pin ""
    foreach pin $pins {
        set slack [slack_of $pin $property]
        if {$slack eq ""} continue
        if {$slack < $worst_slack} {
            set worst_slack $slack
            set worst_pin $pin
        }
    }
    return [list $worst_slack $worst_pin]
}

puts "sram_checks [file tail $odb] mode $mode corner $corner, $parasitics, [llength $pins] SRAM inputs"

# The block's timing models carry no SRAM check, which holds while no input port reaches an SRAM input
set port_paths [llength [sta::find_timing_paths -from [all_inputs] -to $pins -path_delay min_max \
    -group_path_count 100 -endpoint_path_count 1]]
puts "sram $mode $corner paths from input ports to SRAM inputs: $port_paths"
set result [dict create]
foreach {check property} {setup slack_max hold slack_min} {
    lassign [worst $pins $property] slack pin
    if {$pin eq ""} {
        error_line "$check: no timed SRAM input"
        continue
    }
    dict set result $check [list $slack $pin]
}

# The check derate: the same pins without it
foreach kind $srams {
    set_timing_derate -early -cell_check 1.0 [get_lib_cells */$kind]
    set_timing_derate -late -cell_check 1.0 [get_lib_cells */$kind]
}
dict for {check entry} $result {
    lassign $entry slack pin
    set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
    set underated [slack_of $pin $property]
    if {$underated eq ""} {
        error_line "$check at [get_full_name $pin]: no slack without the check derate"
        continue
    }
    set gain [expr {$underated - $slack}]
    set name [get_full_name $pin]
    puts [format "sram %s %s %s worst %s ps at %s (%s ps without the check derate)" \
        $mode $corner $check [ps $slack] $name [ps $underated]]
    if {$gain < 1e-12} {
        error_line "$check at $name: the slack grows by [ps $gain] ps without the check derate; the SDC does not derate the SRAM checks"
    }
    if {$slack < 0} {
        error_line "$check at $name: [ps $slack] ps"
    }
}

if {$errors} {
    puts "sram_checks failed: $errors errors"
    exit 1
}
puts "sram_checks passed: mode $mode corner $corner"
