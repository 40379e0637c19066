# every pin at the shape that the base's routed database gives it
set pin_file [open $::env(FROZEN_PINS)]
set count 0
while {[gets $pin_file line] >= 0} {
  lassign $line name layer x_min y_min x_max y_max
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
  incr count
}
close $pin_file

set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "frozen pins: $unplaced ports have no shape in the base"
}
puts "frozen pins: $count pins placed as in the base"
