namespace eval fxe_eco {}

# ROUTING AUDIT
# A missing router report counts as a failure, since the router writes one even when it is empty.
proc fxe_eco::check_routing {block drc_report} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    if {[llength $unrouted]} {
        utl::error FLW 973 "[llength $unrouted] nets have no wires after the routed repair, such as [lindex $unrouted 0]"
    }
    if {![file exists $drc_report]} {
        utl::error FLW 976 "The detailed router wrote no report $drc_report"
    }
    set stream [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    if {$drc_count} {
        utl::error FLW 974 "The detailed router left $drc_count violations after the routed repair"
    }
}
