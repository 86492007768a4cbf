# ============================================================================
# clock_tree.tcl : clock tree plan ahead of the tree builder
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Clock gates at the centre of their registers
# ============================================================================

# Each gate moves to the mean position of the clock pins it drives, so that
# its subtree starts where its registers are.  A gate whose enable driver
# lies across an SRAM from that point stays where the placer put it, beside
# its enable logic: moved, its enable net must run round the SRAM, and the
# gate's setup check gives the enable one period less the gated subtree's
# insertion, so the detour decides the path.  The segment from the driver
# to the registers' centre is sampled at 64 points against each SRAM's box.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc crosses_macro {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    for {set k 0} {$k <= 64} {incr k} {
      set x [expr {$x1 + ($x2 - $x1) * $k / 64.0}]
      set y [expr {$y1 + ($y2 - $y1) * $k / 64.0}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set moved 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if {$count == 0} continue
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set enable [[$inst findITerm GATE] getNet]
  set across 0
  if {$enable ne "NULL"} {
    foreach iterm [$enable getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found && [crosses_macro $x $y $centre_x $centre_y $macro_boxes]} {
        set across 1
      }
    }
  }
  if {$across} {
    lappend kept [$inst getName]
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] \
    [expr {$centre_y - [$master getHeight] / 2}]
  incr moved
}

# A gate's cell is too weak for a long wire, and the tree builder starts a
# gated subtree at the centre of its registers, so a gate kept away from its
# registers drives its subtree through an sg13g2_buf_16 beside it.
set drive_master [[ord::get_db] findMaster sg13g2_buf_16]
set index 0
foreach name $kept {
  set gate  [$block findInst $name]
  set gclk  [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set drive [odb::dbInst_create $block $drive_master gate_drive_$index]
  set net   [odb::dbNet_create $block gate_drive_net_$index]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$drive findITerm A] connect $gclk
  [$drive findITerm X] connect $net
  lassign [$gate getLocation] x y
  $drive setLocation $x $y
  $drive setPlacementStatus PLACED
  incr index
}
global_connect
utl::info FLW 972 "[llength $kept] clock gates kept beside their enable logic, across an SRAM from their registers, each driving its subtree through a buffer: [join $kept {, }]"
utl::info FLW 970 "$moved clock gates moved to the centre of their registers"

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The SRAMs take their clock from a tap 0.6 ns ahead, chosen once the tree
# stands (post_cts.tcl).  Left on the tree, they form a second tree with the
# clock gates that the builder then balances against the registers with
# delay buffers.
set ::clock_tree_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] eq "NULL"} continue
  lappend ::clock_tree_srams [$inst getName]
  $pin disconnect
}
utl::info FLW 971 "[llength $::clock_tree_srams] SRAM clock pins left off the tree"

# ============================================================================
# Root buffers at the clock pins
# ============================================================================

# Each clock port drives one strong buffer beside its pin, and the tree
# builder buffers the trunk from there to the middle of the registers.
# Without it the port's own driver pulled 830 um of wire to a root in the
# middle of the die.
set core [$block getCoreArea]
foreach port {clk_core clk_fabric} {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + 5000), [$core xMax] - 50000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $port -buffer_name ${port}_root -net_name ${port}_tree \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
detailed_placement

# ============================================================================
# Clock wires
# ============================================================================

# Clock nets route on Metal3 to Metal5 (fastroute.tcl), whose mean
# resistance is a third of Metal2's, so the builder estimates them there.
set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
set_wire_rc -clock -layers {Metal3 Metal4 Metal5} -corner fast

# ============================================================================
# Buffers and clusters
# ============================================================================

# Liberty allows eight loads on any net, the clock included, so a leaf
# drives at most eight flops.  Eight clock pins (2.7 fF each) and the wire
# of a 60 um cluster come to about 45 fF, which sg13g2_buf_4 drives with a
# slew under 0.1 ns at the slow corner.  Above the leaves sg13g2_buf_8 drives
# eight buffer inputs and up to 200 um of wire, and one sg13g2_buf_16 stands
# at each clock pin.  Clock gates and the macros form groups of eight within
# 100 um.  Dummy loads, which only add power, are not used.
set ::env(CTS_ARGS) [list \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 100 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -tree_buf sg13g2_buf_8 \
  -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -distance_between_buffers 200 \
  -dont_use_dummy_load \
  -repair_clock_nets]
