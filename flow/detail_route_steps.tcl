# The detailed router's rounds, given one at a time (detailed_route -single_step_dr) so that the
# flow chooses them: the router's own schedule (OpenROAD's FlexDR strategy: window size, offset,
# maze rounds, DRC, marker and fixed-shape costs, marker decay, rip-up mode, guide following)
# less the rounds listed in DETAILED_ROUTE_SKIP_ROUNDS. Rounds 0 to 2 rip up every net; from
# round 3 only nets at a violation. On this design round 2 took 77 minutes of a six-hour route
# and left 14,451 of round 1's 15,969 violations, while round 3 took them to 2,052
# (runs/route-full.rst), so round 2 is left out.
# What the router does on its own and this does not: widen later windows after congested ones.
# A second call (the flow's antenna reroute) is incremental and takes the router's own schedule.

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
  set schedule [drt_schedule]
  if {[llength $schedule] != 65} {
    error "detail_route_steps: schedule has [llength $schedule] rounds, not 65"
  }
  ::orfs_detailed_route -single_step_dr {*}$args
  set round 0
  foreach step $schedule {
    if {$round > $last} {
      break
    }
    if {$round in $skip} {
      puts "detail_route_steps: round $round of the router's schedule left out"
    } else {
      puts "detail_route_steps: round $round of the router's schedule: $step"
      drt::detailed_route_step_drt {*}$step
      set left [drt::detailed_route_num_drvs]
      puts "detail_route_steps: round $round left $left violations"
      if {$left == 0} {
        break
      }
    }
    incr round
  }
  drt::step_end
}
