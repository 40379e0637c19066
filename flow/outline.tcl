# the outline counts scan flops, so they go in first
source flow/scan_insert.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# netlist areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# a lockup latch for each of the 16 chains at most
set cell_area [expr {$cell_area + 16 * [master_area [$db findMaster DLLx1_ASAP7_75t_L]]}]

# The bank columns (eight of 16.72 um, 168 um tall) cut each row beside them into five segments,
# and the code buffers (two of 46.8 um) a sixth. Tapcell puts an endcap at both ends of a
# segment and, in its checkerboard, about one tap per 100 um of row.
set column_width 16.72
set column_height 168.0
set buffer_height [expr {2 * 46.8}]
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_L]]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# core at the target utilization over the area left beside the macros, taps included
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set ratio $::env(OUTLINE_ASPECT_RATIO)
set band_rows [expr {ceil(($column_height + $halo_y) / $row_height)}]
set buffer_rows [expr {ceil(($buffer_height + $halo_y) / $row_height)}]
set taps 0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {$macro_area + ($cell_area + $taps * $tap_area) / $utilization}]
  set width [expr {sqrt($core_area * $ratio)}]
  set height [expr {$width / $ratio}]
  set band_length [expr {$width - 8 * $column_width - 12 * $halo_x}]
  set open_rows [expr {floor($height / $row_height) - $band_rows}]
  set taps [expr {$band_rows * (10 + $band_length / 100.0) + $buffer_rows * 2 \
    + $open_rows * (2 + $width / 100.0)}]
}
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($height * $ratio / $site_width) * $site_width}]

# frozen at RTL freeze
if {$::env(OUTLINE_CORE_SIZE) ne ""} {
  lassign $::env(OUTLINE_CORE_SIZE) width height
}

# the band between the lower and upper banks needs rows of its own
if {$height < $column_height + $halo_y + 14.0} {
  utl::error FLW 901 "Core height $height um leaves no band between the banks of the $column_height um columns."
}

# Margins in the same ratio keep the die at 1.3:1 too. 2.16 um is a multiple of both the row
# height and the M4 pitch (0.048 um), so macros flush with the core edge have their pins on track.
set margin_y 2.16
set margin_x [expr {$margin_y * $ratio}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]

set free_area [expr {$width * $height - $macro_area}]
puts [format "outline: cells %.1f um2, taps about %.1f um2, macros %.1f um2" \
  $cell_area [expr {$taps * $tap_area}] $macro_area]
puts [format "outline: core %.3f x %.3f um, utilization %.2f%%" $width $height \
  [expr {100.0 * ($cell_area + $taps * $tap_area) / $free_area}]]
