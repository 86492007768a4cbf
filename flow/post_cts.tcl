# ============================================================================
# post_cts.tcl : port budgets on the built tree, SRAM clock taps, repair
# ============================================================================

# ---- constraints on the propagated tree -------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ============================================================================
# SRAM clock taps
# ============================================================================

# SRAM read data arrive 5.2 to 5.4 ns after the clock at the slow corner.
# Each SRAM clock pin that does not lead the registers' mean arrival by 0.5
# to 0.8 ns moves up its tree to the first tap that does.  The tree builder
# ignores clock latencies on pins, so this is done by hand.
set advance  $::env(SRAM_CLOCK_ADVANCE)
set earliest [expr {$advance + 0.2}]
set latest   [expr {$advance - 0.1}]
set block    [ord::get_db_block]
set mean     [mean_clock_arrival clk_core slow]

# The SRAMs left off the tree (clock_tree.tcl) join the nearest leaf net of
# the core clock that does not already lead the registers by more than the
# planned advance.
if {[info exists ::clock_tree_srams]} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_.*clk_core} [$inst getName]]} continue
    if {$mean - [get_property [get_pins [$inst getName]/X] arrival_max_rise] > $earliest} continue
    lappend leaves $inst
  }
  foreach name $::clock_tree_srams {
    set sram [$block findInst $name]
    lassign [[$sram findITerm A_CLK] getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign [[$leaf findITerm X] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf
      }
    }
    if {$best eq ""} {
      utl::error FLW 954 "$name: no leaf of the core clock tree to join"
    }
    [$sram findITerm A_CLK] connect [[$best findITerm X] getNet]
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk_core slow]
}

# All taps are chosen on the tree as built, then moved.
set moves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  set net       [$clock_pin getNet]
  set times     [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/A_CLK] vertices] 0] rise]
  if {$net eq "NULL" || ![dict exists $times clk_core slow]} {
    utl::warn FLW 950 "[$inst getName]: no core clock arrives at A_CLK"
    continue
  }

  set chosen ""
  set lead   [expr {$mean - [sta::time_sta_ui [dict get $times clk_core slow]]}]
  if {$lead >= $latest && $lead <= $earliest} {
    utl::info FLW 953 [format "%s: clock pin kept on %s, %.2f ns ahead of the registers" [$inst getName] [$net getName] $lead]
    continue
  }
  for {set level 0} {$level < 16 && $lead < $latest} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
    set net   [[[$driver getInst] findITerm A] getNet]
    set times [::clock_arrival::at_vertex [lindex [[get_pins [[$driver getInst] getName]/A] vertices] 0] rise]
    if {![dict exists $times clk_core slow]} break
    set lead [expr {$mean - [sta::time_sta_ui [dict get $times clk_core slow]]}]
    if {$lead >= $latest && $lead <= $earliest} {
      set chosen $net
    }
  }
  if {$chosen eq ""} {
    utl::warn FLW 951 [format "%s: no clock tap leads the registers by %.2f to %.2f ns" [$inst getName] $latest $earliest]
    continue
  }
  lappend moves [list $clock_pin $chosen $lead]
}

foreach move $moves {
  lassign $move clock_pin chosen lead
  $clock_pin disconnect
  $clock_pin connect $chosen
  utl::info FLW 952 [format "%s: clock pin moved to %s, %.2f ns ahead of the registers" \
    [[$clock_pin getInst] getName] [$chosen getName] $lead]
}
estimate_parasitics -placement

# A tap sits higher in the tree than the SRAM's own leaf and drives a long
# wire to it, which left the clock edge at an SRAM near 250 ps at the
# typical corner (limit 150).  Each SRAM pin therefore gets a buffer of its
# own beside it, and the buffer's input climbs the tree while the pin leads
# the registers by less than the planned advance.
proc sram_lead {name mean} {
  return [expr {$mean - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set net  [[$inst findITerm A_CLK] getNet]
  if {$net eq "NULL"} continue
  lassign [[$inst findITerm A_CLK] getAvgXY] found x y
  # insert_buffer puts the buffer into the SRAM's module and prefixes that
  # module's path itself: a full path here named the net u_tone_a/u_tone_a/...,
  # which no hierarchical reader of the extraction finds (STA-1650).
  set leaf [lindex [split $name /] end]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [get_pins $name/A_CLK] \
    -buffer_name ${leaf}_clock -net_name ${leaf}_clock -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
estimate_parasitics -placement
set mean [mean_clock_arrival clk_core slow]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set driver ""
  foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  set input [$driver findITerm A]
  for {set level 0} {$level < 4 && [sram_lead $name $mean] < $latest} {incr level} {
    set above ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set above [$iterm getInst]
      }
    }
    if {$above eq "" || ![regexp {^sg13g2_buf_} [[$above getMaster] getName]]} break
    set tap [[$above findITerm A] getNet]
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
  }
  utl::info FLW 956 [format "%s: clock buffer on %s, %.2f ns ahead of the registers" \
    $name [[$input getNet] getName] [sram_lead $name $mean]]
}

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
