# ============================================================================
# report_read_wires.tcl : read-select and read-data wire lengths per port
# ============================================================================

# Run as: WIRES_DB=3_place.odb openroad -exit scripts/report_read_wires.tcl
# Lengths come from pin positions, so any placed database will do.

if {![info exists ::env(WIRES_DB)] || ![file exists $::env(WIRES_DB)]} {
  puts "ERROR: WIRES_DB is not set or its file is missing"
  exit 1
}
read_db $::env(WIRES_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set regfile {u_proc/u_regfile/}

# ============================================================================
# Net trees
# ============================================================================

# Buffers and delay cells pass a tree on; any other cell ends it.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc position {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Half-perimeter of the pins of one net
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [position $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Sum of the distances from the driver to each load of one net
proc star_length {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set length 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr length [distance [position $driver] [position $iterm]]
    }
  }
  return $length
}

# Walks the tree from a driving pin through buffers.  Returns
# {length star buffers sinks}, the sinks being the input pins of other cells.
proc tree {driver} {
  set length  0
  set star    0
  set buffers 0
  set sinks   {}
  set pending [list [$driver getNet]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr length [net_length $net]
    incr star   [star_length $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set out  [output_of $inst]
      if {[is_buffer $inst] && $out ne ""} {
        incr buffers
        lappend pending [$out getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $length $star $buffers $sinks]
}

# ============================================================================
# Registers
# ============================================================================

set unplaced 0
set lanes    {}
set pick     {}
set operand  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    incr unplaced
  }

  # Tie cells carry their register's name with a suffix
  if {![[$inst getMaster] isSequential]} continue
  # Since the read-select copies, each port's selects stand in the register
  # file, one copy of 16 entries for each group of 16 data bits.
  if {[regexp {^u_proc/u_sequencer/read_pick\\\[(\d+)\\\]} $name -> bit]} {
    dict set pick $bit $inst
  } elseif {[regexp {^u_proc/u_regfile/g_read\\\[(\d+)\\\]\.g_group\\\[(\d+)\\\]\.pick_q\\\[(\d+)\\\]} $name -> port group entry]} {
    dict set pick [expr {($port * 2 + $group) * 16 + $entry}] $inst
  } elseif {[regexp {^u_proc/g_lane\\\[(\d+)\\\]\.u_lane/rd_(a|b)_q\\\[(\d+)\\\]} $name -> lane side bit]} {
    dict set operand [expr {2 * $lane + ($side eq "b")}] $bit $inst
    dict set lanes $lane 1
  }
}

if {$unplaced} {
  puts "ERROR: $unplaced instances are not placed"
  exit 1
}
set ports [expr {2 * [dict size $lanes]}]
if {$ports == 0 || [dict size $pick] == 0 || [dict size $pick] % $ports} {
  puts "ERROR: [dict size $pick] read_pick registers and $ports read ports found"
  exit 1
}
set entries [expr {[dict size $pick] / $ports}]

# ---- where the read_pick registers stand ----
set sum_x 0
set sum_y 0
dict for {bit flop} $pick {
  lassign [position [output_of $flop]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
puts [format "%d read_pick registers, outputs centred at %.0f %.0f um" [dict size $pick] \
  [expr {$sum_x / [dict size $pick] / $dbu}] [expr {$sum_y / [dict size $pick] / $dbu}]]
puts ""

# ============================================================================
# Read select
# ============================================================================

# Port p selects entry e with read_pick bit p * entries + e.
puts "Read select, from each read_pick register through its buffers to the register file"
puts "(half-perimeter and star length of each net of the trees summed, distance from the register's"
puts "pin to each register-file pin)"
puts ""
puts [format "%-6s %5s %7s %7s %5s %5s %11s %11s %11s  %s" port flops buffers "rf pins" scan other "hpwl (um)" \
  "star (um)" "worst (um)" "worst sink"]
set failed 0
for {set port 0} {$port < $ports} {incr port} {
  set length  0
  set star    0
  set buffers 0
  set inside  0
  set scan    0
  set other   0
  set worst   0
  set worst_sink ""
  for {set entry 0} {$entry < $entries} {incr entry} {
    set flop [dict get $pick [expr {$port * $entries + $entry}]]
    set q    [output_of $flop]
    lassign [tree $q] tree_length tree_star tree_buffers sinks
    incr length  $tree_length
    incr star    $tree_star
    incr buffers $tree_buffers
    set found 0
    foreach sink $sinks {
      set name [[$sink getInst] getName]
      if {[string first $regfile $name] != 0} {
        if {[[$sink getMTerm] getName] eq "SCD"} {
          incr scan
        } else {
          incr other
        }
        continue
      }
      incr inside
      incr found
      set reach [distance [position $q] [position $sink]]
      if {$reach > $worst} {
        set worst $reach
        set worst_sink $name
      }
    }
    if {!$found} {
      puts "ERROR: [$flop getName] reaches no register-file gate"
      set failed 1
    }
  }
  puts [format "%-6d %5d %7d %7d %5d %5d %11.0f %11.0f %11.0f  %s" $port $entries $buffers $inside $scan $other \
    [expr {double($length) / $dbu}] [expr {double($star) / $dbu}] [expr {double($worst) / $dbu}] $worst_sink]
}

# ============================================================================
# Read data
# ============================================================================

# From the operand register's D pin back through the lane's logic and any
# buffer to the first register-file cells, the read port's output gates.
# Returns {gates nets}, the nets being those on a path to a gate.
proc trace_back {inst level regfile lane_prefix} {
  global traced
  if {[info exists traced($inst)]} {
    return $traced($inst)
  }
  set gates {}
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {$level == 0 && [[$iterm getMTerm] getName] ne "D"} continue
    set net    [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set source [$driver getInst]
    set name   [$source getName]
    if {[string first $regfile $name] == 0 && ![is_buffer $source]} {
      lappend gates $driver
      lappend nets $net
    } elseif {$level < 8 && ![[$source getMaster] isSequential] && \
              ([is_buffer $source] || [string first $lane_prefix $name] == 0)} {
      lassign [trace_back $source [expr {$level + 1}] $regfile $lane_prefix] more_gates more_nets
      if {[llength $more_gates]} {
        lappend gates {*}$more_gates
        lappend nets $net {*}$more_nets
      }
    }
  }
  set traced($inst) [list [lsort -unique $gates] [lsort -unique $nets]]
  return $traced($inst)
}

puts ""
puts "Read data, from the register file's read port gates to the lane's rd_a_q or rd_b_q"
puts "(half-perimeter of the gates' output nets, and of every net on the path to the register,"
puts "distance from a gate's output pin to the register's D pin)"
puts ""
puts [format "%-6s %-14s %5s %5s %12s %12s %12s  %s" port register bits gates "rf nets (um)" "paths (um)" \
  "worst (um)" "worst register"]
for {set port 0} {$port < $ports} {incr port} {
  set lane   [expr {$port / 2}]
  set side   [expr {$port % 2 ? "b" : "a"}]
  set prefix "u_proc/g_lane\\\[$lane\\\].u_lane/"
  if {![dict exists $operand $port]} {
    puts "ERROR: no rd_${side}_q registers in lane $lane"
    set failed 1
    continue
  }
  set port_gates {}
  set port_nets  {}
  set worst 0
  set worst_flop ""
  dict for {bit flop} [dict get $operand $port] {
    lassign [trace_back $flop 0 $regfile $prefix] gates nets
    if {![llength $gates]} {
      puts "ERROR: [$flop getName] is fed by no register-file gate"
      set failed 1
      continue
    }
    lappend port_gates {*}$gates
    lappend port_nets {*}$nets
    set d [$flop findITerm D]
    foreach gate $gates {
      set reach [distance [position $gate] [position $d]]
      if {$reach > $worst} {
        set worst $reach
        set worst_flop [$flop getName]
      }
    }
  }
  set gate_length 0
  set port_gates  [lsort -unique $port_gates]
  foreach gate $port_gates {
    incr gate_length [net_length [$gate getNet]]
  }
  set path_length 0
  foreach net [lsort -unique $port_nets] {
    incr path_length [net_length $net]
  }
  puts [format "%-6d %-14s %5d %5d %12.0f %12.0f %12.0f  %s" $port "lane $lane rd_${side}_q" \
    [dict size [dict get $operand $port]] [llength $port_gates] [expr {double($gate_length) / $dbu}] \
    [expr {double($path_length) / $dbu}] [expr {double($worst) / $dbu}] $worst_flop]
}

if {$failed} {
  exit 1
}
