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
# Each SRAM clock pin moves up its tree to the first tap that leads the
# registers' mean arrival by SRAM_CLOCK_ADVANCE (within 0.5 to 0.8 ns).
# The tree builder ignores clock latencies on pins, so this is done by hand.
set advance  $::env(SRAM_CLOCK_ADVANCE)
set earliest [expr {$advance + 0.2}]
set latest   [expr {$advance - 0.1}]
set block    [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  set net       [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set mean  [mean_clock_arrival clk_core slow]
  set clock [lindex [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/A_CLK] vertices] 0] rise] 0]
  if {$clock ne "clk_core"} continue

  set chosen ""
  set lead   0.0
  for {set level 0} {$level < 16} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    set net   [$input getNet]
    set times [::clock_arrival::at_vertex [lindex [[get_pins [[$driver getInst] getName]/A] vertices] 0] rise]
    if {![dict exists $times $clock slow]} break
    set lead [expr {$mean - [sta::time_sta_ui [dict get $times $clock slow]]}]
    if {$lead > $earliest} break
    if {$lead >= $latest} {
      set chosen      $net
      set chosen_lead $lead
    }
  }
  if {$chosen eq ""} {
    utl::warn FLW 951 [format "%s: no clock tap leads the registers by %.2f to %.2f ns" [$inst getName] $latest $earliest]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $chosen
  utl::info FLW 952 [format "%s: clock pin moved to %s, %.2f ns ahead of the registers" [$inst getName] [$chosen getName] $chosen_lead]
}

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
