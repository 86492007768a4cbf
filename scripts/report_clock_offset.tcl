# ============================================================================
# report_clock_offset.tcl : clock-port offset the crossings tolerate
# ============================================================================

foreach name {OFFSET_DB OFFSET_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "ERROR: $name is not set or its file is missing"
    exit 1
  }
}
set corner $::env(OFFSET_CORNER)

foreach library $::env(OFFSET_LIBS) {
  read_liberty $library
}
read_db $::env(OFFSET_DB)
read_spef $::env(OFFSET_SPEF)
read_sdc flow/weevil_csre_func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Worst slack of each check between the domains
# ============================================================================

# With the edges aligned at the ports, a slack of S on a check lets
# clk_fabric's edge move S in the direction that the check tolerates.
# check  from        to          delay  clk_fabric may arrive
set checks {
  setup  clk_core    clk_fabric  max    early
  hold   clk_core    clk_fabric  min    late
  setup  clk_fabric  clk_core    max    late
  hold   clk_fabric  clk_core    min    early
}

set missing 0
foreach {check from to delay direction} $checks {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    puts "ERROR: no $check path from $from to $to at $corner"
    incr missing
    continue
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "OFFSET %-5s %-5s %-10s to %-10s slack %7.3f ns  clk_fabric up to %.3f ns %s  %s -> %s" \
    $corner $check $from $to $slack $slack $direction \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
exit [expr {$missing ? 1 : 0}]
