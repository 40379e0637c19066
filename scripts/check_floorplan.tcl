set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set failures 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio $::env(OUTLINE_ASPECT_RATIO)
check {abs([$die dx] / double([$die dy]) - $ratio) < 0.005} \
  [format "die %.2f x %.2f um is %.3f:1" [um [$die dx]] [um [$die dy]] [expr {[$die dx] / double([$die dy])}]]
check {abs([$core dx] / double([$core dy]) - $ratio) < 0.005} \
  [format "core %.2f x %.2f um is %.3f:1" [um [$core dx]] [um [$core dy]] [expr {[$core dx] / double([$core dy])}]]

# Utilization is that of the scan-inserted netlist with its taps, so it is taken from the
# floorplan database of the same run. Placement repair comes on top and is bounded by the 56%
# that the final revision must close at.
proc utilization {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [area $master]}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + [area $master]}]
    }
  }
  set core [$block getCoreArea]
  expr {100.0 * $cells / ([um [$core dx]] * [um [$core dy]] - $macros)}
}
set floorplan_database [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] \
  ? $::env(CHECK_FLOORPLAN_DB) : "$::env(RESULTS_DIR)/2_floorplan.odb"}]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_database
set floorplan [[$floorplan_db getChip] getBlock]
set floorplan_core [$floorplan getCoreArea]
# The outline was sized to 52% at RTL freeze and is frozen since, so the fill at it is reported
# and the core must match the frozen size.
lassign $::env(OUTLINE_CORE_SIZE) frozen_width frozen_height
set scan_inserted [utilization $floorplan]
check {[$floorplan_core dx] == [$core dx] && [$floorplan_core dy] == [$core dy] \
  && abs([um [$core dx]] - $frozen_width) < 0.001 && abs([um [$core dy]] - $frozen_height) < 0.001} \
  [format "core %.3f x %.3f um is the frozen outline; the scan-inserted netlist fills %.2f%% (%s%% at freeze)" \
    [um [$core dx]] [um [$core dy]] $scan_inserted $::env(OUTLINE_UTILIZATION)]
# the final revision closes at 56%, judged on its own scan-inserted netlist at its floorplan
if {[info exists ::env(SCAN_INSERTED_MAX)] && $::env(SCAN_INSERTED_MAX) ne ""} {
  check {$scan_inserted <= $::env(SCAN_INSERTED_MAX)} \
    [format "the scan-inserted netlist fills %.2f%% of the frozen outline, at most %s%%" $scan_inserted \
      $::env(SCAN_INSERTED_MAX)]
}
set placed [utilization $block]
check {$placed <= 56.0} [format "utilization %.2f%% after placement repair" $placed]

# macros: the columns, their keep-outs and where their pins face
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  } elseif {$master eq "fakeram7_64x256"} {
    lappend buffers $inst
  }
}
check {[dict size $banks] == 16 && [llength $buffers] == 2} \
  "16 banks and 2 code buffers found by master"

foreach inst [concat [dict values $banks] $buffers] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set blocked 0
  if {$halo ne "NULL"} {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + [$halo xMax] && [$row_box xMax] > [$box xMin] - [$halo xMin] \
        && [$row_box yMin] < [$box yMax] + [$halo yMax] && [$row_box yMax] > [$box yMin] - [$halo yMin]} {
        set blocked 1
      }
    }
  }
  check {$halo ne "NULL" && [$halo xMin] >= $halo_x && !$blocked && [$inst isFixed]} \
    "[$inst getName] fixed, with a halo and no row inside its keep-out"
}

# west wing banks 0-7, east wing 8-15; innermost columns face the spine
set west_edge 0
set east_edge [$die xMax]
dict for {bank inst} $banks {
  set box [$inst getBBox]
  if {$bank < 8} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
dict for {bank inst} $banks {
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set facing [expr {$orient in {MY R180} ? "east" : "west"}]
  set inner [expr {$bank < 8 ? [$box xMax] == $west_edge : [$box xMin] == $east_edge}]
  if {$inner} {
    set expected [expr {$bank < 8 ? "east" : "west"}]
    check {$orient in {R0 MY MX R180} && $facing eq $expected && $bank in {6 7 8 9}} \
      "bank $bank ($orient) in an innermost column faces the spine"
  } else {
    # its pin side must face the die edge or a column whose pins face back
    set partner ""
    dict for {other other_inst} $banks {
      set other_box [$other_inst getBBox]
      if {$facing eq "east" && [$other_box xMin] > [$box xMax] && [$other_box yMin] == [$box yMin]} {
        if {$partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin]} {
          set partner $other_inst
        }
      }
      if {$facing eq "west" && [$other_box xMax] < [$box xMin] && [$other_box yMin] == [$box yMin]} {
        if {$partner eq "" || [$other_box xMax] > [[$partner getBBox] xMax]} {
          set partner $other_inst
        }
      }
    }
    set faces_back [expr {$partner ne "" && ([$partner getOrient] in {MY R180}) != ($orient in {MY R180})}]
    check {$orient in {R0 MY MX R180} && ($partner eq "" || $faces_back)} \
      "bank $bank ($orient) faces [expr {$partner eq "" ? "the die edge" : "[$partner getName]"}]"
  }
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $buffers {
  set box [$inst getBBox]
  check {[$box xMin] >= $west_edge && [$box xMax] <= $east_edge && [$box yMax] <= $core_middle \
    && [$inst getOrient] in {R0 MY}} "[$inst getName] unrotated in the spine's south half"
}

# ports on their sides
set sides {code_* west dict_* west bmp_* east lkup_* north res_* north ahb_* south clk south
  hclk south rst_n south hresetn south scan_* south}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set placed [switch $side {
    west { expr {[$box xMin] == [$die xMin] && $layer eq "M6"} }
    east { expr {[$box xMax] == [$die xMax] && $layer eq "M6"} }
    north { expr {[$box yMax] == [$die yMax]} }
    south { expr {[$box yMin] == [$die yMin]} }
    default { expr 0 }
  }]
  if {!$placed} {
    lappend misplaced "$name ($layer)"
  }
}
check {[llength $misplaced] == 0} "every port on its side, west and east on M6[expr {[llength $misplaced] ? ": not [lrange $misplaced 0 9]" : ""}]"

# scan chains, traced from scan_in through buffers and lockup latches to scan_out
set synchronizers {*reset_meta_q* *reset_sync_q* *sync_meta_q* *sync_out_q*}
proc next_stage {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

set lengths {}
set chained {}
set chain_errors {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$end eq ""} {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      lappend chain_errors "chain $chain breaks after $length flops ([llength $stages] next stages)"
      break
    }
    set stage [lindex $stages 0]
    if {[string match *BTerm* $stage]} {
      set end [$stage getName]
      break
    }
    set inst [$stage getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
    } else {
      incr length
      dict set chained [$inst getName] $chain
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend chain_errors "chain $chain ends on $end"
  }
  lappend lengths $length
}
set mean [expr {[tcl::mathop::+ {*}$lengths] / 16.0}]
set spread [expr {$mean > 0 ? 100.0 * max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean : 100}]
check {[llength $chain_errors] == 0} "16 chains from scan_in to scan_out[expr {[llength $chain_errors] ? ": [lrange $chain_errors 0 4]" : ""}]"
check {$spread <= 5.0} [format "chain lengths %d to %d flops, %.1f%% from the mean" \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $spread]

set wrappers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *sync_meta_q* $name] || [string match *reset_meta_q* $name]} {
    dict set wrappers [string range $name 0 [string last . $name]] 1
  }
}
set scan_flops 0
set missing 0
set synchronizers_in 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained $name]} {
      incr missing
    }
  }
  set synchronizer [dict exists $wrappers [string range $name 0 [string last . $name]]]
  foreach pattern $synchronizers {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer && [dict exists $chained $name]} {
    incr synchronizers_in
  }
}
check {$missing == 0 && $synchronizers_in == 0} \
  "all $scan_flops scan flops chained ($missing left out), $synchronizers_in synchronizer stages in a chain"

# every SE pin on scan_en, through buffers only
set scan_enable [[$block findBTerm scan_en] getNet]
set reached {}
set queue [list $scan_enable]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      dict set reached [$inst getName] 1
    } elseif {![$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
set unreached 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $reached [$inst getName]]} {
    incr unreached
  }
}
check {$unreached == 0} "scan_en reaches every SE pin ($unreached not)"

# routing layers and supply pins
check {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"} \
  "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set supply_layers {}
set signal_high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      } elseif {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend signal_high [$bterm getName]
      }
    }
  }
}
check {[dict keys $supply_layers] eq "M9" && [llength $signal_high] == 0} \
  "supply pins on [dict keys $supply_layers], no signal pin above M7"

# every supply shape and pin joined to its net; M8 and M9 need a resistance for the check
source flow/final_report.tcl
foreach net {VDD VSS} {
  check {![catch {check_power_grid -net $net}]} "$net grid connected"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed on $database"
  exit 1
}
puts "check_floorplan: all checks passed on $database"
