# A placement fence for the search lanes (Specification, Floorplan: the lanes sit in the spine,
# where the read band crosses it). Measured and left out of the flow: with the fence, the installed
# global placer did not converge in any of the shapes tried (it stopped at its divergence revert with
# 19% to 25% overflow), and placement timing came out worse than without it (runs/lane-region.rst).
# It stays for a later placer; to try it, give make PRE_GLOBAL_PLACE_TCL=flow/lane_region.tcl
# POST_GLOBAL_PLACE_TCL=flow/lane_region_post.tcl and the settings below (a measurement: settings on
# make's command line do not enter the stage's stamp). flow/lane_region_post.tcl lifts the fence
# after global placement.
#
# A lane's registers carry its instance name (g_lane[l].u_lane...). The flattened netlist's gates
# mostly do not, so each unnamed gate takes the unit of the net that it drives where that net has
# a unit's name, and otherwise the unit that most of its neighbours have (nets of up to
# LANE_REGION_FANOUT pins), pass by pass. The cells of the units that LANE_REGION_UNITS matches
# (default: the six lanes) form one group, fenced into one region: the spine north of the code
# buffers, as tall as LANE_REGION_DENSITY (default PLACE_DENSITY) of the region's free area needs,
# and the read band's part in the innermost LANE_REGION_BAND_COLUMNS bank columns of each wing
# (default 0). The installed global placer takes a region as a fence both ways: the group's cells
# stay inside, all other cells stay out.

namespace eval lane_region {
  variable fanout [expr {[info exists ::env(LANE_REGION_FANOUT)] ? $::env(LANE_REGION_FANOUT) : 24}]
  variable density [expr {[info exists ::env(LANE_REGION_DENSITY)] ? $::env(LANE_REGION_DENSITY) : $::env(PLACE_DENSITY)}]
  variable units [expr {[info exists ::env(LANE_REGION_UNITS)] ? $::env(LANE_REGION_UNITS) : "lane*"}]
  variable band_columns [expr {[info exists ::env(LANE_REGION_BAND_COLUMNS)] ? $::env(LANE_REGION_BAND_COLUMNS) : 0}]
}

proc lane_region::unit_of {name} {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    return "lane$lane"
  }
  if {[regexp {^g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    return "bank$bank"
  }
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

# unit of every standard cell, by instance id
proc lane_region::label {block} {
  variable fanout
  array set unit {}
  set unnamed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [$inst isFixed]} {
      continue
    }
    set found [unit_of [$inst getName]]
    if {$found eq ""} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set found [unit_of [[$iterm getNet] getName]]
          if {$found ne ""} {
            break
          }
        }
      }
    }
    if {$found ne ""} {
      set unit([$inst getId]) $found
    } else {
      lappend unnamed $inst
    }
  }
  set named [array size unit]
  set pass 0
  while {[llength $unnamed] > 0} {
    incr pass
    set left {}
    set found {}
    foreach inst $unnamed {
      array unset votes
      array set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] > $fanout} {
          continue
        }
        foreach other $iterms {
          set id [[$other getInst] getId]
          if {[info exists unit($id)]} {
            incr votes($unit($id))
          }
        }
      }
      # most votes; a tie goes to the first name in order, so that the result is repeatable
      set best ""
      set most 0
      foreach name [lsort [array names votes]] {
        if {$votes($name) > $most} {
          set best $name
          set most $votes($name)
        }
      }
      if {$best ne ""} {
        lappend found [$inst getId] $best
      } else {
        lappend left $inst
      }
    }
    foreach {id name} $found {
      set unit($id) $name
    }
    if {[llength $found] == 0} {
      break
    }
    set unnamed $left
  }
  utl::info FLW 920 "lane region: $named cells named by instance or net, [expr {[array size unit] - $named}] more by their neighbours in $pass passes, [llength $unnamed] without a unit"
  return [array get unit]
}

proc lane_region::create {} {
  variable density
  variable band_columns
  variable units
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_cx [expr {([$core xMin] + [$core xMax]) / 2}]
  set core_cy [expr {([$core yMin] + [$core yMax]) / 2}]
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

  # The spine lies between the innermost bank columns, north of the code buffers; the read band
  # between the bank rows. Each edge stands off its macro by the macro's keep-out.
  set spine_west [$core xMin]
  set spine_east [$core xMax]
  set spine_south [$core yMin]
  set band_south [$core yMin]
  set band_north [$core yMax]
  set west_columns {}
  set east_columns {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set halo_x [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    set halo_y [expr {$halo eq "NULL" ? 0 : [$halo yMin]}]
    if {$master eq "fakeram_256x128"} {
      if {[$box xMax] <= $core_cx} {
        set spine_west [expr {max($spine_west, [$box xMax] + $halo_x)}]
        lappend west_columns [expr {[$box xMin] - $halo_x}]
      } else {
        set spine_east [expr {min($spine_east, [$box xMin] - $halo_x)}]
        lappend east_columns [expr {[$box xMax] + $halo_x}]
      }
      if {[$box yMax] <= $core_cy} {
        set band_south [expr {max($band_south, [$box yMax] + $halo_y)}]
      } else {
        set band_north [expr {min($band_north, [$box yMin] - $halo_y)}]
      }
    } elseif {$master eq "fakeram7_64x256"} {
      set spine_south [expr {max($spine_south, [$box yMax] + $halo_y)}]
    }
  }
  set west_columns [lsort -integer -unique $west_columns]
  set east_columns [lsort -integer -unique $east_columns]
  if {$band_columns > [llength $west_columns] || $band_columns > [llength $east_columns]} {
    utl::error FLW 925 "lane region: $band_columns band columns asked, the wings have [llength $west_columns] and [llength $east_columns]"
  }

  # inward to the site and row grid
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  set x0 [$core xMin]
  set y0 [$core yMin]
  proc up {value origin step} {
    return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
  }
  proc down {value origin step} {
    return [expr {$origin + (($value - $origin) / $step) * $step}]
  }
  set spine_west [up $spine_west $x0 $site_width]
  set spine_east [down $spine_east $x0 $site_width]
  set spine_south [up $spine_south $y0 $row_height]
  set band_south [up $band_south $y0 $row_height]
  set band_north [down $band_north $y0 $row_height]

  # the band's part in the innermost band_columns columns of each wing
  set boxes {}
  if {$band_columns > 0} {
    set band_west [up [lindex $west_columns end-[expr {$band_columns - 1}]] $x0 $site_width]
    set band_east [down [lindex $east_columns [expr {$band_columns - 1}]] $x0 $site_width]
    lappend boxes [list $band_west $band_south $spine_west $band_north] \
      [list $spine_east $band_south $band_east $band_north]
  }

  array set unit [label $block]
  set lane_area 0
  set members {}
  foreach inst [$block getInsts] {
    set id [$inst getId]
    set member 0
    if {[info exists unit($id)]} {
      foreach pattern $units {
        if {[string match $pattern $unit($id)]} {
          set member 1
        }
      }
    }
    if {$member} {
      lappend members $inst
      set master [$inst getMaster]
      set lane_area [expr {$lane_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 921 "lane region: no cell of a search lane found"
  }

  # free area of a set of boxes: their rows less their fixed cells (taps)
  set row_boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set fixed_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  proc overlap {boxes others} {
    set area 0.0
    foreach box $boxes {
      lassign $box xl yl xh yh
      foreach other $others {
        lassign $other oxl oyl oxh oyh
        set dx [expr {min($xh, $oxh) - max($xl, $oxl)}]
        set dy [expr {min($yh, $oyh) - max($yl, $oyl)}]
        if {$dx > 0 && $dy > 0} {
          set area [expr {$area + double($dx) * $dy}]
        }
      }
    }
    return $area
  }
  proc free {boxes row_boxes fixed_boxes} {
    return [expr {[overlap $boxes $row_boxes] - [overlap $boxes $fixed_boxes]}]
  }

  # the lowest spine top, in rows, at which the lanes fill no more than the density asked
  set low 0
  set high [expr {([$core yMax] - $spine_south) / $row_height}]
  set all [concat $boxes [list [list $spine_west $spine_south $spine_east [expr {$spine_south + $high * $row_height}]]]]
  if {$lane_area / [free $all $row_boxes $fixed_boxes] > $density} {
    utl::error FLW 922 [format "lane region: the spine and %d band columns hold the lanes' %.0f um2 only above a density of %.2f" \
      $band_columns [expr {$lane_area / $dbu2}] $density]
  }
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    set all [concat $boxes [list [list $spine_west $spine_south $spine_east [expr {$spine_south + $middle * $row_height}]]]]
    if {$lane_area / [free $all $row_boxes $fixed_boxes] > $density} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set spine_north [expr {$spine_south + $high * $row_height}]
  lappend boxes [list $spine_west $spine_south $spine_east $spine_north]
  set free_area [free $boxes $row_boxes $fixed_boxes]

  set region [odb::dbRegion_create $block lanes]
  set report {}
  foreach box $boxes {
    lassign $box xl yl xh yh
    odb::dbBox_create $region $xl $yl $xh $yh
    lappend report [format "x %.3f to %.3f, y %.3f to %.3f" [ord::dbu_to_microns $xl] [ord::dbu_to_microns $xh] \
      [ord::dbu_to_microns $yl] [ord::dbu_to_microns $yh]]
  }
  set group [odb::dbGroup_create $region lanes]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 923 [format "lane region: %d cells, %.1f um2, %.1f%% of the free area of %s" \
    [llength $members] [expr {$lane_area / $dbu2}] [expr {100.0 * $lane_area / $free_area}] [join $report "; "]]
}

lane_region::create
