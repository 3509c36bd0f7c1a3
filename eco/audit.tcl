# ROUTING AUDIT
# No cell may have changed, every changed net must have wires and the router must leave no violation.
# A missing router report counts as a failure, since the router writes one even when it is empty.

proc eco::cells {} {
    variable block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $cells
}

proc eco::audit {cells_before rerouted drc_report} {
    variable block
    set cells [eco::cells]
    set changed {}
    dict for {name place} $cells {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} { lappend changed $name }
    }
    if {[llength $changed] || [dict size $cells] != [dict size $cells_before]} {
        utl::error FLW 1024 "[llength $changed] cells were added, moved or resized, such as [lindex $changed 0]"
    }
    set unrouted {}
    foreach net_name $rerouted {
        set net [$block findNet $net_name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted $net_name
        }
    }
    if {[llength $unrouted]} {
        utl::error FLW 1025 "[llength $unrouted] changed nets have no wires, such as [lindex $unrouted 0]"
    }
    if {![file exists $drc_report]} { utl::error FLW 1026 "The detailed router wrote no report $drc_report" }
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    if {$violations} { utl::error FLW 1027 "The detailed router left $violations violations ($drc_report)" }
}
