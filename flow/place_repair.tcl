# Setup repair on the legal placement, before the clock tree, written as 3_6_place_repair.odb
# The placed design is judged before the tree, so its long paths are repaired here, with ideal clocks and
# placement estimates. Hold waits for the tree, whose skew decides it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

proc slack_ps {kind} {
  expr {[sta::worst_slack_cmd $kind] * 1e12}
}

estimate_parasitics -placement
puts [format "Placement repair before: setup WNS %.1f ps, TNS %.1f ps" [slack_ps max] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "Placement repair after: setup WNS %.1f ps, TNS %.1f ps" [slack_ps max] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
