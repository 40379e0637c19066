# Clock insertion delay and skew at every sink of clk and hclk, at one corner.
#
# Run through the flow's 'run' target with a single corner loaded (make clock-skew does this for
# slow and fast in turn), since with several corners in one session a clock's latency mixes them.
#   SKEW_DB    database in RESULTS_DIR (default 6_final.odb), with its .sdc beside it
#   SKEW_SPEF  extracted parasitics for this corner; without it, parasitics are estimated from
#              placement, and the report says so
#   SKEW_REPORT report file (default REPORTS_DIR/clock_skew_CORNER.rpt)
#
# Figures: clock arrival (insertion delay, the ideal source latency being zero) at the clock pin of
# every register, clock gate and SRAM, late and early; the spread of arrivals over the registers of
# each clock; OpenSTA's own skew figure; and for each SRAM the advance of its clock pin over the
# earliest register that drives one of its inputs (design review R12). The script fails when a
# register clock pin has no arrival (an unclocked or unbuilt sink) or when an SRAM clock pin is not
# ahead of every register that drives it.

source $::env(SCRIPTS_DIR)/load.tcl
set database [expr {[info exists ::env(SKEW_DB)] ? $::env(SKEW_DB) : "6_final.odb"}]
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  puts "clock_skew: FAIL, load one corner at a time (CORNERS = $::env(CORNERS))"
  exit 1
}
if {![file exists $::env(RESULTS_DIR)/$database]} {
  puts "clock_skew: FAIL, no database $::env(RESULTS_DIR)/$database"
  exit 1
}
load_design $database [file rootname $database].sdc
set block [ord::get_db_block]
set report_file [expr {[info exists ::env(SKEW_REPORT)] ? $::env(SKEW_REPORT) \
  : "$::env(REPORTS_DIR)/clock_skew_$corner.rpt"}]
set report [open $report_file w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

set_propagated_clock [all_clocks]
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  if {![file exists $::env(SKEW_SPEF)]} {
    say "clock_skew: FAIL, no parasitics $::env(SKEW_SPEF)"
    exit 1
  }
  read_spef $::env(SKEW_SPEF)
  set source "extracted parasitics $::env(SKEW_SPEF)"
} else {
  # the flow's own estimate for clock wires, from CTS on
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "parasitics estimated from placement, clock wires at M5"
}
sta::worst_slack_cmd max
say "clock_skew: $database at the $corner corner, $source"

# register whose output reaches a pin through buffers and delay cells
proc driving_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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

proc arrival {pin_name kind} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set value [get_property $pin $kind]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set failed 0
# SRAMs by master, since the timer's instance names lose the database's escapes
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sram_masters [[$inst getMaster] getName] 1
  }
}

# registers and clock gates, by clock, with their late and early rising arrivals
foreach clock_name {clk hclk} {
  set clock [get_clocks $clock_name]
  set late {}
  set early {}
  set unclocked {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $sram_masters [get_property [$pin instance] ref_name]]} {
      continue
    }
    set max [arrival $name arrival_max_rise]
    set min [arrival $name arrival_min_rise]
    if {$max eq "" || $min eq ""} {
      lappend unclocked $name
      continue
    }
    lappend late $max
    lappend early $min
  }
  if {[llength $late] == 0} {
    say "clock_skew: FAIL, $clock_name reaches no register clock pin"
    set failed 1
    continue
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set count [llength $late]
  set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
  say [format "%s: %d register clock pins, late arrival %.1f to %.1f ps (mean %.1f), early arrival %.1f to %.1f ps" \
    $clock_name $count [expr {[lindex $late 0]}] [expr {[lindex $late end]}] \
    [expr {$mean}] [expr {[lindex $early 0]}] [expr {[lindex $early end]}]]
  say [format "%s: spread of late arrivals %.1f ps; 1st to 99th percentile %.1f ps" $clock_name \
    [expr {([lindex $late end] - [lindex $late 0])}] \
    [expr {([lindex $late [expr {int(0.99 * ($count - 1))}]] - [lindex $late [expr {int(0.01 * ($count - 1))}]])}]]
  if {[llength $unclocked] > 0} {
    say "clock_skew: FAIL, $clock_name has [llength $unclocked] register clock pins without an arrival, first [lindex $unclocked 0]"
    set failed 1
  }
}

# OpenSTA's skew between launching and capturing registers, every clock
sta::redirect_string_begin
report_clock_skew -setup -digits 1
set output [sta::redirect_string_end]
if {[string trim $output] eq ""} {
  say "clock_skew: FAIL, report_clock_skew gave nothing"
  set failed 1
}
say [string trim $output]

# SRAM clock pins against the registers that drive their inputs
say "SRAM clock advance over the earliest driving register (early arrivals):"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set own [arrival [$clock_pin getName] arrival_min_rise]
  set own_late [arrival [$clock_pin getName] arrival_max_rise]
  if {$own eq ""} {
    say "  [$inst getName]: FAIL, clock pin has no arrival"
    set failed 1
    continue
  }
  set earliest ""
  set earliest_name ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [driving_register $iterm]
    if {$register eq ""} {
      continue
    }
    set value [arrival [[$register findITerm CLK] getName] arrival_min_rise]
    if {$value ne "" && ($earliest eq "" || $value < $earliest)} {
      set earliest $value
      set earliest_name [$register getName]
    }
  }
  if {$earliest eq ""} {
    say "  [$inst getName]: FAIL, no driving register found"
    set failed 1
    continue
  }
  set advance [expr {($earliest - $own)}]
  say [format "  %s: clock %.1f ps (late %.1f), earliest driving register %.1f ps, advance %.1f ps" \
    [$inst getName] [expr {$own}] [expr {$own_late}] [expr {$earliest}] $advance]
  if {$advance <= 0.0} {
    say "  [$inst getName]: FAIL, the SRAM clock is not ahead of $earliest_name"
    set failed 1
  }
}

close $report
if {$failed} {
  puts "clock_skew: FAIL"
  exit 1
}
puts "clock_skew: PASS (a measurement; the sign-off command judges setup, hold and clock slew)"
