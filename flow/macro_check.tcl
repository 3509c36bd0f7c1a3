source [file join [file dirname [info script]] checks.tcl]

check_macros_legal

# Endpoints are checked here, in a fresh session, and not right after the scan swap: there the timer
# still held the nets that the floorplan's repair had just rebuilt and named 5 good endpoints unconstrained.
check_constrained_endpoints
