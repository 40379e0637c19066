# Drivers left with no load once scan_out leaves its tie. eliminate_dead_logic keeps tie cells,
# and write_verilog would then give each scan_out bit a second driver.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set chains 16

# clock port behind a flop, through clock gates and buffers
proc clock_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# a buffer at a port, placed at the pin and legalized later
proc port_buffer {block port name input output} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Serpentine position over the core in columns of equal width: up the even columns, down the odd
proc serpentine_key {x y left width columns} {
  set column [expr {min($columns - 1, max(0, int(($x - $left) * $columns / $width)))}]
  if {$column % 2} {
    set y [expr {-$y}]
  }
  return [list $column $y]
}

proc serpentine_compare {a b} {
  foreach index {0 1} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return 0
}

# Scan flops are grouped by the clock net at their pin. Before the tree, clock_gates.tcl gives a
# gate whose registers span more than 60 um a copy in each 40 um tile of them, so such a net is
# grouped by tile too, and a group becomes exactly one branch of the tree.
set core [$block getCoreArea]
set left [$core xMin]
set width [$core dx]
set tile [ord::microns_to_dbu 40.0]
set nets [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set domain [clock_domain $clock]
  if {$domain eq ""} {
    utl::error FLW 920 "No clock port found behind scan flop [$inst getName]."
  }
  lassign [$inst getLocation] x y
  dict lappend nets [$clock getName] [list $inst $domain $x $y]
}
set groups [dict create]
dict for {clock members} $nets {
  set gated 0
  foreach iterm [[$block findNet $clock] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  set xs [lsort -integer [lmap flop $members {lindex $flop 2}]]
  set ys [lsort -integer [lmap flop $members {lindex $flop 3}]]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  foreach flop $members {
    set key $clock
    if {$gated && $span >= 1.5 * $tile} {
      set column [expr {int(([lindex $flop 2] - $left) / $tile)}]
      set row [expr {int(([lindex $flop 3] - [$core yMin]) / $tile)}]
      set key "$clock $column $row"
    }
    dict lappend groups $key $flop
  }
}

# A shift path between two flops of one branch sees only the skew inside that branch, so chains
# run through whole groups. Branches follow one serpentine over the core, clk before hclk, so
# the order crosses between domains once.
set ordered {}
foreach domain {clk hclk} {
  set keyed {}
  dict for {clock members} $groups {
    if {[lindex $members 0 1] ne $domain} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set keyed_members {}
    foreach flop $members {
      set sum_x [expr {$sum_x + [lindex $flop 2]}]
      set sum_y [expr {$sum_y + [lindex $flop 3]}]
      lappend keyed_members [list [serpentine_key {*}[lrange $flop 2 3] $left $width $chains] $flop]
    }
    set count [llength $members]
    set key [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $left $width $chains]
    lappend keyed [list $key [lsort -command serpentine_compare -index 0 $keyed_members]]
  }
  foreach group [lsort -command serpentine_compare -index 0 $keyed] {
    foreach member [lindex $group 1] {
      lappend ordered [lindex $member 1]
    }
  }
}
set total [llength $ordered]
set stitched 0
dict for {clock members} $groups {
  incr stitched [llength $members]
}
if {$total != $stitched} {
  utl::error FLW 921 "Scan flops found of a clock other than clk and hclk."
}

# sixteen chains of equal count along that order
set lockups 0
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lrange $ordered [expr {$chain * $total / $chains}] \
    [expr {($chain + 1) * $total / $chains - 1}]]

  set port [$block findBTerm "scan_in\[$chain\]"]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  port_buffer $block $port "scan_in_buffer_$chain" [$port getNet] $net
  set previous ""
  set position 0
  foreach flop $order {
    lassign $flop inst domain x y
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      # lockup latch, open while the launching clock is low
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    if {$previous ne "" && [[[lindex $previous 0] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr crossings
    }
    [$inst findITerm SI] connect $net
    set net [net_of $block [$inst findITerm QN] "scan_chain_${chain}_$position"]
    set previous $flop
    incr position
  }

  # the chain's last output replaces the tie on scan_out
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  remove_dead_drivers $tie_net
  set output [odb::dbNet_create $block "scan_out_${chain}_buffered"]
  $port connect $output
  port_buffer $block $port "scan_out_buffer_$chain" $net $output
}

# ties and buffers that drove scan_out
eliminate_dead_logic

puts "scan: $total flops in $chains chains of [expr {$total / $chains}] to\
  [expr {($total + $chains - 1) / $chains}], $lockups lockup latches,\
  $crossings steps between clock branches"
