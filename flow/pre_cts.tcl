# The tree builder would put the SRAMs on a macro tree of their own, far from their registers.
# Their clock pins leave the clock net here, and post_cts.tcl hangs each one on the built tree.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks $inst [$pin getNet]
    $pin disconnect
  }
}
puts "cts: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins held back from the tree"

source flow/clock_gates.tcl

# A gate (or gate copy) with few registers drives them itself: the tree builder gives every gated
# net an H-tree of its own, three BUFx12f for as few as three registers (4,716 BUFx12f for 23,952
# flops at global route). With CTS_DIRECT_GATE_SINKS set, those gates are sized up and their nets
# left out. Measured at 15 and left off: global route's repair stalled 107.7 ps short on a gate
# enable (runs/cts-lean.rst).
set ::direct_gated {}
set direct_limit [expr {[info exists ::env(CTS_DIRECT_GATE_SINKS)] ? $::env(CTS_DIRECT_GATE_SINKS) : 0}]
if {$direct_limit > 0} {
  set strong [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sinks 0
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        incr sinks
      }
    }
    if {$sinks <= $direct_limit} {
      $inst swapMaster $strong
      lappend ::direct_gated $gated
    }
  }
  puts "cts: [llength $::direct_gated] gated nets of at most $direct_limit registers driven by their gate"
  # set_cts_config -skip_nets drops its list here (a misspelt loop in its Tcl), so the nets go to
  # the tree builder one by one, as that command would pass them
  foreach net $::direct_gated {
    cts::set_skip_clock_nets $net
  }
}

# clock wires at M5 resistance rather than the platform's estimate
set_wire_rc -clock -layer M5
