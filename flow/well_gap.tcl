# ============================================================================
# well_gap.tcl : keep row n-wells clear of the SRAMs' n-well edges
# ============================================================================

# The SRAMs carry n-well up to some of their edges.  A row whose n-well side
# faces such an edge across the 2.18 um halo leaves 1.79 um of p-well
# between the two n-wells, under the kit's 1.80 um (NW.b1; run 10 had 197
# of them above u_tone_a and u_tone_b).  Every row segment over a macro's
# span whose n-well side faces the macro closer than the rule is cut out, and
# the cells that stood on it are returned, so that the caller can legalise
# them elsewhere.
#
# An sg13g2 cell's n-well lies in the upper half of an R0 row and reaches
# 0.39 um past the row's edge, and in the lower half of an MX row.

namespace eval ::well_gap {
  variable nwell_space 1.80
  variable nwell_overhang 0.39
}

# Returns {cut_rows moved_insts}: the names of the rows that were cut and the
# instances that stood on the removed segments.
proc ::well_gap::cut_rows {block} {
  variable nwell_space
  variable nwell_overhang
  set dbu   [$block getDbUnitsPerMicron]
  set space [expr {round(($nwell_space + $nwell_overhang) * $dbu)}]
  set cut_rows {}
  set moved {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set m [$inst getBBox]
    set mx0 [expr {[$m xMin] - round($nwell_space * $dbu)}]
    set mx1 [expr {[$m xMax] + round($nwell_space * $dbu)}]
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r xMax] <= $mx0 || [$r xMin] >= $mx1} continue
      set orient [$row getOrient]
      set faces 0
      if {$orient eq "MX" && [$r yMin] >= [$m yMax] && [$r yMin] - [$m yMax] < $space} {
        set faces 1
      }
      if {$orient eq "R0" && [$r yMax] <= [$m yMin] && [$m yMin] - [$r yMax] < $space} {
        set faces 1
      }
      if {!$faces} continue
      lappend cut_rows [$row getName]
      lappend moved {*}[::well_gap::split_row $block $row $mx0 $mx1]
    }
  }
  return [list $cut_rows [lsort -unique $moved]]
}

# Replaces a row by the parts of it that lie outside x0..x1 (snapped out to
# whole sites) and returns the instances on the removed part.
proc ::well_gap::split_row {block row x0 x1} {
  set site  [$row getSite]
  set step  [$site getWidth]
  set r     [$row getBBox]
  set ox    [$r xMin]
  set cut0  [expr {$ox + int(floor(double($x0 - $ox) / $step)) * $step}]
  set cut1  [expr {$ox + int(ceil(double($x1 - $ox) / $step)) * $step}]
  set moved {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    if {[$b yMin] < [$r yMax] && [$b yMax] > [$r yMin] && [$b xMax] > $cut0 && [$b xMin] < $cut1} {
      lappend moved $inst
    }
  }
  set name   [$row getName]
  set orient [$row getOrient]
  set y      [$r yMin]
  set x1r    [$r xMax]
  odb::dbRow_destroy $row
  if {$cut0 - $ox >= $step} {
    odb::dbRow_create $block ${name}_w $site $ox $y $orient HORIZONTAL \
      [expr {($cut0 - $ox) / $step}] $step
  }
  if {$x1r - $cut1 >= $step} {
    odb::dbRow_create $block ${name}_e $site $cut1 $y $orient HORIZONTAL \
      [expr {($x1r - $cut1) / $step}] $step
  }
  return $moved
}
