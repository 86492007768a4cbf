# ============================================================================
# pulse_eco.tcl : bridge request valid gated by the clear
# ============================================================================

# Run through ORFS's run target by 'make pulse-eco', on release 1.5's routed
# database after its timing ECO.  The bridge's request register keeps its
# own loads in u_bridge and its scan path.  A NOR with an inverted input now
# drives the core's loads in the sequencer and load/store, low while
# bridge_clear (the bridge's next_clear) is high.  The register takes the
# name that synthesis gives it once the port no longer names its output.
# 'scripts/netlist_eco.py pulse' makes the same change in the synthesized netlist and
# in the scan chain record.

source [file join [file dirname [file normalize [info script]]] netlist_eco.tcl]
set eco_input  [env_or NETLIST_ECO_INPUT 5_3_base.odb]
set eco_output [env_or NETLIST_ECO_OUTPUT 5_4_pulse.odb]
open_routed $eco_input $eco_output

set block [ord::get_db_block]

# ---- request register and clear -------------------------------------------------

set register  [find_inst "u_bridge/bus_req_valid\$_SDFF_PP0_"]
set valid_net [pin_net $register Q]
if {[$block findInst "u_bridge/bus_req_valid_q\$_SDFF_PP0_"] ne "NULL"} {
  utl::error FLW 1101 "$eco_input already holds the gated request valid"
}
set clear_net [$block findNet bridge_clear]
if {$clear_net eq "NULL"} {
  utl::error FLW 1102 "no net bridge_clear"
}
if {[load_count $clear_net] >= 8} {
  utl::error FLW 1103 "bridge_clear has no room for another load"
}

# ---- loads that move --------------------------------------------------------------
# The scan input on the register's net belongs to the chain and stays.
set core_loads {}
set kept       0
foreach iterm [$valid_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set name [[$iterm getInst] getName]
  if {[string match "u_bridge/*" $name] || [[$iterm getMTerm] getName] eq "SCD"} {
    incr kept
  } elseif {[string match "u_proc/u_sequencer/*" $name] || [string match "u_proc/u_load_store/*" $name]} {
    lappend core_loads $iterm
  } else {
    utl::error FLW 1104 "[$valid_net getName] drives $name, outside the bridge, sequencer and load/store"
  }
}
if {[llength $core_loads] == 0} {
  utl::error FLW 1105 "[$valid_net getName] has no load in the sequencer or load/store"
}
utl::info FLW 1106 "[$valid_net getName]: [llength $core_loads] core loads move, $kept stay"

# ---- new gate ---------------------------------------------------------------------

remove_fillers
global_route -start_incremental

$register  rename "u_bridge/bus_req_valid_q\$_SDFF_PP0_"
$valid_net rename "u_bridge/bus_req_valid_q"
set gated_net [new_net bus_req_valid]

# Midway between the loads that move
set sum_x 0
set sum_y 0
foreach iterm $core_loads {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set count [llength $core_loads]
set gate [new_cell sg13g2_nor2b_1 "u_bridge/bus_req_valid_gate" \
  [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
  [list A $clear_net B_N $valid_net Y $gated_net]]
foreach iterm $core_loads {
  $iterm disconnect
  $iterm connect $gated_net
}

place_new_cells [list $gate]
route_touched [list $valid_net $gated_net $clear_net] $eco_output
