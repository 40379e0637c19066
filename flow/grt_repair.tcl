# More rounds of timing repair on the global routes, then the global-route report.
#
# The flow's own repair at global route ends within a few picoseconds of met, but legalising its new
# and resized cells (moves of up to 18 um) and routing their nets again lost about 100 ps in run E1c
# (-3.1 ps at the end of the repair, -107.5 ps after the reroute, on a lane's key-to-context path
# whose buffered net came back at 53.7 fF). Each round here repairs setup and hold on the new
# routes, legalises and routes the changed nets again. Rounds stop when both are met, when a round
# gains less than 5 ps of setup, or after GRT_REPAIR_ROUNDS. GRT_REPAIR_SETUP_MARGIN (ps) is the
# setup margin of these rounds alone.
set grt_rounds [expr {[env_var_exists_and_non_empty GRT_REPAIR_ROUNDS] ? $::env(GRT_REPAIR_ROUNDS) : 0}]
set grt_margin [expr {[env_var_exists_and_non_empty GRT_REPAIR_SETUP_MARGIN] ? $::env(GRT_REPAIR_SETUP_MARGIN) : 0}]
set grt_report [open $::env(REPORTS_DIR)/5_grt_repair.rpt w]
# the flow's resistance-aware layer assignment (ENABLE_RESISTANCE_AWARE) for these reroutes too
set grt_res_aware [expr {[env_var_equals ENABLE_RESISTANCE_AWARE 1] ? "-resistance_aware" : ""}]

proc grt_slack_line {label} {
  return [format "%-16s setup %8.1f ps  TNS %10.1f ps  hold %7.1f ps  instances %d" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [llength [[ord::get_db_block] getInsts]]]
}

estimate_parasitics -global_routing
set line [grt_slack_line "flow's reroute"]
puts $line
puts $grt_report $line
flush $grt_report
set saved_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set ::env(SETUP_SLACK_MARGIN) $grt_margin
for {set round 1} {$round <= $grt_rounds} {incr round} {
  set setup_before [sta::worst_slack_cmd max]
  if {$setup_before >= 0 && [sta::worst_slack_cmd min] >= 0} {
    puts $grt_report "round $round: setup and hold met, no repair"
    break
  }
  global_route -start_incremental
  repair_timing_helper
  set line [grt_slack_line "round $round repair"]
  puts $line
  puts $grt_report $line
  detailed_placement
  # An incremental reroute routes only the changed nets and can end congested where it may not
  # move others (GRT-0116 after round 1 at margin 0, where margin 20 passed). The whole global
  # route then runs again, and a congested result stops the stage. Its routes are new, so the next
  # round repairs on them whatever this round gained.
  set whole 0
  if {[catch {global_route -end_incremental {*}$grt_res_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_$round.rpt} message]} {
    if {![string match *GRT-0116* $message]} {
      error $message
    }
    puts $grt_report "round $round: incremental reroute congested (GRT-0116), whole global route again"
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_$round.rpt {*}$::env(GLOBAL_ROUTE_ARGS) {*}$grt_res_aware
    set whole 1
  }
  estimate_parasitics -global_routing
  set line [grt_slack_line "round $round reroute"]
  puts $line
  puts $grt_report $line
  flush $grt_report
  if {!$whole && [sta::worst_slack_cmd max] - $setup_before < 5e-12} {
    puts $grt_report "round $round gained less than 5 ps of setup; no further round"
    break
  }
}
set ::env(SETUP_SLACK_MARGIN) $saved_margin
close $grt_report
write_guides $::env(RESULTS_DIR)/route.guide

source flow/route_report.tcl
