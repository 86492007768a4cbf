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

# ---- east port registers ----------------------------------------------------------
# Every output comes from a register beside its pin.  Left free, the result
# port registers sat with the rest of the result stream near x = 960 um and
# each port buffer drove about 1,050 um of wire to the east edge: 300.1 fF on
# res_data[19] against 300 (run 40).  The timestamp strobe register sat at
# x = 711 um, 1,324 um from its pin, with the two stages before it beside it.
# The res_valid, res_last, res_data and ts_strobe registers, and the result
# stream cell that drives each one's D input, are bound to a box on the east
# edge just above u_mag's channel, 80 by 300 um.  A box as tall as the east
# pin region (run 41) let them spread over 180 um of rows, and the cells of
# other units may not enter a region, so the unused part of it lay empty.
# The placer counts 9,696 um2 of dummy cells into every region (GPL-0017),
# and stopped on a box of 33 rows that the cells alone would have filled to
# half (GPL-0301, run 42).  The register-file region (regions.tcl) stops at
# the box's west side.
set strip_depth [expr {round(80.0 * $dbu)}]
set east_rows   80
set middle_rows 42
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

# Registers found by name: name pattern, count expected
proc find_registers {patterns} {
  set found {}
  foreach {pattern expected} $patterns {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        lappend found $inst
        incr count
      }
    }
    if {$count != $expected} {
      utl::error FLW 934 "$count registers match $pattern, $expected expected"
    }
  }
  return $found
}

proc strip {name x0 y0 x1 y1 members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

set port_regs [find_registers {
  {^u_proc/u_result_stream/res_data\\\[[0-9]+\\\]\$}   64
  {^u_proc/u_result_stream/res_(valid|last)\$}          2
  {^u_ts_pipe/ts_strobe\$}                               1
}]

# The driver of each result register's D input, when it belongs to the
# result stream and is not itself a register
set members $port_regs
foreach inst $port_regs {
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

set rows $east_rows
set ex1  [$core xMax]
set ex0  [expr {$ex1 - $strip_depth}]
set ey0  [expr {[$sram(u_mag) yMax] + $channel}]
set ey0  [expr {[$core yMin] + int(ceil(double($ey0 - [$core yMin]) / $row_step)) * $row_step}]
set ey1  [expr {$ey0 + $rows * $row_step}]
strip east_ports $ex0 $ey0 $ex1 $ey1 $members
puts [format "Region east_ports %.2f %.2f %.2f %.2f um, %d registers and %d D-input cells, %d rows" \
  [expr {double($ex0) / $dbu}] [expr {double($ey0) / $dbu}] [expr {double($ex1) / $dbu}] [expr {double($ey1) / $dbu}] \
  [llength $port_regs] [expr {[llength $members] - [llength $port_regs]}] $rows]

# ---- timestamp middle stage ---------------------------------------------------------
# The middle timestamp register stands in a box just west of the
# register-file region, level with the east box, so that neither stage into
# it nor out of it spans more than half the block's width.  A strip as tall
# as the east pin region cut the placement in two (run 41, 12% more wire).
# The box is the smallest that the placer's dummy cells leave room in.
set mx1 [$sram(u_ifft_pong) xMin]
set mx0 [expr {$mx1 - $strip_depth}]
set my0 [expr {$ey0 + (($rows - $middle_rows) / 2) * $row_step}]
set my1 [expr {$my0 + $middle_rows * $row_step}]
strip ts_middle $mx0 $my0 $mx1 $my1 [find_registers {
  {^u_ts_pipe/fire_middle_q\$}                           1
}]
puts [format "Region ts_middle %.2f %.2f %.2f %.2f um" \
  [expr {double($mx0) / $dbu}] [expr {double($my0) / $dbu}] [expr {double($mx1) / $dbu}] [expr {double($my1) / $dbu}]]
