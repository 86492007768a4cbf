# ============================================================================
# check_floorplan.tcl : floorplan, pins, grid and scan against targets
# ============================================================================

# Run as: CHECK_DB=placed.odb CHECK_FLOORPLAN_DB=2_1_floorplan.odb
#         CHECK_SETTINGS=flow/config.mk openroad -exit scripts/check_floorplan.tcl

# ============================================================================
# Targets
# ============================================================================

set target_utilization 52.0
set utilization_window 1.5
set target_aspect      1.6
set aspect_window      0.03
set die_margin         19.0
set channel            40.0
set north_gap          80.0
set widest_row         1649.0

# wrapper       master                            orientation  pins face
set srams {
  u_tone_a      RM_IHPSG13_1P_256x48_c2_bm_bist   R0           south
  u_tone_b      RM_IHPSG13_1P_256x48_c2_bm_bist   MX           north
  u_ifft_ping   RM_IHPSG13_1P_256x64_c2_bm_bist   R0           south
  u_ifft_pong   RM_IHPSG13_1P_256x64_c2_bm_bist   R0           south
  u_cov         RM_IHPSG13_1P_256x64_c2_bm_bist   MX           north
  u_mag         RM_IHPSG13_1P_256x32_c2_bm_bist   MX           north
}

# edge    layer    ports
set pin_edges {
  west    Metal3   {^iq_}
  east    Metal3   {^(res_|ts_strobe$)}
  north   Metal2   {^(axi_|clk_core$|clk_fabric$|rst_core_n$|rst_fabric_n$)}
  south   Metal2   {^(scan_|test_mode$|bist_)}
}

# bus            first bit
set bus_first {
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

# setting               value
set settings_targets {
  MAX_ROUTING_LAYER     Metal5
  IO_PLACER_V           Metal2
  IO_PLACER_H           Metal3
  FLOORPLAN_UTILIZATION 52
  FLOORPLAN_ASPECT      1.6
  SCAN_CHAINS           8
  SCAN_FABRIC_CHAINS    1
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set scan_chains  8
set core_chains  {0 1 2 3 4 5 6}
set fabric_chain 7

# ============================================================================
# Verdicts
# ============================================================================

set passed 0
set failed 0
proc verdict {ok name detail} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {CHECK_DB CHECK_FLOORPLAN_DB CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL inputs: $name is not set or its file is missing"
    exit 1
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ---- flow settings ------------------------------------------------------------
set handle [open $::env(CHECK_SETTINGS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*([^#]*?)\s*(?:#.*)?$} $line -> name value]} {
    if {![info exists setting($name)]} {
      set setting($name) $value
    }
  }
}
close $handle

foreach {name value} $settings_targets {
  set found [expr {[info exists setting($name)] ? $setting($name) : "unset"}]
  verdict [expr {$found eq $value}] "settings $name" "$found, target $value"
}
set lowest [expr {[info exists setting(MIN_ROUTING_LAYER)] ? $setting(MIN_ROUTING_LAYER) : "unset"}]
verdict [expr {$lowest in $signal_layers}] "settings MIN_ROUTING_LAYER" "$lowest, within Metal1 to Metal5"

# ============================================================================
# Die and core
# ============================================================================

set die     [$block getDieArea]
set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]
set aspect  [expr {$core_w / $core_h}]
set margin  [expr {min($core_x0 - [microns [$die xMin]], $core_y0 - [microns [$die yMin]], \
                       [microns [$die xMax]] - $core_x1, [microns [$die yMax]] - $core_y1)}]

verdict [expr {abs($aspect - $target_aspect) <= $aspect_window}] "core aspect" \
  [format "%.3f (%.1f x %.1f um), target %.2f" $aspect $core_w $core_h $target_aspect]
verdict [expr {$margin >= $die_margin}] "die margin" [format "%.2f um for the ring, at least %.1f" $margin $die_margin]
verdict [expr {$core_w >= $widest_row + 2 * $channel}] "core width" \
  [format "%.1f um, at least %.1f for the widest macro row and its channels" $core_w [expr {$widest_row + 2 * $channel}]]

# ---- utilization at the floorplan -------------------------------------------------
# Scan flops count at their functional twin's area, as synthesis left them.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regsub {^sg13g2_sdf} $name {sg13g2_df} twin] && [$floorplan_db findMaster $twin] ne "NULL"} {
    set master [$floorplan_db findMaster $twin]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan getCoreArea]
set utilization [expr {100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_window}] "floorplan utilization" \
  [format "%.1f%% of the core, target %.0f%%" $utilization $target_utilization]

# ============================================================================
# Macros
# ============================================================================

set grid [$tech getManufacturingGrid]
foreach {wrapper master orientation face} $srams {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])$wrapper\[./\]u_sram\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict 0 "macro $wrapper" "[llength $found] instances of $master, expected one"
    continue
  }
  set inst [lindex $found 0]
  set bbox [$inst getBBox]
  set box($wrapper) [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
  verdict [expr {[$inst getOrient] eq $orientation}] "macro orientation $wrapper" \
    "[$inst getOrient], target $orientation (pins face $face)"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro status $wrapper" [$inst getPlacementStatus]
  set on_grid [expr {[$bbox xMin] % $grid == 0 && [$bbox yMin] % $grid == 0}]
  verdict $on_grid "macro grid $wrapper" [format "at %.3f %.3f, manufacturing grid %d dbu" {*}[lrange $box($wrapper) 0 1] $grid]
  lassign $box($wrapper) x0 y0 x1 y1
  verdict [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] "macro inside $wrapper" \
    [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}

set complete 1
foreach {wrapper master orientation face} $srams {
  if {![info exists box($wrapper)]} {
    set complete 0
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
verdict [expr {$macro_count == [llength $srams] / 4}] "macro count" "$macro_count"

if {$complete} {
  # ---- places --------------------------------------------------------------------
  set row_step  [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set site_step [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  lassign $box(u_ifft_ping) ping_x0 ping_y0 ping_x1 ping_y1
  lassign $box(u_ifft_pong) pong_x0 pong_y0 pong_x1 pong_y1
  lassign $box(u_tone_a)    tone_a_x0 tone_a_y0 tone_a_x1 tone_a_y1
  lassign $box(u_tone_b)    tone_b_x0 tone_b_y0 tone_b_x1 tone_b_y1
  lassign $box(u_cov)       cov_x0 cov_y0 cov_x1 cov_y1
  lassign $box(u_mag)       mag_x0 mag_y0 mag_x1 mag_y1

  verdict [expr {$ping_x0 - $core_x0 < $site_step && $core_y1 - $ping_y1 < $row_step}] "macro place u_ifft_ping" "north-west corner"
  verdict [expr {$core_x1 - $pong_x1 < $site_step && $core_y1 - $pong_y1 < $row_step}] "macro place u_ifft_pong" "north-east corner"
  verdict [expr {$pong_x0 - $ping_x1 >= $north_gap}] "macro north gap" [format "%.1f um, at least %.0f" [expr {$pong_x0 - $ping_x1}] $north_gap]
  verdict [expr {$tone_a_x0 - $core_x0 < $site_step && $tone_b_x0 - $core_x0 < $site_step}] "macro place tone pair" "on the west edge"
  verdict [expr {$tone_a_y0 > $tone_b_y1 && $tone_a_y1 < $ping_y0}] "macro place tone order" "u_tone_a above u_tone_b, both below u_ifft_ping"
  verdict [expr {$cov_y0 - $core_y0 < $row_step && $mag_y0 - $core_y0 < $row_step}] "macro place south row" "on the south edge"
  verdict [expr {$mag_x0 > $cov_x1}] "macro place u_mag" "east of u_cov"

  # ---- channels ----------------------------------------------------------------------
  set wrappers [lsort [array names box]]
  set narrowest 1e9
  set between ""
  foreach first $wrappers {
    foreach second $wrappers {
      if {[string compare $first $second] >= 0} continue
      lassign $box($first) ax0 ay0 ax1 ay1
      lassign $box($second) bx0 by0 bx1 by1
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
      if {$gap < $narrowest} {
        set narrowest $gap
        set between "$first and $second"
      }
    }
  }
  verdict [expr {$narrowest >= $channel}] "macro channels" [format "narrowest %.1f um between %s, at least %.0f" $narrowest $between $channel]

  set edge_ok 1
  set edge_detail "flush or at least $channel um from the core edge"
  foreach wrapper $wrappers {
    lassign $box($wrapper) x0 y0 x1 y1
    foreach gap [list [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}] [expr {$core_x1 - $x1}] [expr {$core_y1 - $y1}]] {
      if {$gap >= $row_step && $gap < $channel} {
        set edge_ok 0
        set edge_detail [format "%s stands %.1f um from a core edge" $wrapper $gap]
      }
    }
  }
  verdict $edge_ok "macro edge channels" $edge_detail
}

# ============================================================================
# Pins
# ============================================================================

set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge ""
  foreach {side layer pattern} $pin_edges {
    if {[regexp $pattern $name]} {
      set edge $side
      set want $layer
    }
  }
  set pins [$bterm getBPins]
  if {$edge eq "" || [llength $pins] != 1} {
    lappend misplaced "$name has no edge or [llength $pins] pins"
    continue
  }
  set pin [lindex $pins 0]
  if {[$pin getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set shape [lindex [$pin getBoxes] 0]
  set x0 [microns [$shape xMin]]
  set y0 [microns [$shape yMin]]
  set x1 [microns [$shape xMax]]
  set y1 [microns [$shape yMax]]
  set layer [[$shape getTechLayer] getName]
  set side [expr {$x0 <= $die_x0 ? "west" : $x1 >= $die_x1 ? "east" : $y0 <= $die_y0 ? "south" : $y1 >= $die_y1 ? "north" : "inside"}]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set within 1
  if {$complete} {
    switch $edge {
      west  { set within [expr {$y > [lindex $box(u_tone_b) 3] && $y < [lindex $box(u_tone_a) 1]}] }
      east  { set within [expr {$y > [lindex $box(u_mag) 3] && $y < [lindex $box(u_ifft_pong) 1]}] }
      north { set within [expr {$x > [lindex $box(u_ifft_ping) 2] && $x < [lindex $box(u_ifft_pong) 0]}] }
      south { set within [expr {$x < [lindex $box(u_cov) 0]}] }
    }
  }
  if {$side ne $edge || $layer ne $want || !$within} {
    lappend misplaced [format "%s on %s %s at %.1f %.1f, target %s %s" $name $side $layer $x $y $edge $want]
  }
  incr pin_count
  set along [expr {$side in {west east} ? $y : $x}]
  lappend edge_pins($side) [list $name $along]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    lappend bus_bits($bus) [list $bit $along $side]
  }
}
verdict [expr {![llength $misplaced]}] "pins" \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first: [lindex $misplaced 0]" : "$pin_count on their edges and layers"}]

# ---- bus order ------------------------------------------------------------------
# Every bus runs in bit order from its first bit, on one edge, with no other
# pin between its ends.
set disorder {}
foreach bus [lsort [array names bus_bits]] {
  if {![dict exists $bus_first $bus]} {
    lappend disorder "$bus has no target order"
    continue
  }
  set first    [dict get $bus_first $bus]
  set rising   [expr {$first in {south west}}]
  set bits     [lsort -integer -index 0 $bus_bits($bus)]
  set sides    [lsort -unique [lmap member $bits {lindex $member 2}]]
  set ends     [lsort -real [lmap member $bits {lindex $member 1}]]
  set problem  ""
  set previous ""
  foreach member $bits {
    lassign $member bit along
    if {$previous ne "" && ($rising ? $along <= $previous : $along >= $previous)} {
      set problem [format "%s\[%d\] at %.2f out of order from the %s end" $bus $bit $along $first]
      break
    }
    set previous $along
  }
  if {$problem eq "" && [llength $sides] != 1} {
    set problem "$bus spread over $sides"
  }
  if {$problem eq ""} {
    foreach pin $edge_pins($sides) {
      lassign $pin name along
      if {$along > [lindex $ends 0] && $along < [lindex $ends end] && [lindex [split $name {[}] 0] ne $bus} {
        set problem [format "%s at %.2f inside %s" $name $along $bus]
        break
      }
    }
  }
  if {$problem ne ""} {
    lappend disorder $problem
  }
}
foreach bus [dict keys $bus_first] {
  if {![info exists bus_bits($bus)]} {
    lappend disorder "$bus has no pins"
  }
}
verdict [expr {![llength $disorder]}] "bus order" \
  [expr {[llength $disorder] ? "[llength $disorder] of [dict size $bus_first] buses out of order, first: [lindex $disorder 0]" : "[array size bus_bits] buses in bit order"}]

# ============================================================================
# Routing layers and supply
# ============================================================================

set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set lowest  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
verdict [expr {$highest eq "Metal5" && $lowest in $signal_layers}] "database routing layers" "$lowest to $highest, target Metal1 to Metal5"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    # Points of a wire path (4, 5) lie on the path's current layer.
    if {($opcode == 4 || $opcode == 5) && [[$decoder getLayer] getName] ni $signal_layers} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] "signal wires" "$high_wires shapes above Metal5"

set supply_layers {}
set top_metal2 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq "TopMetal1"}] "supply pins" "on [expr {[llength $supply_layers] ? $supply_layers : {no layer}}], target TopMetal1"
verdict [expr {$top_metal2 == 0}] "TopMetal2" "$top_metal2 supply shapes"

# A global placement comes before the flow's global_connect, so its port
# buffers have open supply pins: connect them here as the flow will.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {global placed}} {
  puts "FAIL inputs: CHECK_STAGE is $stage, not global or placed"
  exit 1
}
if {$stage eq "global"} {
  global_connect
  puts "NOTE supply connections: judged after global_connect on a global placement"
}

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $floating]}] "supply connections" \
  [expr {[llength $floating] ? "[llength $floating] supply pins open, first [lindex $floating 0]" : "every supply pin on a net"}]

foreach net {VDD VSS} {
  if {$stage eq "global"} {
    puts "SKIP power grid $net: cells of a global placement are off the rows, so the grid is judged on the detailed placement"
    continue
  }
  set status [catch {check_power_grid -net $net} message]
  verdict [expr {$status == 0}] "power grid $net" [expr {$status ? $message : "connected"}]
}

# ============================================================================
# Placement
# ============================================================================

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set placed [expr {$unplaced == 0}]
if {$placed && $stage eq "global"} {
  puts "SKIP legal placement: a global placement is not legalized, so legality is judged on the detailed placement"
} elseif {$placed} {
  set status [catch {check_placement -verbose} message]
  verdict [expr {$status == 0}] "legal placement" [expr {$status ? $message : "check_placement clean"}]
} else {
  puts "NOTE placement: $unplaced instances unplaced, legality and chains left out"
}

# ============================================================================
# Scan
# ============================================================================

set missing {}
foreach name {scan_en test_mode} {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend missing $name
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $name] eq "NULL"} {
      lappend missing $name
    }
  }
}
verdict [expr {![llength $missing]}] "scan ports" [expr {[llength $missing] ? "missing $missing" : "scan_in, scan_out, scan_en and test_mode present"}]

# Follows a net back through buffers and inverters to its driver, an
# instance pin or a port name.
proc driver_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    return [list pin $driver]
  }
  return {}
}

# The clock port behind a register's clock pin, through the tree and its gates.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set source [driver_of $net]
    if {[lindex $source 0] eq "port"} {
      return [lindex $source 1]
    }
    if {[lindex $source 0] ne "pin"} {
      return ""
    }
    set gate [[lindex $source 1] getInst]
    if {![regexp {^sg13g2_s?lgcp_} [[$gate getMaster] getName]]} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set scan_pin [$inst findITerm SCD]
  if {$scan_pin ne "NULL"} {
    incr scan_flops
    if {[$scan_pin getNet] ne "NULL"} {
      incr stitched
    }
  }
}

if {$placed && ![llength $missing]} {
  set chained 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set expected [expr {$chain == $fabric_chain ? "clk_fabric" : "clk_core"}]
    set source   [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set length   0
    set wrong    {}
    set problem  ""
    set last     ""
    while {[lindex $source 0] eq "pin"} {
      set flop [[lindex $source 1] getInst]
      if {[$flop findITerm SCD] eq "NULL"} {
        set problem "reaches [$flop getName], which is no scan flop"
        break
      }
      if {$last eq ""} {
        set last $flop
      }
      if {[clock_of $flop] ne $expected} {
        lappend wrong [$flop getName]
      }
      incr length
      set source [driver_of [[$flop findITerm SCD] getNet]]
    }
    if {$problem eq "" && $source ne [list port "scan_in\[$chain\]"]} {
      set problem "starts at [expr {[llength $source] ? [lindex $source 1] : {nothing}}], not scan_in\[$chain\]"
    }
    if {$problem eq "" && [llength $wrong]} {
      set problem "[llength $wrong] flops off $expected, first [lindex $wrong 0]"
    }
    if {$problem eq "" && $last ne ""} {
      foreach pin {RESET_B D} {
        set iterm [$last findITerm $pin]
        if {$iterm ne "NULL" && [regexp {^port rst_} [driver_of [$iterm getNet]]]} {
          set problem "ends on the synchronizer stage [$last getName]"
        }
      }
    }
    verdict [expr {$problem eq "" && $length > 0}] "scan chain $chain" \
      [expr {$problem eq "" ? "$length flops on $expected" : $problem}]
    incr chained $length
  }
  verdict [expr {$chained == $scan_flops && $scan_flops > 0}] "scan coverage" "$chained of $scan_flops scan flops in chains"
}

# ============================================================================
# Port registers
# ============================================================================

# Every east output comes from a register beside its pin, and no timestamp
# stage spans more than half the die's width.  The east registers and their
# D-input cells fill about 180 um of the strip's rows, in no bit order, so
# beside is taken as within 300 um.  The port wires of run 40 took 0.27 fF
# per um, so a port buffer then drives about a third of its 300 fF limit
# with the 20 fF pin load.
set beside     300.0
set half_width [expr {[microns [[$block getDieArea] dx]] / 2.0}]

proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc span {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
# Registers whose outputs reach an input pin through logic alone
proc fanin_registers {iterm} {
  set found {}
  set seen  {}
  set queue [list [$iterm getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc port_register {bterm} {
  set source [driver_of [$bterm getNet]]
  if {[lindex $source 0] ne "pin"} {
    return ""
  }
  set inst [[lindex $source 1] getInst]
  if {![[$inst getMaster] isSequential]} {
    return ""
  }
  return $inst
}

if {$placed} {
  set far     {}
  set worst   0.0
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(res_|ts_strobe$)} [$bterm getName]]} continue
    set register [port_register $bterm]
    if {$register eq ""} {
      lappend far "[$bterm getName] has no register behind its buffers"
      continue
    }
    set distance [span [centre [$register getBBox]] [centre [[lindex [$bterm getBPins] 0] getBBox]]]
    set worst [expr {max($worst, $distance)}]
    incr counted
    if {$distance > $beside} {
      lappend far [format "%s %.1f um from %s" [$bterm getName] $distance [$register getName]]
    }
  }
  verdict [expr {$counted > 0 && ![llength $far]}] "port registers east" \
    [expr {[llength $far] ? "[llength $far] over $beside um, first: [lindex $far 0]" : [format "%d outputs, worst %.1f um, target %.0f um" $counted $worst $beside]}]

  # Other outputs, for the record: the farthest register of each bus
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [regexp {^(res_|ts_strobe$)} [$bterm getName]]} continue
    set bus [lindex [split [$bterm getName] {[}] 0]
    set register [port_register $bterm]
    set distance [expr {$register eq "" ? -1.0 : [span [centre [$register getBBox]] [centre [[lindex [$bterm getBPins] 0] getBBox]]]}]
    if {![info exists farthest($bus)] || $distance > $farthest($bus)} {
      set farthest($bus) $distance
    }
  }
  foreach bus [lsort [array names farthest]] {
    if {$farthest($bus) < 0} {
      puts "NOTE port register $bus: no register behind the port's buffers"
    } else {
      puts [format "NOTE port register %s: farthest %.1f um from its pin" $bus $farthest($bus)]
    }
  }

  set stages {}
  foreach name {fire_west_q fire_middle_q ts_strobe} {
    set found ""
    foreach inst [$block getInsts] {
      if {[regexp "^u_ts_pipe/$name\\\$" [$inst getName]]} {
        set found $inst
      }
    }
    lappend stages $found
  }
  if {"" in $stages} {
    verdict 0 "timestamp stages" "the three u_ts_pipe registers are not all present"
  } else {
    set points [lmap inst $stages {centre [$inst getBBox]}]
    lappend points [centre [[lindex [[$block findBTerm ts_strobe] getBPins] 0] getBBox]]

    # The first stage starts at the farthest register of the first
    # register's input cone
    set first [centre [[lindex $stages 0] getBBox]]
    set cone  [fanin_registers [[lindex $stages 0] findITerm D]]
    if {![llength $cone]} {
      verdict 0 "timestamp stages" "no register drives [[lindex $stages 0] getName]"
    } else {
      set origin [lindex $cone 0]
      foreach inst $cone {
        if {[span [centre [$inst getBBox]] $first] > [span [centre [$origin getBBox]] $first]} {
          set origin $inst
        }
      }
      set points [linsert $points 0 [centre [$origin getBBox]]]
    }
    set spans {}
    for {set index 1} {$index < [llength $points]} {incr index} {
      lappend spans [span [lindex $points [expr {$index - 1}]] [lindex $points $index]]
    }
    set longest [tcl::mathfunc::max {*}$spans]
    verdict [expr {$longest <= $half_width}] "timestamp stages" \
      [format "spans %s um, target at most %.0f um" [join [lmap value $spans {format %.0f $value}] ", "] $half_width]
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
