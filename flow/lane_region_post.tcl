# After global placement with the lanes' fence (flow/lane_region.tcl): the fence is lifted before
# any cell is added, then the flow's own step runs. Kept, the fence made the installed detailed
# placer fail on a lane gate inside it (DPL-0017) with the group's cells at 68% of the fence's rows.
set lane_region [[ord::get_db_block] findRegion lanes]
if {$lane_region ne "NULL"} {
  foreach group [$lane_region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $lane_region
  utl::info FLW 924 "lane region: fence lifted after global placement"
}
source flow/global_place_post.tcl
