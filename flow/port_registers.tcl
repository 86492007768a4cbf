# ============================================================================
# port_registers.tcl : port registers held beside their pins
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

# ---- result port registers --------------------------------------------------------
# Every output comes from a register beside its pin (specification, timing
# plan).  Left free, the result port registers sat with the rest of the
# result stream near x = 960 um, west of the register-file region, and each
# port buffer drove about 1,050 um of wire to the east edge: 300.1 fF on
# res_data[19] against 300 (run 40).  The res_valid, res_last and res_data
# registers, and the cell that drives each one's D input, are bound to a
# strip along the east edge beside the east pin region.  The register-file
# region (regions.tcl) stops at the strip's west side.
set east_depth [expr {round(40.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {(?:^|[./])(u_mag|u_ifft_pong)[./]u_sram$} [$inst getName] -> wrapper]} {
    set sram($wrapper) [$inst getBBox]
  }
}
foreach wrapper {u_mag u_ifft_pong} {
  if {![info exists sram($wrapper)]} {
    utl::error FLW 933 "no placed SRAM in $wrapper"
  }
}
set ex1 [$core xMax]
set ex0 [expr {$ex1 - $east_depth}]
set ey0 [expr {[$sram(u_mag) yMax] + $channel}]
set ey1 [expr {[$sram(u_ifft_pong) yMin] - $channel}]
set ey0 [expr {[$core yMin] + int(ceil(double($ey0 - [$core yMin]) / $row_step)) * $row_step}]
set ey1 [expr {[$core yMin] + int(floor(double($ey1 - [$core yMin]) / $row_step)) * $row_step}]

set region [odb::dbRegion_create $block res_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $ex0 $ey0 $ex1 $ey1
set group [odb::dbGroup_create $region res_ports]

# Port registers by name, then the driver of each one's D input when it
# belongs to the result stream and is not itself a register
set port_regs {}
foreach inst [$block getInsts] {
  if {[regexp {^u_proc/u_result_stream/res_(data\\\[[0-9]+\\\]|valid|last)\$} [$inst getName]]} {
    lappend port_regs $inst
  }
}
if {[llength $port_regs] != 66} {
  utl::error FLW 934 "[llength $port_regs] result port registers found, 66 expected"
}
set members {}
foreach inst $port_regs {
  lappend members $inst
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
  foreach iterm [[$d getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match {u_proc/u_result_stream/*} [$driver getName]]} continue
    if {[[$driver getMaster] isSequential]} continue
    if {[lsearch -exact $members $driver] < 0} {
      lappend members $driver
    }
  }
}
foreach inst $members {
  $group addInst $inst
}
puts [format "Region res_ports %.2f %.2f %.2f %.2f um, %d registers and %d D-input cells" \
  [expr {double($ex0) / $dbu}] [expr {double($ey0) / $dbu}] [expr {double($ex1) / $dbu}] [expr {double($ey1) / $dbu}] \
  [llength $port_regs] [expr {[llength $members] - [llength $port_regs]}]]
