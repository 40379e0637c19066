read_db $::env(PIN_SOURCE_DB)
set block [ord::get_db_block]

# one line a pin shape: port, layer and box in um
set pin_file [open $::env(FROZEN_PINS) w]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $pin_file [list [$bterm getName] [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      incr count
    }
  }
}
close $pin_file
puts "frozen pins: $count pin shapes of $::env(PIN_SOURCE_DB)"
