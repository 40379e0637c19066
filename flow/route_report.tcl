# Global route report, run as the step's last hook while the routes are in memory: timing on
# global-route parasitics, M6 crossings over each bank column (design review R10) and the layout
# picture. The congestion figures are the global router's own, in 5_1_grt.log and the congestion
# report that the flow writes.
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# setup and hold in func at each corner, global-route parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set timing [open $reports/5_grt_timing.rpt w]
puts $timing [format "worst setup slack %.1f ps, total negative slack %.1f ps; worst hold slack %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $timing
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end >> $reports/5_grt_timing.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end >> $reports/5_grt_timing.rpt
}
report_checks -scenes slow -path_delay max -group_path_count 2 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $reports/5_grt_timing.rpt

# M6 demand over each bank column: nets whose M6 guides cross the column's middle over one of
# its banks
set m6 [[ord::get_db_tech] findLayer M6]
set pitch [ord::dbu_to_microns [$m6 getPitch]]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend columns $middle [$box yMin] [$box yMax]
  }
}
proc over_bank {box spans} {
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {low high} $spans {
    if {$middle >= $low && $middle <= $high} {
      return 1
    }
  }
  return 0
}
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6} {
      continue
    }
    set box [$guide getBox]
    dict for {middle spans} $columns {
      if {[$box xMin] < $middle && [$box xMax] > $middle \
        && [over_bank $box $spans]} {
        dict set crossings $middle [$net getName] 1
      }
    }
  }
}
if {[dict size $columns] == 0} {
  error "route_report: no bank columns found"
}
set usage [open $reports/5_grt_m6.rpt w]
puts $usage "column_x_um  crossings  tracks  share_pct"
foreach middle [lsort -integer [dict keys $columns]] {
  set spans [dict get $columns $middle]
  set height 0.0
  foreach {low high} $spans {
    set height [expr {$height + [ord::dbu_to_microns [expr {$high - $low}]]}]
  }
  set tracks [expr {int($height / $pitch)}]
  set count [expr {[dict exists $crossings $middle] ? [dict size [dict get $crossings $middle]] : 0}]
  puts $usage [format "%11.2f  %9d  %6d  %9.1f" [ord::dbu_to_microns $middle] $count $tracks \
    [expr {100.0 * $count / $tracks}]]
}
close $usage

# layout picture, from a copy of the database that is removed again
set picture_db $::env(RESULTS_DIR)/5_1_grt_picture.odb
write_db $picture_db
set ::env(LAYOUT_DB) $picture_db
set ::env(LAYOUT_PNG) $reports/5_grt.png
exec $::env(OPENROAD_EXE) -python -no_init -exit flow/layout_image.py 2>@1
file delete $picture_db
