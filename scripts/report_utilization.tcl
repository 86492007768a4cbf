# ============================================================================
# report_utilization.tcl : core utilization of a placed database
# ============================================================================

if {![info exists ::env(UTILIZATION_DB)] || ![file exists $::env(UTILIZATION_DB)]} {
  puts "ERROR: UTILIZATION_DB is not set or its file is missing"
  exit 1
}
read_db $::env(UTILIZATION_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- areas by kind -----------------------------------------------------------
# Filler cells take room that logic may still use, so they count for nothing.
set cells       0
set cell_area   0.0
set macros      0
set macro_area  0.0
set fillers     0
set filler_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller]} {
    incr fillers
    set filler_area [expr {$filler_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$cells == 0 || $core_area <= 0.0} {
  puts "ERROR: no standard cells or no core in $::env(UTILIZATION_DB)"
  exit 1
}

# ---- report --------------------------------------------------------------------
puts [format "%-44s %12s" "database" [file tail $::env(UTILIZATION_DB)]]
puts [format "%-44s %12s" "core" [format "%.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]]
puts [format "%-44s %12.0f um2" "core area" $core_area]
puts [format "%-44s %12.0f um2 (%d)" "standard cells, fillers left out" $cell_area $cells]
puts [format "%-44s %12.0f um2 (%d)" "macros" $macro_area $macros]
puts [format "%-44s %12.0f um2 (%d)" "fillers" $filler_area $fillers]
puts [format "%-44s %11.1f%%" "utilization, cells over core less macros" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts [format "%-44s %11.1f%%" "utilization, cells and macros over core" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
