# ============================================================================
# port_registers.tcl : IQ port registers held beside the west pins
# ============================================================================

# Every input is registered at its pin.  Left free, the placer pulled the
# iq_chan sample registers up to the channel table above u_tone_a, and their
# nets ran from the pins through the west margin past the SRAM, where global
# routing overflowed (run 25).  The IQ registers are bound to the stretch of
# rows beside the west pin region.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set depth   [expr {round(100.0 * $dbu)}]

# ---- tone SRAMs -------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {(?:^|[./])(u_tone_[ab])[./]u_sram$} [$inst getName] -> wrapper]} {
    set sram($wrapper) [$inst getBBox]
  }
}
foreach wrapper {u_tone_a u_tone_b} {
  if {![info exists sram($wrapper)]} {
    utl::error FLW 931 "no placed SRAM in $wrapper"
  }
}

# ---- box --------------------------------------------------------------------------
set core     [$block getCoreArea]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set x0 [$core xMin]
set x1 [expr {$x0 + $depth}]
set y0 [expr {[$sram(u_tone_b) yMax] + $channel}]
set y1 [expr {[$sram(u_tone_a) yMin] - $channel}]
set y0 [expr {[$core yMin] + int(ceil(double($y0 - [$core yMin]) / $row_step)) * $row_step}]
set y1 [expr {[$core yMin] + int(floor(double($y1 - [$core yMin]) / $row_step)) * $row_step}]

# ---- members ----------------------------------------------------------------------
set region [odb::dbRegion_create $block iq_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region iq_ports]

set members 0
foreach inst [$block getInsts] {
  if {![string match {u_iq_input/*} [$inst getName]]} continue
  $group addInst $inst
  incr members
}
if {$members == 0} {
  utl::error FLW 932 "no u_iq_input cell to bind"
}
puts [format "Region iq_ports %.2f %.2f %.2f %.2f um, %d cells" \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $members]
