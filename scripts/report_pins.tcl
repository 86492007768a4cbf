# ============================================================================
# report_pins.tcl : signal pins by edge and the macros' boxes of a database
# ============================================================================
#
# PINS_DB=... openroad -no_init -no_splash -exit scripts/report_pins.tcl
#
# For each die edge, every port (a bus as one row) with its direction, layer
# and the range of its pin centres along the edge in um from the die's
# south-west corner; then each macro's orientation and box.  The integration
# notes take their pin and SRAM tables from this report.

if {![info exists ::env(PINS_DB)] || ![file exists $::env(PINS_DB)]} {
  puts "ERROR: PINS_DB is not set or its file is missing"
  exit 1
}
read_db $::env(PINS_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set um    [list apply {{dbu v} {format %.2f [expr {double($v) / $dbu}]}} $dbu]

# ---- ports by edge -----------------------------------------------------------
# edge -> port -> {direction layers positions}
set ports [dict create]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    puts "ERROR: port [$bterm getName] has [llength $pins] pins"
    exit 1
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} {
    puts "ERROR: port [$bterm getName] has [llength $boxes] shapes"
    exit 1
  }
  set box [lindex $boxes 0]
  set xc  [expr {([$box xMin] + [$box xMax]) / 2}]
  set yc  [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set edge north; set pos $xc
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south; set pos $xc
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west; set pos $yc
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east; set pos $yc
  } else {
    puts "ERROR: port [$bterm getName] is on no die edge"
    exit 1
  }
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set key $base
  } else {
    set key $name; set bit ""
  }
  set dir   [string tolower [$bterm getIoType]]
  set layer [[$box getTechLayer] getName]
  if {![dict exists $ports $edge $key]} {
    dict set ports $edge $key [dict create dir $dir layers {} bits {} pos {}]
  }
  set entry [dict get $ports $edge $key]
  dict lappend entry layers $layer
  dict lappend entry pos $pos
  if {$bit ne ""} { dict lappend entry bits $bit }
  dict set ports $edge $key $entry
  incr count
}
if {$count == 0} {
  puts "ERROR: no signal ports in $::env(PINS_DB)"
  exit 1
}

puts "die [{*}$um [$die dx]] x [{*}$um [$die dy]] um, $count signal pins"
foreach edge {north south west east} {
  if {![dict exists $ports $edge]} { continue }
  set rows {}
  dict for {key entry} [dict get $ports $edge] {
    set pos [lsort -integer [dict get $entry pos]]
    set bits [lsort -integer [dict get $entry bits]]
    set label $key
    if {[llength $bits] > 0} {
      # Bits of one port that sit on two edges are reported per edge.
      set label "${key}\[[lindex $bits end]:[lindex $bits 0]\]"
      if {[llength $bits] == 1} { set label "${key}\[[lindex $bits 0]\]" }
    }
    set lo [lindex $pos 0]
    set hi [lindex $pos end]
    set range [{*}$um $lo]
    if {$hi != $lo} { set range "[{*}$um $lo] to [{*}$um $hi]" }
    lappend rows [list $lo $label [dict get $entry dir] [lsort -unique [dict get $entry layers]] $range]
  }
  puts "\n$edge edge"
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row -> label dir layers range
    puts [format "  %-22s %-6s %-8s %s" $label $dir [join $layers ,] $range]
  }
}

# ---- macros ------------------------------------------------------------------
puts "\nmacros"
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set bbox [$inst getBBox]
  puts [format "  %-14s %-4s (%s, %s) to (%s, %s)" [$inst getName] [$inst getOrient] \
    [{*}$um [$bbox xMin]] [{*}$um [$bbox yMin]] [{*}$um [$bbox xMax]] [{*}$um [$bbox yMax]]]
  incr macros
}
if {$macros == 0} {
  puts "ERROR: no macros in $::env(PINS_DB)"
  exit 1
}
