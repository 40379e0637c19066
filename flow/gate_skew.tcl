# Useful skew on clock gates, sourced by post_cts.tcl after the tree and a first timing repair.
#
# A clock gate's enable is checked at the gate's own clock pin. The tree builder balances a gate as
# a macro sink, so that pin sits ahead of the gate's registers by the gate and its subtree, and for
# some gates far ahead of the tree's mean as well: at global route the arbiter's dispatch gate was
# clocked 231 ps before the register that launches its enable (runs/gate-skew.rst). The gated
# registers themselves launch with hundreds of picoseconds to spare. So each gate whose enable
# misses the target slack gets buffers in front of its clock pin, one a round, for as long as every
# register and SRAM behind it keeps its launch margin. A gate with another gate behind it is left as
# it is. Hold into the delayed registers is left to the hold repair that follows.
#
# Settings (environment, with defaults): GATE_SKEW_TARGET enable slack to reach (ps, 40),
# GATE_SKEW_LAUNCH_MARGIN launch slack to keep behind the gate (ps, 100), GATE_SKEW_ROUNDS most
# buffers in front of one gate (8), GATE_SKEW_CELL the buffer (BUFx2_ASAP7_75t_L). The figures are
# on placement parasitics, which read the long enable nets some 40 to 70 ps better than global
# route does, hence a target above zero.

proc gate_skew_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc gate_skew_sinks {net} {
  set sinks {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# worst setup slack of any path launched behind a gate
proc gate_skew_launch_slack {sinks} {
  set worst 1e9
  foreach inst $sinks {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc gate_skew_run {} {
  set target [gate_skew_setting GATE_SKEW_TARGET 40]
  set margin [gate_skew_setting GATE_SKEW_LAUNCH_MARGIN 100]
  set rounds [gate_skew_setting GATE_SKEW_ROUNDS 8]
  set cell [gate_skew_setting GATE_SKEW_CELL BUFx2_ASAP7_75t_L]
  set block [ord::get_db_block]
  set report [open $::env(REPORTS_DIR)/4_gate_skew.rpt w]
  puts $report "gate skew: target enable slack $target ps, launch margin $margin ps, at most $rounds x $cell a gate, placement parasitics"

  # gates and what each one clocks
  set gates {}
  set nested 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [gate_skew_sinks [[$inst findITerm GCLK] getNet]]
    set skip 0
    foreach sink $sinks {
      if {[string match ICG* [[$sink getMaster] getName]]} {
        set skip 1
      }
    }
    if {$skip} {
      incr nested
      continue
    }
    dict set gates [$inst getName] $sinks
  }
  puts $report "gates: [expr {[dict size $gates] + $nested}], of which $nested have a gate behind them and are left"

  set before {}
  set added {}
  set stopped {}
  set active [dict keys $gates]
  for {set round 1} {$round <= $rounds && [llength $active]} {incr round} {
    estimate_parasitics -placement
    set next {}
    foreach name $active {
      set inst [$block findInst $name]
      set slack [get_property [sta::find_pin "$name/ENA"] slack_max]
      if {$slack eq "INF"} {
        continue
      }
      if {![dict exists $before $name]} {
        dict set before $name $slack
      }
      if {$slack >= $target} {
        continue
      }
      set launch [gate_skew_launch_slack [dict get $gates $name]]
      if {$launch < $margin + 20} {
        dict set stopped $name [format "launch slack %.1f ps" $launch]
        continue
      }
      set box [$inst getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
      insert_buffer -buffer_cell $cell -load_pins [sta::find_pin "$name/CLK"] -location $location \
        -buffer_name "gate_skew_[incr ::gate_skew_serial]" -net_name "gate_skew_net_$::gate_skew_serial"
      [[$inst findITerm CLK] getNet] setSigType CLOCK
      dict set added $name [expr {$count + 1}]
      lappend next $name
    }
    set active $next
  }
  estimate_parasitics -placement

  set total 0
  foreach name [lsort [dict keys $added]] {
    set after [get_property [sta::find_pin "$name/ENA"] slack_max]
    set launch [gate_skew_launch_slack [dict get $gates $name]]
    set note [expr {[dict exists $stopped $name] ? "stopped at [dict get $stopped $name]" : ""}]
    puts $report [format "%2d buffers  enable %7.1f -> %7.1f ps  launch %7.1f ps  %s %s" \
      [dict get $added $name] [dict get $before $name] $after $launch $name $note]
    incr total [dict get $added $name]
  }
  foreach name [lsort [dict keys $stopped]] {
    if {![dict exists $added $name]} {
      puts $report [format " 0 buffers  enable %7.1f ps, %s  %s" [dict get $before $name] [dict get $stopped $name] $name]
    }
  }
  puts $report "gate skew: $total buffers in front of [dict size $added] gates"
  close $report
  puts "gate skew: $total buffers in front of [dict size $added] gates (4_gate_skew.rpt)"
}

set ::gate_skew_serial 0
gate_skew_run
