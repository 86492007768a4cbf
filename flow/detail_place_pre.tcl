# ============================================================================
# detail_place_pre.tcl : ahead of the first detailed placement
# ============================================================================

# ---- tie cells ------------------------------------------------------------------
source $::env(FLOW_HOOKS)/tie_cells.tcl

# ---- IQ port register region ----------------------------------------------------
# The region holds the IQ port registers through global placement.  The
# detailed placer's improvement pass moved 7 of them out of it (run 26,
# DPL-0008), so it is released here, and legalization then moves them only
# locally.
set block  [ord::get_db_block]
set region [$block findRegion iq_ports]
if {$region eq "NULL"} {
  utl::error FLW 933 "no iq_ports region to release"
}
foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
puts "Region iq_ports released"
