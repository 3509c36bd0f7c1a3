# Global route of the placed design, without a clock tree, to judge the crossbar wiring and the
# outline early. It leaves the flow's databases alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/route_trial_congestion.rpt
write_db $::env(RESULTS_DIR)/route_trial.odb
