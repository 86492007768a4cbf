# ============================================================================
# damage.tcl : flipped SRAM, swapped pins, far register, TopMetal1 signals
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- database: res_data bits 0 and 1 swapped ---------------------------------
proc swap_pins {first second} {
  upvar #0 block block dbu dbu
  foreach name [list $first $second] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
      error "no single pin for $name"
    }
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set place($name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]]
  }
  foreach {name other} [list $first $second $second $first] {
    lassign $place($other) x0 y0 x1 y1 layer
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
  }
}

swap_pins {res_data[0]} {res_data[1]}
write_db $::env(SWAPPED_DB)
swap_pins {res_data[0]} {res_data[1]}

# ---- database: res_data[0]'s register moved to the die's centre ---------------
set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^u_proc/u_result_stream/res_data\\\[0\\\]\$} [$inst getName]]} {
    set die [$block getDieArea]
    set home [$inst getLocation]
    $inst setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [lindex $home 1]
    incr moved
  }
}
if {$moved != 1} {
  error "found $moved res_data\[0\] registers to move"
}
write_db $::env(MOVED_DB)
foreach inst [$block getInsts] {
  if {[regexp {^u_proc/u_result_stream/res_data\\\[0\\\]\$} [$inst getName]]} {
    $inst setLocation {*}$home
  }
}

# ---- database: u_cov turned to R0, its pins facing the die edge --------------
set flipped 0
foreach inst [$block getInsts] {
  if {[regexp {(^|[./])u_cov[./]u_sram$} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
    incr flipped
  }
}
if {$flipped != 1} {
  error "found $flipped u_cov SRAMs to flip"
}
write_db $::env(DAMAGED_DB)

# ---- settings: signals allowed up to TopMetal1 ----------------------------------
set source [open $::env(SETTINGS)]
set text   [read $source]
close $source
if {![regsub -line {^(export\s+MAX_ROUTING_LAYER\s*=\s*)\S+} $text {\1TopMetal1} text]} {
  error "no MAX_ROUTING_LAYER line in $::env(SETTINGS)"
}
set target [open $::env(DAMAGED_SETTINGS) w]
puts -nonewline $target $text
close $target
