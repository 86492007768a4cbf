# ============================================================================
# floorplan.tcl : die and core from the synthesized netlist
# ============================================================================

# ---- area of the synthesized netlist ----------------------------------------
# ABC's buffers leave right after the floorplan (REMOVE_ABC_BUFFERS), so they
# count for nothing here.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set cell_area    0.0
set macro_area   0.0
set buffer_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^sg13g2_buf_} [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---- core: utilization and aspect --------------------------------------------
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_area / $core_width}]

# Whole sites across, whole rows up
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# ---- widest macro row ---------------------------------------------------------
# The two IFFT buffers and the gap between them span the north edge.  The
# core needs that width and a channel at each end.
set widest [expr {$::env(WIDEST_MACRO_ROW) + 2 * $::env(MACRO_CHANNEL)}]
if {$core_width < $widest} {
  utl::error FLW 901 [format "core width %.1f um at %s%% utilization is less than the widest macro row with channels (%.1f um): the logic is too small for this floorplan" \
    $core_width $::env(FLOORPLAN_UTILIZATION) $widest]
}

# ---- die and core ---------------------------------------------------------------
set margin_x [expr {ceil($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(DIE_MARGIN) / $row_height) * $row_height}]
set die_x    [expr {$core_width + 2 * $margin_x}]
set die_y    [expr {$core_height + 2 * $margin_y}]

# ---- frozen outline ---------------------------------------------------------------
# The outline is frozen with the RTL (specification section 11.3).  The frozen
# RTL needs 4,157.01 sites across, so a synthesized area a few um2 smaller
# would narrow the derived core by a site; the frozen die holds it.
if {[info exists ::env(FROZEN_DIE)] && $::env(FROZEN_DIE) ne ""} {
  lassign $::env(FROZEN_DIE) frozen_x frozen_y
  puts [format "Floorplan: derived die %.2f x %.2f um, frozen die %.2f x %.2f um kept" \
    $die_x $die_y $frozen_x $frozen_y]
  set die_x       $frozen_x
  set die_y       $frozen_y
  set core_width  [expr {$die_x - 2 * $margin_x}]
  set core_height [expr {$die_y - 2 * $margin_y}]
}
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_x $die_y]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.0f um2 (ABC buffers %.0f left out), macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $buffer_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
