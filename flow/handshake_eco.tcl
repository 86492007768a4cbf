# ============================================================================
# handshake_eco.tcl : AXI handshake register added to a routed layout
# ============================================================================

# Run through ORFS's run target by 'make handshake-eco', on release 1.4's
# routed database after its timing ECO.  It makes the netlist change of
# u_axi_slave's handshake_q: a scan register on clk_fabric that samples the
# valid pins in the ready cycle, and an AND of it with bridge_q that now
# drives the bridge's request valid.  The old request term keeps its loads
# inside the slave.  'scripts/netlist_eco.py handshake' makes the same change in the
# synthesized netlist and in the scan chain record.

source [file join [file dirname [file normalize [info script]]] netlist_eco.tcl]
set eco_input  [env_or NETLIST_ECO_INPUT 5_3_base.odb]
set eco_output [env_or NETLIST_ECO_OUTPUT 5_4_handshake.odb]
open_routed $eco_input $eco_output

set block [ord::get_db_block]

# ---- the slave's registers ------------------------------------------------------

set slave          u_axi_slave
set awvalid_reg    [find_inst "$slave/awvalid_q\$_DFF_PN0_"]
set wvalid_reg     [find_inst "$slave/wvalid_q\$_DFF_PN0_"]
set arvalid_reg    [find_inst "$slave/arvalid_q\$_DFF_PN0_"]
set write_ready    [pin_net [find_inst "$slave/axi_awready\$_SDFF_PP0_"] Q]
set read_ready     [pin_net [find_inst "$slave/axi_arready\$_SDFF_PP0_"] Q]
set bridge_q       [pin_net [find_inst "$slave/bridge_q\$_SDFFE_PP0P_"] Q]
if {[$block findInst "$slave/handshake_q\$_SDFF_PP0_"] ne "NULL"} {
  utl::error FLW 1003 "$eco_input already holds the handshake register"
}

# The valid pins are tapped behind the hold delay cells of their pin
# registers, so that the new register's inputs keep the hold that the flow
# built for them.
set awvalid_pin    [pin_net $awvalid_reg D]
set wvalid_pin     [pin_net $wvalid_reg D]
set arvalid_pin    [pin_net $arvalid_reg D]
set fabric_clock   [pin_net $awvalid_reg CLK]
set scan_enable    [pin_net $awvalid_reg SCE]
set scan_from      [pin_net $awvalid_reg SCD]

# ---- the request valid ------------------------------------------------------------
# Its loads in u_bridge move to the new AND gate; those in the slave stay.
set accept_net [$block findNet bridge_req_valid]
if {$accept_net eq "NULL"} {
  utl::error FLW 1004 "no net bridge_req_valid"
}
set bridge_loads {}
set slave_loads  0
foreach iterm [$accept_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set name [[$iterm getInst] getName]
  if {[string match "u_bridge/*" $name]} {
    lappend bridge_loads $iterm
  } elseif {[string match "$slave/*" $name]} {
    incr slave_loads
  } else {
    utl::error FLW 1005 "bridge_req_valid drives $name, outside the slave and the bridge"
  }
}
if {[llength $bridge_loads] == 0} {
  utl::error FLW 1006 "bridge_req_valid has no load in u_bridge"
}
utl::info FLW 1007 "bridge_req_valid: [llength $bridge_loads] loads in u_bridge move, $slave_loads in the slave stay"

# ---- the sampled fabric clear -------------------------------------------------------
# fabric_clear reaches its registers through a tree of buffers.  The new
# register takes the copy whose driver stands nearest to the valid pin
# registers, among those with room under the fan-out limit of 8.
set target [$awvalid_reg getLocation]
set clear_root [$block findNet fabric_clear]
if {$clear_root eq "NULL"} {
  utl::error FLW 1008 "no net fabric_clear"
}
set clear_net  ""
set clear_dist 0
set queue [list $clear_root]
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {[load_count $net] < 8} {
        set loc  [$inst getLocation]
        set dist [expr {abs([lindex $loc 0] - [lindex $target 0]) + abs([lindex $loc 1] - [lindex $target 1])}]
        if {$clear_net eq "" || $dist < $clear_dist} {
          set clear_net  $net
          set clear_dist $dist
        }
      }
    } elseif {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      lappend queue [pin_net $inst X]
    }
  }
}
if {$clear_net eq ""} {
  utl::error FLW 1009 "no copy of fabric_clear has room for another load"
}
utl::info FLW 1010 [format "clear from %s, driver %.1f um from awvalid_q" [$clear_net getName] [expr {$clear_dist / 1000.0}]]

foreach {net what} [list $fabric_clock "the clock leaf" $scan_enable "the scan enable" $bridge_q "bridge_q"] {
  if {[load_count $net] >= 8} {
    utl::error FLW 1011 "$what [$net getName] has no room for another load"
  }
}

# ---- new cells ---------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# New nets
set valids_net    [new_net "$slave/handshake_valids"]
set taken_n_net   [new_net "$slave/handshake_taken_n"]
set handshake_d   [new_net "$slave/handshake_d"]
set handshake_net [new_net "$slave/handshake_q"]
set tie_net       [new_net "$slave/handshake_tie"]

# The old request term keeps its name inside the slave
$accept_net rename "$slave/bridge_req_accept"
set request_net [new_net bridge_req_valid]

# Beside the pin registers
lassign [$awvalid_reg getLocation] ax ay
set row [expr {[[$awvalid_reg getMaster] getHeight]}]
set cells {}
lappend cells [new_cell sg13g2_and2_1 "$slave/handshake_valids_and" $ax [expr {$ay - $row}] \
  [list A $awvalid_pin B $wvalid_pin X $valids_net]]
lappend cells [new_cell sg13g2_a22oi_1 "$slave/handshake_taken" [expr {$ax + 3000}] [expr {$ay - $row}] \
  [list A1 $write_ready A2 $valids_net B1 $read_ready B2 $arvalid_pin Y $taken_n_net]]
lappend cells [new_cell sg13g2_nor2_1 "$slave/handshake_clear" [expr {$ax + 6000}] [expr {$ay - $row}] \
  [list A $taken_n_net B $clear_net Y $handshake_d]]
lappend cells [new_cell sg13g2_tiehi "$slave/handshake_tie_hi" [expr {$ax + 8000}] [expr {$ay - 2 * $row}] \
  [list L_HI $tie_net]]
set register [new_cell sg13g2_sdfrbpq_1 "$slave/handshake_q\$_SDFF_PP0_" $ax [expr {$ay - 2 * $row}] \
  [list CLK $fabric_clock D $handshake_d RESET_B $tie_net SCD $scan_from SCE $scan_enable Q $handshake_net]]
lappend cells $register

# Beside the bridge's request gates
set first [[lindex $bridge_loads 0] getInst]
lassign [$first getLocation] bx by
lappend cells [new_cell sg13g2_and2_1 "$slave/handshake_request" $bx [expr {$by + $row}] \
  [list A $handshake_net B $bridge_q X $request_net]]
foreach iterm $bridge_loads {
  $iterm disconnect
  $iterm connect $request_net
}

# The register joins the scan chain just ahead of awvalid_q
set awvalid_scan [$awvalid_reg findITerm SCD]
$awvalid_scan disconnect
$awvalid_scan connect $handshake_net

# ---- legalisation -----------------------------------------------------------------
# Only the new cells move.
place_new_cells $cells

# ---- routing -----------------------------------------------------------------------
# Every net that gained or lost a pin loses its wires and is routed again.
set touched [list $valids_net $taken_n_net $handshake_d $handshake_net $tie_net $request_net $accept_net \
  $awvalid_pin $wvalid_pin $arvalid_pin $write_ready $read_ready $clear_net $bridge_q \
  $fabric_clock $scan_enable $scan_from]
route_touched $touched $eco_output
