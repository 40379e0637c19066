source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# setup in func at the slow corner, scan flops and clock gates in, ideal clocks
estimate_parasitics -placement
set timing [open $reports/3_place_timing.rpt w]
puts $timing [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
close $timing
report_checks -scenes slow -path_delay max -group_path_count 10 -format end >> $reports/3_place_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $reports/3_place_timing.rpt

# congestion estimate: a global route of the placed cells, stopped after ten rounds of rip-up
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/3_place_congestion.rpt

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
set usage [open $reports/3_place_m6.rpt w]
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

# layout picture
set ::env(LAYOUT_DB) $::env(RESULTS_DIR)/3_place.odb
set ::env(LAYOUT_PNG) $reports/3_place.png
exec $::env(OPENROAD_EXE) -python -no_init -exit flow/layout_image.py 2>@1

# done, for the stage's stamp
set done [open $::env(RESULTS_DIR)/3_report.done w]
puts $done "place report of 3_place.odb"
close $done
