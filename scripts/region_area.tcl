# Standard-cell area by floorplan region, from each instance's centre: the band between the bank
# rows, the rows south and north of it, and the spine's halves. Read from the banks' placement.
# usage: REGION_DB=<odb> openroad -no_init -exit scripts/region_area.tcl
if {![info exists ::env(REGION_DB)] || ![file exists $::env(REGION_DB)]} {
  puts "region area: FAIL, no database in REGION_DB"
  exit 1
}
read_db $::env(REGION_DB)
set block [ord::get_db_block]

set core [$block getCoreArea]
set middle [expr {[$core yMin] + [$core dy] / 2}]
set south_top ""
set north_bottom ""
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  lappend columns [$box xMin] [$box xMax]
  if {[$box yMin] < $middle} {
    if {$south_top eq "" || [$box yMax] > $south_top} {
      set south_top [$box yMax]
    }
  } elseif {$north_bottom eq "" || [$box yMin] < $north_bottom} {
    set north_bottom [$box yMin]
  }
}
if {[llength $columns] != 32 || $south_top eq "" || $north_bottom eq ""} {
  puts "region area: FAIL, expected 16 banks in two rows"
  exit 1
}
# the spine is the widest gap between bank columns
set edges [lsort -integer $columns]
set spine_west 0
set spine_east 0
for {set i 1} {$i < [llength $edges] - 1} {incr i 2} {
  set gap [expr {[lindex $edges [expr {$i + 1}]] - [lindex $edges $i]}]
  if {$gap > $spine_east - $spine_west} {
    set spine_west [lindex $edges $i]
    set spine_east [lindex $edges [expr {$i + 1}]]
  }
}

set area [dict create band 0 south 0 north 0 spine_south 0 spine_north 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set a [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set total [expr {$total + $a}]
  if {$y < $south_top} {
    set region south
  } elseif {$y > $north_bottom} {
    set region north
  } else {
    set region band
  }
  dict set area $region [expr {[dict get $area $region] + $a}]
  if {$region ne "band" && $x > $spine_west && $x < $spine_east} {
    dict set area spine_$region [expr {[dict get $area spine_$region] + $a}]
  }
}
puts [format "region area: band y %.2f to %.2f um, spine x %.2f to %.2f um" \
  [ord::dbu_to_microns $south_top] [ord::dbu_to_microns $north_bottom] \
  [ord::dbu_to_microns $spine_west] [ord::dbu_to_microns $spine_east]]
dict for {region value} $area {
  puts [format "region area: %-12s %9.1f um2" $region $value]
}
puts [format "region area: %-12s %9.1f um2" total $total]
