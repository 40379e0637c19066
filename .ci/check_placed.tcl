source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set failures {}

# constraints as the flow reads them
utl::teeStringBegin
read_sdc $::env(CHECKED_SDC)
set read_log [utl::teeStringEnd]
foreach line [split $read_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
    lappend failures "constraints: $line"
  }
}

# endpoints, clocks and loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -no_output_delay
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  lappend failures "check_setup:\n$setup_report"
  report_checks -unconstrained -group_path_count 5 -format end
}

# the resets alone are bounded by set_max_delay instead of an input delay
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set input_report [sta::redirect_string_end]
foreach line [split $input_report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> port] && $port ni {rst_n hresetn}} {
    lappend failures "input without a delay: $port"
  }
}

# cell placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# macro placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED LOCKED FIRM}} {
    lappend failures "macro $name is $status"
    continue
  }
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $edges left bottom right top
  if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_edges} $placed {
    lassign $other_edges other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend placed $name $edges
}
if {![llength $placed]} {
  lappend failures "no macro is placed"
}

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || $connected == 0} {
    lappend failures "check_power_grid $net: $connected"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "placed design: constraints, placement, macros and supplies pass"
