# ============================================================================
# regions.tcl : register file and lanes under ifft_pong
# ============================================================================

# Left free, the placer drew the register file north to the sequencer and
# the IFFT buffers, away from the lanes it feeds, and the read-data paths
# grew to 1,330 um (run 28).  The box spans u_ifft_pong's width, less the
# result port strip on the east edge, and the rows between the north and
# south SRAMs, less a macro channel at each end.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set density $::env(PLACE_DENSITY)

# ---- SRAMs --------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {(?:^|[./])(u_[a-z_]+)[./]u_sram$} [$inst getName] -> wrapper]} {
    set sram($wrapper) $inst
  }
}
foreach wrapper {u_ifft_pong u_cov u_mag} {
  if {![info exists sram($wrapper)] || ![$sram($wrapper) isPlaced]} {
    utl::error FLW 951 "no placed SRAM in $wrapper"
  }
  set box($wrapper) [$sram($wrapper) getBBox]
}

# ---- box ----------------------------------------------------------------------
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y0  [[$block getCoreArea] yMin]

set x0 [$box(u_ifft_pong) xMin]
set x1 [$box(u_ifft_pong) xMax]

# The strip of the east port registers (port_registers.tcl) keeps the east
# edge.
set ports [$block findRegion east_ports]
if {$ports eq "NULL"} {
  utl::error FLW 955 "no east_ports region ahead of the register-file region"
}
foreach strip [$ports getBoundaries] {
  set x1 [expr {min($x1, [$strip xMin])}]
}
set y0 [expr {max([$box(u_cov) yMax], [$box(u_mag) yMax]) + $channel}]
set y1 [expr {[$box(u_ifft_pong) yMin] - $channel}]

# Whole rows only
set y0 [expr {$core_y0 + int(ceil(double($y0 - $core_y0) / $row_step)) * $row_step}]
set y1 [expr {$core_y0 + int(floor(double($y1 - $core_y0) / $row_step)) * $row_step}]
if {$x1 <= $x0 || $y1 <= $y0} {
  utl::error FLW 952 "the SRAMs leave no room for the register-file region"
}

# ---- members ------------------------------------------------------------------
# unit            instance-name pattern
set units {
  register_file   {^u_proc/u_regfile/}
  lanes           {^u_proc/g_lane\\\[\d+\\\]\.u_lane/}
}

set region [odb::dbRegion_create $block rf_lanes]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group  [odb::dbGroup_create $region rf_lanes]

set area 0
foreach {unit pattern} $units {
  set count($unit) 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    $group addInst $inst
    incr count($unit)
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {$count($unit) == 0} {
    utl::error FLW 953 "no $unit instance matches $pattern"
  }
}

# ---- capacity -----------------------------------------------------------------
set fill [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
puts [format "Region rf_lanes %.2f %.2f %.2f %.2f um, %d register-file and %d lane cells, %.0f%% full" \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
  $count(register_file) $count(lanes) [expr {100 * $fill}]]
if {$fill > $density} {
  utl::error FLW 954 [format "the region's cells fill %.0f%% of it, above the placement density %.0f%%" \
    [expr {100 * $fill}] [expr {100 * $density}]]
}
