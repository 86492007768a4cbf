# ============================================================================
# detail_place.tcl : shared tie cells, supply pins of new cells
# ============================================================================

# ---- shared tie cells ----------------------------------------------------------
# Every flop of the kit has a reset pin, and the floorplan gives each tied pin
# a tie cell of its own: over 4,000 cells.  Ties of one kind within a 30 um
# square share one cell, up to the kit's fanout limit of 8.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set square [expr {30.0 * $dbu}]
set limit  8

set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_tie(hi|lo)$} $master]} continue
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set box [$inst getBBox]
  set key [list $master [expr {int([$box xMin] / $square)}] [expr {int([$box yMin] / $square)}]]
  dict lappend groups $key [list $inst $net]
}

set removed 0
dict for {key ties} $groups {
  set keeper ""
  foreach tie $ties {
    lassign $tie inst net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {$keeper ne "" && $keeper_loads + [llength $loads] <= $limit} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $keeper_net
      }
      incr keeper_loads [llength $loads]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    } else {
      set keeper       $inst
      set keeper_net   $net
      set keeper_loads [llength $loads]
    }
  }
}
utl::info FLW 961 "$removed tie cells merged into neighbours"

# ---- supply pins -------------------------------------------------------------------
global_connect
