source [file join [file dirname [info script]] checks.tcl]

check_supply_pins
