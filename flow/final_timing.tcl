# ============================================================================
# final_timing.tcl : final slack on the flow's own corner extraction
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# ---- extraction by corner ----------------------------------------------------------
# The kit's rules give nominal RC.  The slow corner takes 12% more wire
# capacitance and the fast corner 12% less, as sign-off's max and min RC do
# (scripts/spef_compare.py on run 16 read 1.120 and 0.880 against nominal,
# resistance equal).  ORFS's own final report reads the nominal SPEF at every
# corner, which put its slow-corner setup 0.5 ns above sign-off's in run 16.
set cap_factor {slow 1.12 fast 0.88}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
  if {![dict exists $cap_factor $corner]} {
    utl::error FLW 980 "no capacitance factor for the corner $corner"
  }
  set factor [dict get $cap_factor $corner]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef $::env(RESULTS_DIR)/6_final_$corner.spef
  write_spef $spef
  read_spef -corner $corner $spef
}

# ---- report ------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  puts "final slack at $corner (flow's extraction), worst endpoint of each path group"
  report_checks -scenes $corner -path_delay max -format end -group_path_count 1 -digits 3
  report_checks -scenes $corner -path_delay min -format end -group_path_count 1 -digits 3
}
puts "final slack over both corners"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {cap slew fanout} -digits 3
