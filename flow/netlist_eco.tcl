# ============================================================================
# netlist_eco.tcl : cells and nets added to a routed database
# ============================================================================

# Sourced by the netlist ECOs (handshake_eco.tcl, pulse_eco.tcl).  Only the
# new cells are legalised, and only the nets that gained or lost a pin are
# routed again.
#
# Inputs from the environment:
#   NETLIST_ECO_INPUT   routed database in the results folder
#   NETLIST_ECO_OUTPUT  database written in the results folder
set netlist_eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# ---- routed database -------------------------------------------------------------
# An old result goes first, so that a failed run leaves none.

proc open_routed {input output} {
  file delete -force $::env(RESULTS_DIR)/$output
  load_design $input 5_route.sdc
  source $::netlist_eco_dir/fastroute.tcl
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# ---- lookups -------------------------------------------------------------------

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1001 "instance $name is not in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1002 "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# ---- new cells and nets ----------------------------------------------------------

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 1012 "cannot create net $name"
  }
  $net setSigType SIGNAL
  return $net
}

# CONNECTIONS is a list of pin and net pairs.  X and Y are in database
# units; legalisation moves the cell to the nearest free site.
proc new_cell {master_name name x y connections} {
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$master eq "NULL" || $inst eq "NULL"} {
    utl::error FLW 1013 "cannot create $master_name $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ---- legalisation ----------------------------------------------------------------

proc place_new_cells {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $cells {
    lassign [$inst getLocation] x y
    utl::info FLW 1014 [format "%s %s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

# ---- routing and output ----------------------------------------------------------
# Called after global_route -start_incremental and the netlist change.

proc route_touched {touched output} {
  set stripped 0
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  utl::info FLW 1015 "$stripped of [llength $touched] touched nets lose their wires"
  global_route -end_incremental

  set droute_args [list -output_drc $::env(REPORTS_DIR)/[file rootname $output]_drc.rpt -verbose 1]
  detailed_route {*}$droute_args
  for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
    detailed_route {*}$droute_args
  }
  check_antennas

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  if {![design_is_routed]} {
    utl::error FLW 1016 "the ECO left unrouted nets"
  }
  orfs_write_db $::env(RESULTS_DIR)/$output
}
