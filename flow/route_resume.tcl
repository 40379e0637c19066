# Continues a detailed route that flow/detail_route_steps.tcl stopped at a time limit, from the
# database that it wrote (ROUTE_PART_DB in RESULTS_DIR), at the round in DETAILED_ROUTE_START_ROUND,
# with the arguments of the flow's detailed route; then, as the flow's route stage, the antenna
# repair, the checks and 5_2_route.odb. Run by flow/route.sh through the flow's 'run' target.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_PART_DB) 5_1_grt.sdc
source flow/detail_route_steps.tcl
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
lappend route_args -verbose 1 -drc_report_iter_step 5
log_cmd detailed_route {*}$route_args

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iterations 1
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr iterations
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "route_resume: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
