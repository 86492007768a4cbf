# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

# Run by 'make eco' through ORFS's run target, between routing and finishing.
# It reads the routed database kept as 5_3_routed.odb and writes 5_4_eco.odb,
# which make copies to 5_route.odb.  An old result goes first, so that a
# failed run leaves none.
file delete -force $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# ---- extracted parasitics ---------------------------------------------------------
# The kit has one set of extraction rules.  Both corners take that set, which
# lies about 11% inside sign-off's corner RC, so the repair keeps margins.
proc extract_both_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  puts "ECO slack $label, worst over both corners"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_both_corners $::env(RESULTS_DIR)/5_4_eco_before.spef
report_slack before
if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  return
}

# ---- repair ---------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement

# Every signal net loses its wires and is routed again from its guides.
# Rerouting only the nets that the repair touched stopped the router with
# DRT-1010 beside SRAM and port pins (run 10).
set block    [ord::get_db_block]
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
utl::info FLW 973 "$stripped nets are routed again from their guides"
global_route -end_incremental
set droute_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend droute_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$droute_args
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  detailed_route {*}$droute_args
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_both_corners $::env(RESULTS_DIR)/5_4_eco_after.spef
report_slack after

if {![design_is_routed]} {
  utl::error FLW 970 "the ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
