# ============================================================================
# scan_stitch.tcl : scan chains by clock and location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Follows a clock or reset pin back to its port through buffers, inverters
# and clock gates.  Returns {port inversions}, or {} where logic intervenes.
proc trace_to_port {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set iterm [$inst findITerm A]
      incr inversions
    } else {
      return {}
    }
  }
  return {}
}

# Detaches a pin, and removes the tie cell that only it loaded.
proc detach {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  $term disconnect
  set loads 0
  set ties {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [regexp {^sg13g2_tie} [[[$other getInst] getMaster] getName]]} {
      lappend ties [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# The net on a port or an output pin, made if the pin has none.
proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# ============================================================================
# Scan flops by clock
# ============================================================================

set clock_chains [dict create clk_core [expr {$::env(SCAN_CHAINS) - $::env(SCAN_FABRIC_CHAINS)}] \
                              clk_fabric $::env(SCAN_FABRIC_CHAINS)]
dict for {clock count} $clock_chains {
  dict set flops $clock {}
}
set synchronizers {}
set unknown {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  set root [trace_to_port [$inst findITerm CLK]]
  if {$root eq "" || ![dict exists $clock_chains [lindex $root 0]]} {
    lappend unknown [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend flops [lindex $root 0] [list $inst $x $y [expr {[lindex $root 1] % 2}]]

  # A reset or data pin straight from a reset port marks a synchronizer stage.
  foreach pin {RESET_B D} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [regexp {^rst_} [lindex [trace_to_port $iterm] 0]]} {
      lappend synchronizers $inst
    }
  }
}
if {[llength $unknown]} {
  utl::error FLW 931 "[llength $unknown] scan flops reach neither clock port, first [lindex $unknown 0]"
}

# ============================================================================
# Order by location
# ============================================================================

# Each clock's flops are cut into as many upright stripes as it has chains.
# A chain climbs the west half of its stripe and comes down the east half,
# so that both of its ends lie near the south edge, where the scan pins are.
# Falling-edge flops lead their chain.
set band 20.0
set chains {}
dict for {clock count} $clock_chains {
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set total   [llength $members]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last  [expr {($stripe + 1) * $total / $count - 1}]
    set part  [lrange $members $first $last]
    set half  [expr {[llength $part] / 2}]
    set keyed {}
    set index 0
    foreach flop $part {
      lassign $flop inst x y falling
      set level [expr {int($y / $band)}]
      set across [expr {$level % 2 ? 10000.0 - $x : $x}]
      if {$index < $half} {
        set key [expr {$level * 1e5 + $across}]
      } else {
        set key [expr {2e9 - $level * 1e5 + $across}]
      }
      lappend keyed [list [expr {$falling ? 0 : 1}] $key $inst]
      incr index
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }

    # A chain must not end on a synchronizer stage.
    if {[llength $ordered] > 1 && [lindex $ordered end] in $synchronizers} {
      for {set candidate [expr {[llength $ordered] - 2}]} {$candidate >= 0} {incr candidate -1} {
        if {[lindex $ordered $candidate] ni $synchronizers} break
      }
      if {$candidate >= 0} {
        set moved   [lindex $ordered $candidate]
        set ordered [concat [lreplace $ordered $candidate $candidate] [list $moved]]
      }
    }
    lappend chains [list $clock $ordered]
  }
}

# ============================================================================
# Stitch
# ============================================================================

set scan_en [net_of [$block findBTerm scan_en] scan_en]
set report  [open $::env(RESULTS_DIR)/scan_chains.txt w]
set number  0
foreach chain $chains {
  lassign $chain clock ordered
  set scan_in  [$block findBTerm "scan_in\[$number\]"]
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 932 "scan_in\[$number\] or scan_out\[$number\] is missing"
  }
  set previous [net_of $scan_in "scan_in_$number"]
  foreach inst $ordered {
    detach [$inst findITerm SCE]
    [$inst findITerm SCE] connect $scan_en
    detach [$inst findITerm SCD]
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
  }
  detach $scan_out
  $scan_out connect $previous

  puts $report "chain $number $clock [llength $ordered]"
  foreach inst $ordered {
    puts $report "  [$inst getName]"
  }
  puts [format "Scan chain %d on %s: %d flops, from %s to %s" $number $clock [llength $ordered] \
    [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  incr number
}
close $report
