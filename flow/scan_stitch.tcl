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

# scan flops with their domain and placement
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    utl::error FLW 920 "No clock port found behind scan flop [$inst getName]."
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain $x $y]
}

# Sixteen strips of equal count from west to east. Each chain runs north up the strip's west
# half and back south down its east half, so that it starts and ends near the south pins, and
# crosses between clk and hclk at most once.
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] \
    [expr {($chain + 1) * $total / $chains - 1}]]
  set middle [lindex $strip [expr {[llength $strip] / 2}] 2]
  set order {}
  foreach domain {clk hclk} {
    set up {}
    set down {}
    foreach flop $strip {
      if {[lindex $flop 1] ne $domain} {
        continue
      }
      if {[lindex $flop 2] < $middle} {
        lappend up $flop
      } else {
        lappend down $flop
      }
    }
    lappend order {*}[lsort -integer -index 3 $up] {*}[lsort -integer -decreasing -index 3 $down]
  }
  if {[llength $order] != [llength $strip]} {
    utl::error FLW 921 "Chain $chain holds flops of a clock other than clk and hclk."
  }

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
    [$inst findITerm SI] connect $net
    set net [net_of $block [$inst findITerm QN] "scan_chain_${chain}_$position"]
    set previous $flop
    incr position
  }

  # the chain's last output replaces the tie on scan_out
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  set output [odb::dbNet_create $block "scan_out_${chain}_buffered"]
  $port connect $output
  port_buffer $block $port "scan_out_buffer_$chain" $net $output
}

# ties and buffers that drove scan_out
eliminate_dead_logic

puts "scan: $total flops in $chains chains of [expr {$total / $chains}] to\
  [expr {($total + $chains - 1) / $chains}], $lockups lockup latches"
