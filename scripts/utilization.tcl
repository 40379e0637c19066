set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database
set block [ord::get_db_block]

# cells and taps over the core less the macros; fill is not counted
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![$master isFiller]} {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "utilization: %.2f%% (%d cells and taps of %.1f um2, core %.2f x %.2f um, macros %.1f um2)" \
  [expr {100.0 * $cells / ($core_area - $macros)}] $count $cells \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $macros]
