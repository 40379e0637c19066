set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Pin channels. Each bank keeps its address register (10 bits), write-data register (128) and
# return register (128) beside its pins: 266 SDFHx1 of 0.365 um2 with gates and muxes make about
# 100 um2, and five hold buffers on each of its 138 inputs another 50 um2. An edge channel serves
# two banks (300 um2). A shared channel serves four banks and the wing's outer-bank select
# (6 lanes x 128 bits from 6 banks, about 200 um2), 800 um2 in all. Along the 168 um columns that
# is 1.8 and 4.8 um of rows at full density, so the 14 um of row that a tap needs sets the widths:
# 14 um plus a keep-out on each macro side, rounded up to the site grid, as the macros themselves
# stand off it. An edge channel has one macro side.
set edge_channel 14.58
set shared_channel 15.12

# banks by master, and their index from the generate loop
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
    dict set banks $bank $inst
  } elseif {$master eq "fakeram7_64x256"} {
    regexp {(\d+)\\?\][^\[]*$} $name -> index
    dict set buffers $index $inst
  }
}
if {[dict size $banks] != 16 || [dict size $buffers] != 2} {
  utl::error FLW 910 "Expected 16 fakeram_256x128 and 2 fakeram7_64x256, found [dict size $banks] and [dict size $buffers]."
}
set bank_width [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getHeight]]
set buffer_width [ord::dbu_to_microns [[[dict get $buffers 0] getMaster] getWidth]]
set buffer_height [ord::dbu_to_microns [[[dict get $buffers 0] getMaster] getHeight]]

proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Columns from the west edge: banks 0-1 face the edge, 2-3 and 4-5 share a channel (MY, R0),
# and 6-7 face the spine. The backs of 0-1 and 2-3, and of 4-5 and 6-7, abut. The east wing
# mirrors it with banks 8-9 facing the spine.
set west [list \
  0 $edge_channel R0 \
  1 [expr {$edge_channel + $bank_width}] MY \
  2 [expr {$edge_channel + 2 * $bank_width + $shared_channel}] R0 \
  3 [expr {$edge_channel + 3 * $bank_width + $shared_channel}] MY]
set east_edge [expr {$core_width - $edge_channel - $bank_width}]
set east [list \
  4 [expr {$east_edge - 3 * $bank_width - $shared_channel}] R0 \
  5 [expr {$east_edge - 2 * $bank_width - $shared_channel}] MY \
  6 [expr {$east_edge - $bank_width}] R0 \
  7 $east_edge MY]

# A bank's read data leaves in the 37 um of its pin edge nearest its origin, and its address and
# clock at the far end. Even banks stand south, mirrored about X, and odd banks north as drawn,
# so that every bank's read pins face a band across the core at mid-height, where the lanes and
# the return crossbar are placed. Each bank then moves to the nearest position inside the core
# that keeps its pins on the M4 tracks: a mirrored bank stands half a pitch above the core edge.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set pin [lindex [[[[dict get $banks 0] getMaster] findMTerm {rd_out[0]}] getMPins] 0]
set pin_box [lindex [$pin getGeometry] 0]
set pin_offset [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

proc nearest_track {tracks y direction} {
  set y [ord::microns_to_dbu $y]
  set found ""
  foreach track $tracks {
    if {$direction eq "up" && $track >= $y} {
      return [ord::dbu_to_microns $track]
    }
    if {$direction eq "down" && $track <= $y} {
      set found [ord::dbu_to_microns $track]
    }
  }
  return $found
}

set mirrored_pin [nearest_track $tracks [expr {$core_y + $bank_height - $pin_offset}] up]
set south_y [expr {$mirrored_pin - $bank_height + $pin_offset}]
set north_pin [nearest_track $tracks [expr {$core_y + $core_height - $bank_height + $pin_offset}] down]
set north_y [expr {$north_pin - $pin_offset}]
set mirror {R0 MX MY R180}
foreach {column x orient} [concat $west $east] {
  place_macro [dict get $banks [expr {2 * $column}]] [expr {$core_x + $x}] $south_y \
    [dict get $mirror $orient]
  place_macro [dict get $banks [expr {2 * $column + 1}]] [expr {$core_x + $x}] $north_y $orient
}
puts [format "macros: band between the bank rows from y %.2f to %.2f" \
  [expr {$south_y + $bank_height}] $north_y]

# Spine between the wings. The code buffers stand in its south half, pins east towards the
# filter, behind a channel for bank 6's pins, and reach into the band by the 9.6 um that two of
# them stand taller than a bank. Bank 8's pins share the filter's side.
set spine_west [expr {$edge_channel + 4 * $bank_width + $shared_channel}]
set spine_east [expr {$east_edge - 3 * $bank_width - $shared_channel}]
set spine_width [expr {$spine_east - $spine_west}]
set spine_needed [expr {2 * $shared_channel + $buffer_width}]
puts [format "macros: spine %.2f um wide between x %.2f and %.2f" $spine_width \
  [expr {$core_x + $spine_west}] [expr {$core_x + $spine_east}]]
if {$spine_width < $spine_needed} {
  utl::error FLW 911 [format "Spine of %.2f um is narrower than the %.2f um that the code buffers and two pin channels need." \
    $spine_width $spine_needed]
}
set buffer_x [expr {$core_x + $spine_west + $shared_channel}]
place_macro [dict get $buffers 0] $buffer_x $core_y MY
place_macro [dict get $buffers 1] $buffer_x [expr {$core_y + $buffer_height}] MY
