# ============================================================================
# tie_cells.tcl : tie cells shared by neighbours, none over fanout 8
# ============================================================================

# Every flop of the kit has a reset pin, and the floorplan gives each tied pin
# a tie cell of its own, over 4,000 cells in all.  Ties of one kind within a 30 um
# square share one cell, up to the kit's fanout limit of 8, and a tie that
# drives more is split.  Detailed placement then legalizes the new ties.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set square [expr {30.0 * $dbu}]
set limit  8

# ---- ties by kind and square ------------------------------------------------------
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_tie(hi|lo)$} $master]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} continue
  set box [$inst getBBox]
  set key [list $master [expr {int([$box xMin] / $square)}] [expr {int([$box yMin] / $square)}]]
  dict lappend groups $key [list $inst $output]
}

# ---- merge ---------------------------------------------------------------------------
set merged 0
set split  0
dict for {key ties} $groups {
  set keeper ""
  foreach tie $ties {
    lassign $tie inst output
    set net   [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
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
      incr merged
      continue
    }

    # ---- split -----------------------------------------------------------------------
    set master [$inst getMaster]
    set pin    [[$output getMTerm] getName]
    for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
      set chunk [lrange $loads $first [expr {$first + $limit - 1}]]
      set name  "[$inst getName]_share_$first"
      set tie   [odb::dbInst_create $block $master $name]
      set wire  [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm $pin] connect $wire
      set x 0
      set y 0
      foreach iterm $chunk {
        set box [[$iterm getInst] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
        $iterm disconnect
        $iterm connect $wire
      }
      $tie setLocation [expr {$x / [llength $chunk]}] [expr {$y / [llength $chunk]}]
      $tie setPlacementStatus PLACED
      incr split
    }
    set keeper       $inst
    set keeper_net   $net
    set keeper_loads [expr {min([llength $loads], $limit)}]
  }
}
utl::info FLW 961 "$merged tie cells merged into neighbours, $split added to split wide ones"
