set_propagated_clock [all_clocks]

# register whose output reaches a pin, through buffers
proc driving_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Each SRAM pin needs 50 ps of hold (55 ps derated) over 10 ps of uncertainty, against a register
# whose clock-to-output is about 20 ps at the fast corner. The SRAM clock is therefore taken 60 ps
# ahead of the earliest register that drives it: from the first net up that register's branch of
# the tree whose early arrival is that much earlier. Address and write data sit behind different
# clock gates, up to 100 ps apart, so every input is traced. Only nets above the branch's last
# clock gate qualify, because the SRAM clock must never stop.
set advance 60.0
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach {inst original} $::sram_clocks {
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
  set target $original
  if {$register ne ""} {
    # the branch from the register up to the root, each net with its driver
    set branch {}
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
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
    for {set index 1} {$index < [llength $branch]} {incr index 2} {
      set master [[[lindex $branch $index] getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        set ungated [expr {$index + 1}]
      }
    }
    foreach {net driver} [lrange $branch $ungated end] {
      set arrival [get_property [sta::find_pin [$driver getName]] arrival_min_rise]
      if {$register_arrival - $arrival >= $advance} {
        set target $net
        break
      }
    }
  }
  [$inst findITerm clk] connect $target
  puts "cts: [$inst getName] clock on [$target getName]"
}

# port budgets now count from the built tree, SRAMs included
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# timing repair after the tree, then legal placement
repair_timing_helper
detailed_placement
check_placement -verbose
