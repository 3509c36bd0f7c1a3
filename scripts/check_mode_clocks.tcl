set odb $::env(CLOCKS_ODB)
set mode $::env(CLOCKS_MODE)
set sdc $::env(CLOCKS_SDC)
foreach path [list $odb $sdc] {
    if {![file exists $path]} {
        puts "ERROR no file $path"
        exit 1
    }
}

# KIT VIEWS
# The kit's own Liberty, as the flow and make views read it
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $odb
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc

# TIMED REGISTERS
# A clock that reaches a register's clock pin can still carry no edge past a clock gate, so a register
# counts as timed only when one of its other pins has a finite slack.
set on_clock 0
set timed 0
set untimed {}
foreach clock_pin [all_registers -clock_pins] {
    if {[llength [get_property $clock_pin clocks]] == 0} {
        continue
    }
    incr on_clock
    set register [get_cells -of_objects $clock_pin]
    set found 0
    foreach pin [get_pins -of_objects $register] {
        if {$pin eq $clock_pin} {
            continue
        }
        if {[get_property $pin slack_max] ne "INF"} {
            set found 1
            break
        }
    }
    if {$found} {
        incr timed
    } else {
        lappend untimed [get_full_name $register]
    }
}
puts "mode $mode: $timed of $on_clock registers on a clock are timed"
foreach name [lrange [lsort $untimed] 0 9] {
    puts "  untimed: $name"
}
set channel [open $::env(CLOCKS_OUT) w]
puts $channel "$mode $timed $on_clock"
close $channel
if {$timed < $on_clock} {
    puts "ERROR mode $mode: [llength $untimed] registers on a clock have no timed pin"
    exit 1
}
