# Placed timing for the run records: worst slacks, unconstrained endpoints, the worst paths and the cell mix.
# make timing-report
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -loops

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_design_area

set cells 0
set slvt 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
    if {[string match SDF* $master]} { incr flops }
}
puts "cells $cells, scan flops $flops, SLVT $slvt"
