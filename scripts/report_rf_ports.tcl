# ============================================================================
# report_rf_ports.tcl : setup slack of register-file ports and bypass
# ============================================================================

# Run as: RF_DB=3_place.odb RF_SDC=flow/weevil_csre_func.sdc [RF_SPEF=6_final.spef] openroad -exit scripts/report_rf_ports.tcl
# The slow corner times the database, with placement parasitics once placed.

foreach name {RF_DB RF_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "ERROR: $name is not set or its file is missing"
    exit 1
  }
}

# ---- libraries, design, constraints --------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach library [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x{32,48,64}_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $library
}
read_db $::env(RF_DB)
read_sdc $::env(RF_SDC)
source $platform/setRC.tcl

# ---- parasitics -----------------------------------------------------------------
# Extracted parasitics and the built tree when RF_SPEF names them, else
# placement estimates once every cell is placed.
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {[info exists ::env(RF_SPEF)] && $::env(RF_SPEF) ne ""} {
  if {![file exists $::env(RF_SPEF)]} {
    puts "ERROR: RF_SPEF $::env(RF_SPEF) is missing"
    exit 1
  }
  read_spef $::env(RF_SPEF)
  set_propagated_clock [all_clocks]
  puts "parasitics: $::env(RF_SPEF), propagated clocks"
} elseif {$placed} {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# ============================================================================
# Ports by register name
# ============================================================================

# Lanes appear as u_lane_<n> or as g_lane[<n>].u_lane in the flat names.
set lane_pattern {(?:u_lane_|g_lane\\?\[)(\d+)}
set groups {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![regexp {/D$} $name]} continue
  if {[regexp "${lane_pattern}.*rd_(a|b)_q" $name -> lane operand]} {
    set port [expr {2 * $lane + ($operand eq "b")}]
    dict lappend groups "read port $port (lane $lane rd_${operand}_q)" $pin
  } elseif {[regexp {u_regfile.*store_q} $name]} {
    dict lappend groups "store port (u_regfile store_q)" $pin
  } elseif {[regexp {u_regfile.*load_q} $name]} {
    dict lappend groups "load port (u_regfile load_q)" $pin
  }
}

set write_back {}
set operands   {}
foreach pin [all_registers -clock_pins] {
  if {[regexp "${lane_pattern}.*wb_q" [get_full_name $pin]]} {
    lappend write_back $pin
  }
}
dict for {group pins} $groups {
  if {[string match "read port*" $group]} {
    lappend operands {*}$pins
  }
}

# ============================================================================
# Report
# ============================================================================

proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

puts [format "%-36s %6s %10s  %s" "port" "bits" "slack (ns)" "worst endpoint"]
foreach group [lsort -dictionary [dict keys $groups]] {
  set pins [dict get $groups $group]
  set path [worst_path -to $pins]
  if {$path eq ""} {
    puts [format "%-36s %6d %10s  %s" $group [llength $pins] "untimed" ""]
    continue
  }
  puts [format "%-36s %6d %10.3f  %s" $group [llength $pins] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

if {[llength $write_back] && [llength $operands]} {
  set path [worst_path -from $write_back -to $operands]
  if {$path eq ""} {
    puts [format "%-36s %6s %10s  %s" "bypass (wb_q to rd_*_q)" "" "no path" ""]
  } else {
    puts [format "%-36s %6d %10.3f  %s from %s" "bypass (wb_q to rd_*_q)" [llength $write_back] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]]
  }
} else {
  puts "bypass (wb_q to rd_*_q): no wb_q or rd_*_q registers found"
}

if {![dict size $groups]} {
  puts "ERROR: no register-file port registers found"
  exit 1
}
