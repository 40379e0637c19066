# not sourced by the flow: tried after the tree and not adopted (runs/port-clocks.rst)

set port_clock_bound 25.0
set port_clock_rounds 5
set port_clock_group 6
set port_clock_span [ord::microns_to_dbu 10.0]
set port_clock_delay 20.0
set port_clock_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_clock_clock clk
set block [ord::get_db_block]

if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

proc port_net_driver {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return $candidate
    }
  }
  return ""
}

# mean arrival of the clock over every register, and each register's arrival by its instance, at the
# slow corner (ps)
proc port_arrivals {clock} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure $clock] name pins means
  set corner slow
  if {![dict exists $means $corner]} {
    set corner [lindex [dict keys $means] 0]
  }
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [sta::sta_to_db_inst [$pin instance]] [expr {1e12 * [dict get $corners $corner]}]
  }
  return [list [expr {1e12 * [dict get $means $corner]}] $arrivals]
}

# clock nets of a pin's branch from its own net up: for each, the net, the arrival at its
# driver's output (ps), and the clock gate that a register tapping it must pass through ("" below
# the branch's last gate). The walk goes through one gate at most, since a register behind it
# must stay gated: a tap above it comes with a copy of that gate.
proc port_branch {iterm} {
  set branch {}
  set gate ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [port_net_driver $net]
    if {$driver eq ""} {
      break
    }
    set arrival [get_property [sta::find_pin [$driver getName]] arrival_max_rise]
    lappend branch [list $net [expr {$arrival eq "" ? 0.0 : $arrival}] $gate]
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate ne ""} {
        break
      }
      set gate $inst
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $branch
}

# registers at either end of a path from or to a port of the clock
proc port_registers {clock} {
  set found {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in {clk hclk}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 2000 \
        -endpoint_path_count 1]
      set ends endpoint
    } else {
      set paths [find_timing_paths -to $port -path_delay min_max -group_path_count 2000 \
        -endpoint_path_count 1]
      set ends startpoint
    }
    foreach path $paths {
      set end_clock [get_property $path ${ends}_clock]
      if {$end_clock eq "" || [get_name $end_clock] ne $clock} {
        continue
      }
      set cell [get_cells -quiet -of_objects [get_property $path $ends]]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

# a clock buffer, or a copy of the gate that the tap lies above, in front of the given register
# clock pins, fed from the tap's net, at their centroid; returns the instance and its input pin
proc port_buffer {name tap iterms} {
  global block port_clock_master
  lassign $tap net arrival gate
  if {$gate eq ""} {
    set buffer [odb::dbInst_create $block $port_clock_master $name]
    set input [$buffer findITerm A]
    set output [$buffer findITerm Y]
  } else {
    set buffer [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {ENA SE} {
      [$buffer findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set input [$buffer findITerm CLK]
    set output [$buffer findITerm GCLK]
  }
  set out [odb::dbNet_create $block ${name}_clk]
  $out setSigType CLOCK
  $output connect $out
  $input connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $out
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $input $output]
}

# register instances on a device's output net
proc port_loads {device} {
  set loads {}
  foreach pin {Y GCLK} {
    set output [$device findITerm $pin]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [$iterm getInst]
      }
    }
  }
  return $loads
}

set registers [port_registers $port_clock_clock]
lassign [port_arrivals $port_clock_clock] mean arrivals
set over 0
set worst 0.0
foreach inst $registers {
  if {![dict exists $arrivals $inst]} {
    continue
  }
  set offset [expr {[dict get $arrivals $inst] - $mean}]
  set worst [expr {max($worst, abs($offset))}]
  if {abs($offset) > $port_clock_bound} {
    incr over
  }
}
puts [format "cts: port clocks, %d port registers of %s, mean %.1f ps, %d over %.0f ps, worst %.1f ps" \
  [llength $registers] $port_clock_clock $mean $over $port_clock_bound $worst]

# first placement of the buffers: late and early registers, grouped by leaf net and direction, in
# groups of at most port_clock_group along x, so that each buffer drives a short, light net
set groups {}
foreach inst $registers {
  if {![dict exists $arrivals $inst]} {
    continue
  }
  set offset [expr {[dict get $arrivals $inst] - $mean}]
  if {abs($offset) <= $port_clock_bound} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set side [expr {$offset > 0 ? "late" : "early"}]
  dict lappend groups "[[$iterm getNet] getName] $side" [list [lindex [$inst getLocation] 0] $iterm $offset]
}
set buffers {}
set index 0
dict for {key members} $groups {
  lassign $key leaf side
  set members [lsort -integer -index 0 $members]
  set chunks {}
  set chunk {}
  foreach member $members {
    lassign [[[lindex $member 1] getInst] getLocation] x y
    if {[llength $chunk] > 0} {
      lassign [[[lindex $chunk 0 1] getInst] getLocation] x0 y0
      if {[llength $chunk] >= $port_clock_group || $x - $x0 > $port_clock_span
          || abs($y - $y0) > $port_clock_span} {
        lappend chunks $chunk
        set chunk {}
      }
    }
    lappend chunk $member
  }
  lappend chunks $chunk
  foreach chunk $chunks {
    set iterms [lmap member $chunk {lindex $member 1}]
    set original [tcl::mathfunc::max {*}[lmap member $chunk {expr {abs([lindex $member 2])}}]]
    set branch [port_branch [lindex $iterms 0]]
    set name port_clock_buffer_$index
    if {$side eq "early"} {
      set position 0
    } else {
      # the net of the branch above the leaf whose arrival, with the buffer's delay, is nearest
      # the mean
      set offset [tcl::mathfunc::max {*}[lmap member $chunk {lindex $member 2}]]
      set leaf_arrival [lindex $branch 0 1]
      set aim [expr {$leaf_arrival - $offset - $port_clock_delay}]
      set position -1
      set best 1e9
      for {set step 1} {$step < [llength $branch]} {incr step} {
        set miss [expr {abs([lindex $branch $step 1] - $aim)}]
        if {$miss < $best} {
          set best $miss
          set position $step
        }
      }
      if {$position < 0} {
        puts "cts: port clocks, [llength $iterms] late registers on $leaf have no net above their leaf"
        continue
      }
    }
    lassign [port_buffer $name [lindex $branch $position] $iterms] buffer input
    # the branch from the registers' original leaf, the tap's place on it (the rounds move the tap
    # only among nets that need the same kind of device), the buffers added in front, and the
    # registers' worst offset before
    dict set buffers $name [list $buffer $input $branch $position {} $original]
    incr index
  }
}
puts "cts: port clocks, $index buffers placed"

# measured rounds: a buffer whose registers are late taps one net higher on their original
# branch; one whose registers are early taps one net lower, or, on the leaf itself, gets a second
# buffer in front of it
for {set round 0} {$round < $port_clock_rounds} {incr round} {
  lassign [port_arrivals $port_clock_clock] mean arrivals
  set changed 0
  dict for {name entry} $buffers {
    lassign $entry buffer input branch position extras original
    set late -1e9
    set early 1e9
    foreach inst [port_loads $buffer] {
      if {[dict exists $arrivals $inst]} {
        set offset [expr {[dict get $arrivals $inst] - $mean}]
        set late [expr {max($late, $offset)}]
        set early [expr {min($early, $offset)}]
      }
    }
    if {$late - $early > 2 * $port_clock_bound} {
      continue
    }
    set gate [lindex $branch $position 2]
    set up [expr {$position + 1}]
    set down [expr {$position - 1}]
    if {$late > $port_clock_bound && $up < [llength $branch] && [lindex $branch $up 2] eq $gate} {
      set position $up
    } elseif {$early < -$port_clock_bound && $down >= 0 && [lindex $branch $down 2] eq $gate} {
      set position $down
    } elseif {$early < -$port_clock_bound} {
      # a buffer in front of the device, on its present tap
      set in [$input getNet]
      set extra [odb::dbInst_create $block $port_clock_master ${name}_r$round]
      set mid [odb::dbNet_create $block ${name}_r${round}_clk]
      $mid setSigType CLOCK
      [$extra findITerm A] connect $in
      [$extra findITerm Y] connect $mid
      $input disconnect
      $input connect $mid
      lassign [$buffer getLocation] x y
      $extra setLocation $x $y
      $extra setPlacementStatus PLACED
      lappend extras $extra
      dict set buffers $name [list $buffer $input $branch $position $extras $original]
      incr changed
      continue
    } else {
      continue
    }
    $input disconnect
    $input connect [lindex $branch $position 0]
    dict set buffers $name [list $buffer $input $branch $position $extras $original]
    incr changed
  }
  puts "cts: port clocks, round $round, $changed buffers changed"
  if {$changed == 0} {
    break
  }
}

# a device whose registers ended farther from the mean than they began, and beyond the bound, is
# taken out again and its registers go back on their leaf
lassign [port_arrivals $port_clock_clock] mean arrivals
set reverted 0
dict for {name entry} $buffers {
  lassign $entry buffer input branch position extras original
  set now 0.0
  set loads [port_loads $buffer]
  foreach inst $loads {
    if {[dict exists $arrivals $inst]} {
      set now [expr {max($now, abs([dict get $arrivals $inst] - $mean))}]
    }
  }
  if {$now <= $port_clock_bound || $now <= $original} {
    continue
  }
  set leaf [lindex $branch 0 0]
  foreach inst $loads {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $leaf
  }
  foreach device [concat [list $buffer] $extras] {
    set nets {}
    foreach iterm [$device getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $device
    foreach net $nets {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  dict unset buffers $name
  incr reverted
}
puts "cts: port clocks, $reverted devices taken out again, [dict size $buffers] kept"

lassign [port_arrivals $port_clock_clock] mean arrivals
set over 0
set worst 0.0
set worst_name ""
set listing {}
foreach inst $registers {
  if {![dict exists $arrivals $inst]} {
    continue
  }
  set offset [expr {[dict get $arrivals $inst] - $mean}]
  if {abs($offset) > $worst} {
    set worst [expr {abs($offset)}]
    set worst_name [$inst getName]
  }
  if {abs($offset) > $port_clock_bound} {
    incr over
    lappend listing [list $offset [$inst getName] [[[$inst findITerm CLK] getNet] getName]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 [lmap e $listing {lreplace $e 0 0 [expr {abs([lindex $e 0])}]}]] 0 9] {
  puts [format "cts: port clocks, left at %.1f ps from the mean: %s on %s" {*}$entry]
}
puts [format "cts: port clocks after, mean %.1f ps, %d over %.0f ps, worst %.1f ps at %s" \
  $mean $over $port_clock_bound $worst $worst_name]
