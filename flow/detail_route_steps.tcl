# The detailed router's rounds, given one at a time (detailed_route -single_step_dr) so that the
# flow chooses them: the router's own schedule (OpenROAD's FlexDR strategy: window size, offset,
# maze rounds, DRC, marker and fixed-shape costs, marker decay, rip-up mode, guide following)
# less the rounds listed in DETAILED_ROUTE_SKIP_ROUNDS. Rounds 0 to 2 rip up every net; from
# round 3 only nets at a violation. On this design round 2 took 77 minutes of a six-hour route
# and left 14,451 of round 1's 15,969 violations, while round 3 took them to 2,052
# (runs/route-full.rst), so round 2 is left out.
# What the router does on its own and this does not: widen later windows after congested ones.
# A second call (the flow's antenna reroute) is incremental and takes the router's own schedule.
#
# A route may stop at the end of the first round that ends DETAILED_ROUTE_STOP_MINUTES or more
# after it began, so that a run ends within its time; the database is then written as it stands
# and the state file says where (5_2_route_state.txt: 'stopped NEXT_ROUND VIOLATIONS', else
# 'complete'). flow/route_resume.tcl continues from that database at DETAILED_ROUTE_START_ROUND.
# The router keeps its violations only in memory, so a resumed route first makes one pass over the
# whole die in the router's incremental mode (rip-up mode 3), which reroutes no wired net and finds
# the violations; the rounds from the start round then rip up only nets at a violation. Tried on
# the flow's gcd: a route stopped after round 0 with 48 violations and resumed in a second process
# ended with none, as a route in one process with the same rounds did.

proc drt_schedule {} {
  set s 8
  set m 32
  # size offset maze_rounds drc marker fixed_shape decay ripup(0 drc, 1 all, 2 near drc) guide
  set rows {
    {7 0 3 1 0 1 0.95 1 1} {7 -2 3 1 1 1 0.95 1 1} {7 -5 3 1 1 1 0.95 1 1}
    {7 0 8 1 M 2 0.95 0 0} {7 -1 8 1 M 2 0.95 0 0} {7 -2 8 1 M 2 0.95 0 0}
    {7 -3 8 1 M 2 0.95 0 0} {7 -4 8 1 M 2 0.95 0 0} {7 -5 8 1 M 2 0.95 0 0}
    {7 -6 8 1 M 2 0.95 0 0}
    {7 0 8 2 M 3 0.95 0 0} {7 -1 8 2 M 3 0.95 0 0} {7 -2 8 2 M 3 0.95 0 0}
    {7 -3 8 2 M 3 0.95 0 0} {7 -4 8 2 M 3 0.95 0 0} {7 -5 8 2 M 4 0.95 0 0}
    {7 -6 8 2 M 4 0.95 0 0} {7 -3 8 1 M 4 0.95 1 0}
    {7 0 8 4 M 4 0.95 0 0} {7 -1 8 4 M 4 0.95 0 0} {7 -2 8 4 M 10 0.95 0 0}
    {7 -3 8 4 M 10 0.95 0 0} {7 -4 8 4 M 10 0.95 0 0} {7 -5 8 1 M 10 0.95 2 0}
    {7 -6 8 4 M 10 0.95 0 0} {5 -2 8 1 M 10 0.95 1 0}
    {7 0 8 8 2M 10 0.95 0 0} {7 -1 8 8 2M 10 0.95 0 0} {7 -2 8 8 2M 10 0.95 0 0}
    {7 -3 8 8 2M 10 0.95 0 0} {7 -4 8 1 M 50 0.95 2 0} {7 -5 8 8 2M 50 0.95 0 0}
    {7 -6 8 8 2M 50 0.95 0 0} {3 -1 8 1 M 50 0.95 1 0}
    {7 0 8 16 4M 50 0.95 0 0} {7 -1 8 16 4M 50 0.95 0 0} {7 -2 8 16 4M 50 0.95 0 0}
    {7 -3 8 1 M 50 0.95 2 0} {7 -4 8 16 4M 50 0.95 0 0} {7 -5 8 16 4M 50 0.95 0 0}
    {7 -6 8 16 4M 100 0.99 0 0} {3 -2 8 1 M 100 0.99 1 0}
    {7 0 16 16 4M 100 0.99 0 0} {7 -1 16 16 4M 100 0.99 0 0} {7 -2 16 1 M 100 0.99 2 0}
    {7 -3 16 16 4M 100 0.99 0 0} {7 -4 16 16 4M 100 0.99 0 0} {7 -5 16 16 4M 100 0.99 0 0}
    {7 -6 16 16 4M 100 0.99 0 0} {3 0 8 1 M 100 0.99 1 0}
    {7 0 32 32 8M 100 0.999 0 0} {7 -1 32 1 M 100 0.999 2 0} {7 -2 32 32 8M 100 0.999 0 0}
    {7 -3 32 32 8M 100 0.999 0 0} {7 -4 32 32 8M 100 0.999 0 0} {7 -5 32 32 8M 100 0.999 0 0}
    {7 -6 32 32 8M 100 0.999 0 0} {3 -1 8 1 M 100 0.999 1 0}
    {7 0 64 1 M 100 0.999 2 0} {7 -1 64 64 16M 100 0.999 0 0} {7 -2 64 64 16M 100 0.999 0 0}
    {7 -3 64 64 16M 100 0.999 0 0} {7 -4 64 64 16M 100 0.999 0 0} {7 -5 64 64 16M 100 0.999 0 0}
    {7 -6 64 64 16M 100 0.999 0 0}
  }
  set schedule {}
  foreach r $rows {
    lassign $r size offset maze drc marker fixed decay ripup guide
    # costs are multiples of the shape cost, markers of the marker cost (M), except round 0's 0
    if {[regexp {^(\d*)M$} $marker -> k]} {
      set marker [expr {($k eq "" ? 1 : $k) * $m}]
    } else {
      set marker [expr {$marker * $s}]
    }
    lappend schedule [list $size $offset $maze [expr {$drc * $s}] $marker [expr {$fixed * $s}] \
      $decay $ripup $guide]
  }
  return $schedule
}

if {[llength [info commands ::orfs_detailed_route]] == 0} {
  rename ::detailed_route ::orfs_detailed_route
}
set ::drt_stepped 0

proc ::detailed_route {args} {
  if {$::drt_stepped} {
    return [::orfs_detailed_route {*}$args]
  }
  set ::drt_stepped 1
  set last 64
  set i [lsearch -exact $args -droute_end_iter]
  if {$i >= 0} {
    set last [lindex $args [expr {$i + 1}]]
  }
  set skip {}
  if {[info exists ::env(DETAILED_ROUTE_SKIP_ROUNDS)]} {
    set skip $::env(DETAILED_ROUTE_SKIP_ROUNDS)
  }
  set start 0
  if {[info exists ::env(DETAILED_ROUTE_START_ROUND)] && $::env(DETAILED_ROUTE_START_ROUND) ne ""} {
    set start $::env(DETAILED_ROUTE_START_ROUND)
  }
  set stop_minutes ""
  if {[info exists ::env(DETAILED_ROUTE_STOP_MINUTES)] && $::env(DETAILED_ROUTE_STOP_MINUTES) ne ""} {
    set stop_minutes $::env(DETAILED_ROUTE_STOP_MINUTES)
  }
  set schedule [drt_schedule]
  if {[llength $schedule] != 65} {
    error "detail_route_steps: schedule has [llength $schedule] rounds, not 65"
  }
  set began [clock seconds]
  ::orfs_detailed_route -single_step_dr {*}$args
  set left ""
  # A round that rips up every net needs no list of violations, so the pass is only made before
  # the rounds that rip up nets at a violation.
  if {$start > 0 && [lindex $schedule $start 7] != 1} {
    # at offset 0: a first step at another offset stopped the router (initDR_mergeBoundaryPin)
    set step [lreplace [lreplace [lindex $schedule $start] 7 7 3] 1 1 0]
    puts "detail_route_steps: resumed before round $start, a pass in incremental mode: $step"
    drt::detailed_route_step_drt {*}$step
    set left [drt::detailed_route_num_drvs]
    puts "detail_route_steps: the incremental pass found $left violations"
  }
  set state complete
  set first [expr {$start > 0 && $left eq ""}]
  set round 0
  foreach step $schedule {
    if {$round > $last || $left eq "0"} {
      break
    }
    if {$round < $start} {
      incr round
      continue
    }
    if {$round in $skip} {
      puts "detail_route_steps: round $round of the router's schedule left out"
    } else {
      if {$first} {
        # the first step of a process at offset 0, as for the pass above
        set step [lreplace $step 1 1 0]
        set first 0
      }
      puts "detail_route_steps: round $round of the router's schedule: $step"
      drt::detailed_route_step_drt {*}$step
      set left [drt::detailed_route_num_drvs]
      puts "detail_route_steps: round $round left $left violations"
    }
    incr round
    set minutes [expr {([clock seconds] - $began) / 60}]
    if {$left ne "0" && $round <= $last && $stop_minutes ne "" && $minutes >= $stop_minutes} {
      set state "stopped $round $left"
      puts "detail_route_steps: stopped after $minutes minutes, before round $round, with $left violations"
      # the antenna repair and its reroute wait for the finished route
      set ::env(SKIP_ANTENNA_REPAIR_POST_DRT) 1
      break
    }
  }
  drt::step_end
  set state_file [open $::env(REPORTS_DIR)/5_2_route_state.txt w]
  puts $state_file $state
  close $state_file
}
