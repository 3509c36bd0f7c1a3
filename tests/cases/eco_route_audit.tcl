read_db $::env(FXE_CHECK_ODB)
source $::env(FXE_FLOW_DIR)/eco_route_check.tcl
set block [ord::get_db_block]
set case $::env(FXE_ROUTE_CASE)
set report $::env(FXE_ROUTE_WORK)/$case.rpt
file mkdir $::env(FXE_ROUTE_WORK)
file delete $report

# BAD INPUT
switch $case {
    clean {
        close [open $report w]
    }
    unrouted {
        close [open $report w]
        set victim NULL
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            set victim $net
            break
        }
        if {$victim eq "NULL"} {
            utl::error FLW 977 "[file tail $::env(FXE_CHECK_ODB)] has no routed signal net"
        }
        odb::dbWire_destroy [$victim getWire]
        puts "Removed the wires of [$victim getName]"
    }
    violation {
        file copy $::env(FXE_CASES_DIR)/eco_route_violation.rpt $report
    }
    no_report {}
    default {
        utl::error FLW 978 "Unknown case $case"
    }
}

fxe_eco::check_routing $block $report
puts "Routing audit passed on case $case"
