# ============================================================================
# report_clock_tree.tcl : clock tree cells, wire, delay and power
# ============================================================================

foreach name {TREE_DB TREE_LIBS TREE_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
if {![file exists $::env(TREE_DB)]} {
  puts "ERROR: $::env(TREE_DB) is missing"
  exit 1
}

foreach library $::env(TREE_LIBS) {
  read_liberty $library
}
read_db $::env(TREE_DB)
read_sdc flow/weevil_csre_func.sdc
set_propagated_clock [all_clocks]

# ---- parasitics ----------------------------------------------------------------
# Sign-off's extraction where one is given, else the fitted layer RC on each
# net's Steiner tree.
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
  set parasitics [file tail $::env(TREE_SPEF)]
} else {
  # One corner a session, so the fitted file's lines for that corner alone
  set fitted [open flow/rc_fitted.tcl]
  foreach line [split [read $fitted] "\n"] {
    if {![regexp {^set_(layer|wire)_rc} $line]} continue
    set fast_line [regexp { -corner fast } $line]
    if {$fast_line != ($::env(TREE_CORNER) eq "fast")} continue
    eval [string map {" -corner fast " " "} $line]
  }
  close $fitted
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ============================================================================
# Tree
# ============================================================================

# Walk down from each clock port through buffers, inverters and clock gates.
# A stage's level is its count of cells from the port, and each gate starts
# its own subtree.
set block [ord::get_db_block]
proc stage_kind {master} {
  set name [$master getName]
  if {[regexp {^sg13g2_(buf|inv)_} $name]} {
    return repeater
  }
  if {[regexp {^sg13g2_(s?lgcp)_} $name]} {
    return gate
  }
  return sink
}

set stages {}
set sinks  {}
set wire   0.0
set nets   0
set routed {}
foreach port {clk_core clk_fabric} {
  set front [list [list [[$block findBTerm $port] getNet] 0 $port]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net level gate
      incr nets
      if {[$net getWire] ne "NULL"} {
        lappend routed [$net getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set kind   [stage_kind $master]
        if {$kind eq "sink"} {
          dict lappend sinks $gate [$inst getName]
          continue
        }
        set output ""
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set output [$other getNet]
          }
        }
        set below $gate
        if {$kind eq "gate"} {
          set below [$inst getName]
        }
        dict set stages [$inst getName] [list [expr {$level + 1}] [$master getName] $gate $kind]
        if {$output ne ""} {
          lappend next [list $output [expr {$level + 1}] $below]
        }
      }
    }
    set front $next
  }
}

# ---- routed length ----------------------------------------------------------------
# The router's own length, on a database with detailed routes
if {[llength $routed]} {
  set lengths [file join [pwd] tree_lengths_$::env(TREE_CORNER).csv]
  report_wire_length -net $routed -detailed_route -file $lengths
  set table [open $lengths]
  foreach line [split [read $table] "\n"] {
    if {[regexp {^drt: \S+ ([0-9.]+)} $line found length]} {
      set wire [expr {$wire + $length}]
    }
  }
  close $table
  file delete $lengths
}

# ---- tree as a table ------------------------------------------------------------
# Every tree cell with its level, master and gate above it, and every sink
# with the gate (or clock port) whose subtree holds it.
if {[info exists ::env(TREE_TABLE)] && $::env(TREE_TABLE) ne ""} {
  set table [open $::env(TREE_TABLE) w]
  puts $table "kind\tinstance\tmaster\tlevel\tgate"
  dict for {name stage} $stages {
    lassign $stage level master gate kind
    puts $table "$kind\t$name\t$master\t$level\t$gate"
  }
  dict for {gate members} $sinks {
    foreach member $members {
      puts $table "sink\t$member\t[[[$block findInst $member] getMaster] getName]\t\t$gate"
    }
  }
  close $table
}

# ============================================================================
# Report
# ============================================================================

puts "corner $::env(TREE_CORNER), parasitics $parasitics, database [file tail $::env(TREE_DB)]"
puts ""
puts "TREE nets $nets"
if {[llength $routed]} {
  puts [format "TREE wire_um %.0f on %d routed nets" $wire [llength $routed]]
} else {
  puts "TREE wire_um none, the clock nets are not routed"
}

# ---- cells by master and by level ----------------------------------------------
set by_master {}
set by_level  {}
dict for {name stage} $stages {
  lassign $stage level master gate kind
  dict incr by_master $master
  dict incr by_level $level
}
puts ""
puts [format "%-22s %6s" "master" "cells"]
foreach master [lsort [dict keys $by_master]] {
  puts [format "CELLS %-16s %6d" $master [dict get $by_master $master]]
}
puts ""
puts [format "%-22s %6s" "level" "cells"]
foreach level [lsort -integer [dict keys $by_level]] {
  puts [format "LEVEL %-16d %6d" $level [dict get $by_level $level]]
}

# ---- sinks by gate --------------------------------------------------------------
set gated 0
set free  0
dict for {gate members} $sinks {
  if {$gate in {clk_core clk_fabric}} {
    incr free [llength $members]
  } else {
    incr gated [llength $members]
  }
}
puts ""
puts "SINKS free $free gated $gated gates [expr {[dict size $sinks] - 2}]"

# ---- insertion delay and skew ------------------------------------------------------
# Registers only, the SRAMs stand apart with their planned advance.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
puts ""
puts [format "%-16s %6s %7s %7s %7s %7s" "clock" "count" "min" "median" "max" "skew"]
foreach clock {clk_core clk_fabric} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [$pin instance]] in $macros} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  if {![llength $times]} {
    puts "ERROR: no registers on $clock"
    exit 1
  }
  set times [lsort -real $times]
  set count [llength $times]
  puts [format "DELAY %-10s %6d %7.3f %7.3f %7.3f %7.3f" $clock $count [lindex $times 0] \
    [lindex $times [expr {$count / 2}]] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

# ---- slew ---------------------------------------------------------------------------
# The worst transition at any register clock pin and at any tree cell input.
set worst_sink {0.0 none}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $worst_sink 0]} {
    set worst_sink [list $slew [get_full_name $pin]]
  }
}
set worst_tree {0.0 none}
dict for {name stage} $stages {
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "input"} continue
    if {[lindex [split [get_full_name $pin] /] end] ni {A CLK}} continue
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst_tree 0]} {
      set worst_tree [list $slew [get_full_name $pin]]
    }
  }
}
puts ""
puts [format "SLEW sinks %.3f %s" {*}$worst_sink]
puts [format "SLEW tree  %.3f %s" {*}$worst_tree]

# ---- power with the clocks' own activity ---------------------------------------------
# Data nets keep OpenSTA's default activity, so only the clock group compares
# between trees.
puts ""
report_power
