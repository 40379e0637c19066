set block [ord::get_db_block]
set tile [ord::microns_to_dbu 40.0]
set core [$block getCoreArea]

# A gate whose registers spread across the die gets a deep tree of its own below the gate, on
# top of the tree that reaches the gate, and branches of unequal depth then skew by up to
# 250 ps. Each such gate is copied into every 40 um tile that holds its registers, and each copy
# is placed among them, so the main tree reaches every tile and only a short branch follows.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
set split 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }

  # registers of the gate by tile
  set tiles [dict create]
  set left 1e12
  set right -1e12
  set bottom 1e12
  set top -1e12
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
    set column [expr {int(($x - [$core xMin]) / $tile)}]
    set row [expr {int(($y - [$core yMin]) / $tile)}]
    dict lappend tiles "$column $row" $iterm
  }
  if {[dict size $tiles] < 2 || ($right - $left) + ($top - $bottom) < 1.5 * $tile} {
    continue
  }
  incr split

  # the largest tile keeps the gate, every other tile gets a copy
  set largest ""
  dict for {key sinks} $tiles {
    if {$largest eq "" || [llength $sinks] > [llength [dict get $tiles $largest]]} {
      set largest $key
    }
  }
  set index 0
  dict for {key sinks} $tiles {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    if {$key eq $largest} {
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tile$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_tile$index"]
    [$copy findITerm GCLK] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
}
puts "cts: $split clock gates copied into $copies more, one a 40 um tile of their registers"

# each enable now reaches copies across the die
estimate_parasitics -placement
repair_design
