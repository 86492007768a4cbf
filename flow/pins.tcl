# ============================================================================
# pins.tcl : port regions by edge, buses in bit order
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set margin  10.0

# ---- SRAM outlines ------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {(?:^|[./])(u_[a-z_]+)[./]u_sram$} [$inst getName] -> wrapper]} continue
  set box [$inst getBBox]
  set outline($wrapper) [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                              [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach wrapper {u_tone_a u_tone_b u_ifft_ping u_ifft_pong u_cov u_mag} {
  if {![info exists outline($wrapper)]} {
    utl::error FLW 921 "no placed SRAM in $wrapper"
  }
}

# ---- port groups --------------------------------------------------------------
set west  {iq_*}
set east  {res_* ts_strobe}
set north {axi_* clk_core clk_fabric rst_core_n rst_fabric_n}
set south {scan_* test_mode bist_*}

# ---- regions ------------------------------------------------------------------
# The west and east pins lie between SRAMs whose pin rows face them.  Ports
# within 10 um of a pin row overflowed global routing at the macro's corner
# (runs 19 and 20), so those edges keep a macro channel clear.
set channel  $::env(MACRO_CHANNEL)

# West edge between the tone buffers, beside the tone unit
set west_y0  [expr {[lindex $outline(u_tone_b) 3] + $channel}]
set west_y1  [expr {[lindex $outline(u_tone_a) 1] - $channel}]

# East edge between the magnitude and pong buffers
set east_y0  [expr {[lindex $outline(u_mag) 3] + $channel}]
set east_y1  [expr {[lindex $outline(u_ifft_pong) 1] - $channel}]

# North edge in the gap between the IFFT buffers, clocks and resets too
set north_x0 [expr {[lindex $outline(u_ifft_ping) 2] + $margin}]
set north_x1 [expr {[lindex $outline(u_ifft_pong) 0] - $margin}]

# South edge west of the covariance buffer
set south_x0 $margin
set south_x1 [expr {[lindex $outline(u_cov) 0] - $margin}]

set_io_pin_constraint -pin_names $west  -region [format "left:%.2f-%.2f"   $west_y0 $west_y1]
set_io_pin_constraint -pin_names $east  -region [format "right:%.2f-%.2f"  $east_y0 $east_y1]
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f"    $north_x0 $north_x1]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $south_x0 $south_x1]

# ---- bus order ----------------------------------------------------------------
# Each bus takes consecutive slots in bit order, so that the chip reaches
# its bits without crossing them.  The first bit stands at the end named.
# res_data counts southward, because the registers of its low bits lie to
# the north.  Single pins fill the slots between the buses near their logic.
# bus            first bit
set bus_order {
  iq_i           south
  iq_q           south
  iq_ant         south
  iq_step        south
  iq_chan        south
  res_data       north
  axi_awaddr     west
  axi_awprot     west
  axi_wdata      west
  axi_wstrb      west
  axi_bresp      west
  axi_araddr     west
  axi_arprot     west
  axi_rdata      west
  axi_rresp      west
  scan_in        west
  scan_out       west
  bist_sel       west
  bist_addr      west
  bist_din       west
  bist_dout      west
}

# The placer lays an ordered group out with the coordinate rising, from
# the south or west end.
foreach {bus first} $bus_order {
  set bits {}
  foreach port [get_ports -quiet "$bus\[*\]"] {
    set name [get_name $port]
    regexp {\[([0-9]+)\]$} $name -> bit
    lappend bits [list $bit $name]
  }
  if {![llength $bits]} {
    utl::error FLW 923 "no port of bus $bus"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  if {$first in {north east}} {
    set names [lreverse $names]
  }
  set_io_pin_constraint -group -order -pin_names $names
}

# ---- coverage -----------------------------------------------------------------
set all_ports 0
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr all_ports
  if {[regexp {^(.+)\[[0-9]+\]$} [$bterm getName] -> bus] && [lsearch -exact $bus_order $bus] < 0} {
    lappend loose [$bterm getName]
  }
}
set grouped [llength [get_ports [concat $west $east $north $south]]]
if {$grouped != $all_ports} {
  utl::error FLW 922 "$grouped of $all_ports ports have an edge"
}
if {[llength $loose]} {
  utl::error FLW 924 "[llength $loose] bus ports without an order, first [lindex $loose 0]"
}
