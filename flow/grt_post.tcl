# SLEW AFTER TIMING REPAIR
# The global-route step repairs slew and capacitance first and timing after. Timing repair then moves,
# clones and resizes cells and adds hold buffers. On the global route of 9d4b5ec that left 2 nets whose
# far loads read up to 291.9 ps at SS (net17748: a BUFx5 60 um from its 30 loads), above the 256 ps that
# SLEW_MARGIN keeps in hand, and extraction after detailed routing reads such nets over Liberty's 320 ps.
# Design repair runs once more here, on the global-route parasitics with the same margins, and the
# guides are written again for the router. The worst slew at each corner goes to grt_slew.rpt.

set block [ord::get_db_block]
set before [llength [$block getInsts]]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
set added [expr {[llength [$block getInsts]] - $before}]
utl::info FLW 960 "Design repair after timing repair added $added cells"

# The worst slew at each corner, against Liberty's limit and against the limit less the margin
set scratch $::env(REPORTS_DIR)/grt_slew_scratch.txt
set lines [list "design repair after timing repair: $added cells added, SLEW_MARGIN $::env(SLEW_MARGIN)%"]
foreach scene {slow fast} corner {SS FF} {
    report_check_types -max_slew -corner $scene -no_line_splits -digits 1 > $scratch
    set stream [open $scratch]
    set text [read $stream]
    close $stream
    if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $text -> pin limit slew]} {
        utl::error FLW 961 "No worst max slew line at $scene in report_check_types"
    }
    set kept [expr {$limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
    lappend lines [format "worst slew %s  %6.1f ps at %s, limit %.1f ps, %.1f ps with the margin" \
        $corner $slew $pin $limit $kept]
    if {$slew > $kept} {
        utl::warn FLW 962 "Slew at $corner is $slew ps at $pin, over the $kept ps that the margin keeps"
    }
}
file delete $scratch
set stream [open $::env(REPORTS_DIR)/grt_slew.rpt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
write_guides $::env(RESULTS_DIR)/route.guide
