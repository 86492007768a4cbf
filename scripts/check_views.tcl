# ============================================================================
# check_views.tcl : hand-off views of one mode and corner in OpenSTA
# ============================================================================

set views  $::env(CHECK_VIEWS)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc    $::env(CHECK_SDC)

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $views/weevil_csre.v
link_design weevil_csre
read_spef $views/weevil_csre_$corner.spef
read_sdc $sdc

report_parasitic_annotation

# ============================================================================
# Worst slack by path group
# ============================================================================

# A group's name may hold a space ("path delay", "gated clock"), so it is
# passed as a list of one name.
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
    if {[llength $paths]} {
      puts [format "SLACK %s %s %s {%s} %.6f" $mode $corner $side $group [get_property [lindex $paths 0] slack]]
    }
  }
}
