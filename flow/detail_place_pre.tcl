# ============================================================================
# detail_place_pre.tcl : ahead of the first detailed placement
# ============================================================================

# ---- tie cells ------------------------------------------------------------------
source $::env(FLOW_HOOKS)/tie_cells.tcl

# ---- placement regions -------------------------------------------------------------
# The regions hold the IQ port registers, the register file and the lanes
# through global placement.  The detailed placer's improvement pass moved 7
# IQ registers out of their region (run 26, DPL-0008), so every region is
# released here, and legalization then moves the cells only locally.
set block   [ord::get_db_block]
set regions [$block getRegions]
if {[llength $regions] == 0} {
  utl::error FLW 933 "no placement region to release"
}
foreach region $regions {
  set name [$region getName]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Region $name released"
}
