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

# SRAM clock pins back on the tree, ahead of their registers
source flow/sram_clocks.tcl

# port budgets now count from the built tree, SRAMs included
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# timing repair after the tree, useful skew on the clock gates whose enables still miss, a second
# repair for the hold that the skew costs, then legal placement
repair_timing_helper
source flow/gate_skew.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
