# SRAM clock pins on the built tree, advanced by useful skew (design review R12).
#
# Each SRAM input needs 50 ps of hold (55 ps derated) over 10 ps of uncertainty, against a register
# whose clock-to-output is about 20 ps at the fast corner, so the SRAM clock must arrive about 60 ps
# before the earliest register that drives the SRAM. The pins left the clock net before the tree was
# built (pre_cts.tcl); here each SRAM gets a clock buffer of its own beside its clock pin, so that
# the SRAM's 25 fF pin stays off the tree. (Hung straight on a net near the root, three SRAMs 100 um
# away put 330 ps of wire delay on their own clock and on every sink below; a buffer beside the
# root's driver still drove 100 ps into the long wire.) The buffer taps a net up the branch of the
# register behind the SRAM's worst hold input, above that branch's last clock gate, since the SRAM
# clock must never stop. The first tap comes from the tree's arrivals; then, in measured rounds,
# an SRAM whose input hold slack is below the margin moves up to a net whose arrival is earlier by
# the shortfall to a hold slack of 20 ps.
#
# Expects ::sram_clocks (instance, original net, ...) from pre_cts.tcl, propagated clocks and the
# proc driving_register.

set sram_advance 60.0
set sram_buffer_delay 25.0
set sram_hold_low 10.0
set sram_hold_aim 20.0
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set block [ord::get_db_block]

proc sram_net_driver {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return $candidate
    }
  }
  return ""
}

# the buffer input on a net
proc sram_tap {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# the buffer 2 um outside the macro, level with its clock pin
proc sram_buffer_place {buffer inst} {
  set pin [[$inst findITerm clk] getBBox]
  set macro [$inst getBBox]
  set gap [ord::microns_to_dbu 2.0]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {$x < ([$macro xMin] + [$macro xMax]) / 2} {
    set x [expr {[$macro xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $gap}]
  }
  $buffer setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# clock nets above a register's last clock gate, from its leaf up, each with its early arrival
proc sram_branch {register} {
  set branch {}
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [sram_net_driver $net]
    if {$driver eq ""} {
      break
    }
    lappend branch $net $driver
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  set ungated 0
  for {set position 1} {$position < [llength $branch]} {incr position 2} {
    if {[string match ICG* [[[[lindex $branch $position] getInst] getMaster] getName]]} {
      set ungated [expr {$position + 1}]
    }
  }
  set result {}
  foreach {net driver} [lrange $branch $ungated end] {
    lappend result $net [get_property [sta::find_pin [$driver getName]] arrival_min_rise]
  }
  return $result
}

# the SRAM input with the worst hold slack
proc sram_worst_hold_input {inst} {
  set worst ""
  set worst_slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [sta::find_pin [$iterm getName]] slack_min]
    if {$slack ne "" && $slack < $worst_slack} {
      set worst $iterm
      set worst_slack $slack
    }
  }
  return $worst
}

# worst hold and setup slack over an SRAM's signal inputs
proc sram_input_slack {inst} {
  set hold 1e9
  set setup 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    set min [get_property $pin slack_min]
    set max [get_property $pin slack_max]
    if {$min ne "" && $min < $hold} {
      set hold $min
    }
    if {$max ne "" && $max < $setup} {
      set setup $max
    }
  }
  return [list $hold $setup]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set sram_taps {}
set index 0
foreach {inst original} $::sram_clocks {
  # earliest register behind any input
  set register ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set candidate [driving_register $iterm]
    if {$candidate eq ""} {
      continue
    }
    set arrival [get_property [sta::find_pin [[$candidate findITerm CLK] getName]] arrival_min_rise]
    if {$register eq "" || $arrival < $register_arrival} {
      set register $candidate
      set register_arrival $arrival
    }
  }
  # candidate nets, from the register's leaf up to the root, above its last clock gate
  set candidates {}
  set arrivals {}
  if {$register ne ""} {
    foreach {net arrival} [sram_branch $register] {
      lappend candidates $net
      lappend arrivals $arrival
    }
  }
  if {[llength $candidates] == 0} {
    set candidates [list $original]
    set arrivals [list 0.0]
    set register_arrival 0.0
  }
  # first guess: the lowest net early enough for the advance and the buffer's own delay
  set position [expr {[llength $candidates] - 1}]
  for {set step 0} {$step < [llength $candidates]} {incr step} {
    if {$register_arrival - [lindex $arrivals $step] >= $sram_advance + $sram_buffer_delay} {
      set position $step
      break
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  sram_tap $buffer [lindex $candidates $position]
  sram_buffer_place $buffer $inst
  dict set sram_taps [$inst getName] [list $inst $buffer]
  incr index
}

# measured rounds: an SRAM short of hold moves its tap up the branch of the register behind its
# worst input, to the lowest net whose early arrival is earlier than the present tap's by the
# shortfall
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved 0
  dict for {name entry} $sram_taps {
    lassign $entry inst buffer
    lassign [sram_input_slack $inst] hold setup
    set tap [[$buffer findITerm A] getNet]
    set note ""
    if {$hold < $sram_hold_low} {
      set tap_arrival [get_property [sta::find_pin [[$buffer findITerm A] getName]] arrival_min_rise]
      set target [expr {$tap_arrival - ($sram_hold_aim - $hold)}]
      set register [driving_register [sram_worst_hold_input $inst]]
      set choice ""
      if {$register ne ""} {
        foreach {net arrival} [sram_branch $register] {
          set choice $net
          if {$arrival <= $target} {
            break
          }
        }
      }
      if {$choice ne "" && $choice ne $tap} {
        sram_tap $buffer $choice
        set note ", moved to [$choice getName]"
        incr moved
      }
    }
    puts [format "cts: round %d, %s on %s, input hold %.1f ps, setup %.1f ps%s" $round $name \
      [$tap getName] $hold $setup $note]
  }
  if {$moved == 0} {
    break
  }
}
global_connect
