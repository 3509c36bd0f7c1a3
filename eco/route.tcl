# METAL-ONLY ECO
# Runs in the flow variant of the change, on the release's final database copied there as eco_start.odb.
# The spares are rewired while the global router tracks the changed nets, only those nets lose their
# wires, and the detailed router connects them while every other net is held (hold.tcl). No cell is
# added, moved or resized, and the fill stays.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# The changed nets, clock leaves included, are routed on M2 to ECO_TOP_LAYER only, so that the masks
# above it stay as they are. Every held net keeps its own layers. Revision 1 needs M5: on M2 to M4 the
# router found no path from the vector port vec_tuser[0], whose pin is on M4 at the west edge (DRT-0255).
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

source [file join [file dirname [info script]] map.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] audit.tcl]
set cells_before [eco::cells]

# MAPPING
global_route -start_incremental
foreach table $::env(ECO_TABLES) {
    source $table
}
eco::map

# CLEARED CELLS
# The detailed router can stop with DRT-1231 (a pin without an access point), as release 1.2's ECO stage
# did. The stage then lists the pin in eco_clear.txt and stops, and runs again from the start in a new
# session, where the nets of each listed cell lose their wires too.
set clear_file $::env(OBJECTS_DIR)/eco_clear.txt
set cleared {}
if {[file exists $clear_file]} {
    set stream [open $clear_file]
    foreach line [split [string trim [read $stream]] \n] {
        if {![regexp {^(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} {
            utl::error FLW 1020 "$clear_file: cannot read the line '$line'"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { utl::error FLW 1021 "$clear_file names no cell $inst_name" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $pin_name} continue
            lappend cleared [$net getName]
        }
    }
    close $stream
}

# WIRES OFF THE CHANGED NETS
set rerouted [lsort -unique [concat [dict keys $eco::touched] $cleared]]
foreach net_name $rerouted {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 1022 "[llength $rerouted] nets lose their wires, [llength $cleared] of them for cleared cells"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# DETAILED ROUTING
eco::hold $rerouted
eco::clear_access_points
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete $drc_report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message options]
set log [utl::teeStringEnd]
if {$failed} {
    set pins [lmap {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
    if {![llength $pins]} { return -options $options $message }
    set stream [open $clear_file a]
    puts $stream [join [lsort -unique $pins] \n]
    close $stream
    utl::error FLW 1023 "The router found no access point on [llength [lsort -unique $pins]] pins ([lindex $pins 0]); they are listed in $clear_file for the next run"
}
eco::release

# AUDIT
eco::audit $cells_before $rerouted $drc_report

# RESULT
set stream [open $::env(REPORTS_DIR)/eco_map.rpt w]
puts $stream [join $eco::report \n]
puts $stream "\nnets routed again: [llength $rerouted]"
puts $stream [join $rerouted \n]
close $stream
write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The constraints are the release's
foreach stage {6_1_fill 6_final} {
    file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/$stage.sdc
}
