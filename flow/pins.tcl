set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_width [ord::dbu_to_microns [$die dx]]
set ::die_height [ord::dbu_to_microns [$die dy]]

# spine and code buffers as placed
set spine_west 0.0
set spine_east $::die_width
set buffer_south $::die_height
set buffer_north 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    if {$bank < 8} {
      set spine_west [expr {max($spine_west, [ord::dbu_to_microns [$box xMax]])}]
    } else {
      set spine_east [expr {min($spine_east, [ord::dbu_to_microns [$box xMin]])}]
    }
  } elseif {$master eq "fakeram7_64x256"} {
    set buffer_south [expr {min($buffer_south, [ord::dbu_to_microns [$box yMin]])}]
    set buffer_north [expr {max($buffer_north, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set spine_middle [expr {($spine_west + $spine_east) / 2}]

# Pins on every fourth track: M6 (0.064 um pitch) on the west and east edges, so that the
# streams cross a wing on the only east-west layer above the macros, and M5 (0.048 um) north
# and south. Tracks under a supply strap of the pin's layer are skipped, so that every pin
# leaves on its own layer.
set ::pin_track(M5) [list 0.012 0.048]
set ::pin_track(M6) [list 0.016 0.064]
set ::pin_pitch 4

foreach layer {M5 M6} {
  set ::strap($layer) {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$layer eq "M6"} {
          lappend ::strap($layer) [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
        } else {
          lappend ::strap($layer) [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
        }
      }
    }
  }
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}

proc free_track {layer position} {
  lassign $::pin_track($layer) offset pitch
  foreach {low high} $::strap($layer) {
    if {$position > $low - $pitch && $position < $high + $pitch} {
      return 0
    }
  }
  return 1
}

# side is west, east, north or south; the pins spread both ways from middle
proc place_group {side layer middle patterns} {
  set names [port_names $patterns]
  lassign $::pin_track($layer) offset pitch
  set centre [expr {round(($middle - $offset) / $pitch)}]
  set tracks {}
  for {set step 0} {[llength $tracks] < [llength $names]} {incr step} {
    foreach direction {1 -1} {
      set track [expr {$centre + $direction * $step * $::pin_pitch}]
      for {set shift 0} {$shift < $::pin_pitch} {incr shift} {
        if {[free_track $layer [expr {$offset + ($track + $shift) * $pitch}]]} {
          lappend tracks [expr {$track + $shift}]
          break
        }
      }
      if {$step == 0 || [llength $tracks] == [llength $names]} {
        break
      }
    }
  }
  if {$side in {west east}} {
    set size {0.5 0.032}
  } else {
    set size {0.024 0.5}
  }
  foreach name $names track [lsort -integer $tracks] {
    set position [expr {$offset + $track * $pitch}]
    switch $side {
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
  puts [format "pins: %d %s pins on %s around %.2f" [llength $names] $side $layer $middle]
}

# code stream at the code buffers' height, dictionary load above it
set buffer_middle [expr {($buffer_south + $buffer_north) / 2}]
place_group west M6 $buffer_middle {code_*}
place_group west M6 [expr {$buffer_north + 0.25 * ($::die_height - $buffer_north)}] {dict_*}

# bitmap leaves beside the filter
place_group east M6 $buffer_middle {bmp_*}

# lookups and results enter the spine's north end
place_group north M5 [expr {$spine_middle - 0.25 * ($spine_east - $spine_west)}] {lkup_*}
place_group north M5 [expr {$spine_middle + 0.3 * ($spine_east - $spine_west)}] {res_*}

# register bus, clocks, resets and scan at the south end
place_group south M5 [expr {$spine_middle + 0.25 * ($spine_east - $spine_west)}] {ahb_*}
place_group south M5 $spine_middle {clk hclk rst_n hresetn}
place_group south M5 [expr {$spine_middle - 0.3 * ($spine_east - $spine_west)}] {scan_*}
